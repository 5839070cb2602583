#!/usr/bin/env python3
# ======================================================================
# clock_plan.py  Sink density and leaf sizing of the clock tree
# ======================================================================
"""Reads the placed DEF and the Liberty files and prints the figures from
which the clock tree's clustering is derived (specification, Clocks and
clock tree): the clock sinks of the control strip and of each lane column,
their local density, the cluster that holds a leaf's sinks at that density,
the leaf's load and slew with each small buffer at the slow and typical
corners, the levels that the tree needs, and the way from the clock pin to
each macro's clock pin.

Usage: clock_plan.py PLACED_DEF SLOW_LIB TYP_LIB

Every figure is an estimate from placement: wire is priced at the flow's
clock wire values, and a cluster's wire by a Steiner estimate.
"""

import bisect
import math
import os
import re
import sys

# Outline of the frozen floorplan (specification, Floorplan), in um from
# the die's origin. A configuration with an outline of its own gives it
# in the flow's settings CORE_AREA and LFVA_CONTROL_STRIP, which the make
# targets pass on; the lane columns share what the strip leaves.
CORE_X = 10.08
CORE_Y = 11.34
CONTROL_STRIP = 400.0
COLUMN = 897.87


def outline_from_settings():
    """Returns the core's west edge, the strip and the column width."""
    core = os.environ.get("CORE_AREA", "").split()
    strip = os.environ.get("LFVA_CONTROL_STRIP", "")
    if not core and not strip:
        return CORE_X, CONTROL_STRIP, COLUMN
    try:
        x0, _, x1, _ = (float(value) for value in core)
        strip = float(strip)
    except ValueError:
        fail(f"CORE_AREA '{os.environ.get('CORE_AREA')}' and LFVA_CONTROL_STRIP '{strip}' "
             "are not an outline")
    return x0, strip, (x1 - x0 - strip) / 3.0

# Clock wire of the flow's estimates (platform setRC.tcl, set_wire_rc -clock)
WIRE_OHM_PER_UM = 2.48603
WIRE_FF_PER_UM = 0.144812

FANOUT_LIMIT = 8
NEIGHBOUR_RADIUS = 30.0       # um, for the local density
STEINER = 0.75                # rectilinear Steiner length ~ 0.75 sqrt(n A)
# Share of a cluster's circle that the tree builder's clusters fill with
# sinks: release 1.0's tree held 3.78 sinks a leaf at a 60 um diameter
# (run signoff-closure, clock tree report), where the circles held 8.2.
CLUSTER_FILL = 3.78 / 8.2
# Macro clock pin A_CLK on the macro's pin edge (macro LEF), um
MACRO_CLOCK_PIN = (386.53, 0.13)
MACRO_HEIGHT = 191.34
LEAF_SINKS = (6, 7, 8)
LEAF_BUFFERS = ("sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4")
SLEW_AIM_SLOW = 0.18          # ns, the tree's aim at register clock pins
CLUSTER_DIAMETER = 120.0      # um, the tree's largest cluster
SINK_SLEW_LIMIT_TYP = 0.150   # ns, sign-off's limit at the typical corner


def fail(message):
    sys.exit("clock_plan.py: " + message)


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def read_def(path):
    """Returns units, {instance: (master, x, y)} and {instance: clock net}."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no UNITS line")
    dbu = float(units.group(1))
    comps = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not comps or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    places = {}
    for m in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                         comps.group(1)):
        places[m.group(1).replace("\\", "")] = (m.group(2), int(m.group(3)) / dbu, int(m.group(4)) / dbu,
                                                 m.group(5))
    pin = re.search(r"-\s+clk\s+\+\s+NET\s+clk\b[^;]*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not pin:
        fail(f"{path} places no clk pin")
    places["clk pin"] = ("PIN", int(pin.group(1)) / dbu, int(pin.group(2)) / dbu, "N")
    clock_of = {}
    for m in re.finditer(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))+)", nets.group(1)):
        net = m.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", m.group(2)):
            if pin in ("CLK", "A_CLK"):
                clock_of[inst.replace("\\", "")] = net
    if not places or not clock_of:
        fail(f"{path} holds no placed cells or no clock pins")
    return places, clock_of


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def lib_cell(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        start = text.find(f'cell ("{cell}")')
    if start < 0:
        fail(f"{cell} is not in the Liberty file")
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def lib_table(body, kind):
    m = re.search(kind + r'\s*\(\s*"?\w+"?\s*\)\s*\{\s*index_1\s*\(\s*"([^"]+)"\s*\)\s*;'
                  r'\s*index_2\s*\(\s*"([^"]+)"\s*\)\s*;\s*values\s*\(([^;]+)\)', body)
    if not m:
        fail(f"no {kind} table")
    rows = [[float(v) for v in r.split(",")] for r in re.findall(r'"([^"]+)"', m.group(3))]
    return ([float(v) for v in m.group(1).split(",")], [float(v) for v in m.group(2).split(",")], rows)


def lookup(table, slew, load):
    index_1, index_2, rows = table

    def segment(axis, value):
        k = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return k - 1, k, (value - axis[k - 1]) / (axis[k] - axis[k - 1])

    a0, a1, fa = segment(index_1, slew)
    b0, b1, fb = segment(index_2, load)
    return (rows[a0][b0] * (1 - fa) * (1 - fb) + rows[a1][b0] * fa * (1 - fb)
            + rows[a0][b1] * (1 - fa) * fb + rows[a1][b1] * fa * fb)


def pin_cap(body, pin):
    m = re.search(r'pin\s*\(\s*"?' + pin + r'"?\s*\)\s*\{[^{}]*?capacitance\s*:\s*([\d.]+)', body)
    if not m:
        fail(f"no capacitance for pin {pin}")
    return float(m.group(1))


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

def region_of(x):
    core_left, strip, column = outline_from_settings()
    core_x = x - core_left
    if core_x < strip:
        return "control strip"
    return f"lane {min(2, int((core_x - strip) // column))} column"


def local_counts(sinks):
    """Sinks on the same clock net within the radius, the sink included."""
    points = sorted(sinks)
    xs = [p[0] for p in points]
    counts = []
    for x, y, net in sinks:
        lo = bisect.bisect_left(xs, x - NEIGHBOUR_RADIUS)
        hi = bisect.bisect_right(xs, x + NEIGHBOUR_RADIUS)
        counts.append(sum(1 for px, py, pn in points[lo:hi]
                          if pn == net and (px - x) ** 2 + (py - y) ** 2 <= NEIGHBOUR_RADIUS ** 2))
    return counts


def main():
    if len(sys.argv) != 4:
        fail("usage: clock_plan.py PLACED_DEF SLOW_LIB TYP_LIB")
    places, clock_of = read_def(sys.argv[1])
    slow = open(sys.argv[2]).read()
    typ = open(sys.argv[3]).read()

    flops = {name: places[name][:3] for name in clock_of
             if name in places and places[name][0].startswith("sg13g2_sdf")}
    macros = {name: places[name] for name in clock_of
              if name in places and places[name][0].startswith("RM_")}
    if not flops or not macros:
        fail("no scan flops or no macros on clock nets")
    flop_master = sorted({m for m, x, y in flops.values()})[0]
    c_clk = pin_cap(lib_cell(slow, flop_master), "CLK") * 1000.0

    print(f"Clock sinks of {sys.argv[1].split('/')[-1]}: {len(flops)} flops, {len(macros)} macros")
    print(f"Flop clock pin {c_clk:.2f} fF ({flop_master}); clock wire {WIRE_FF_PER_UM * 1000:.1f} fF/mm,"
          f" {WIRE_OHM_PER_UM:.2f} ohm/um")
    print()

    # Density by region
    area = math.pi * NEIGHBOUR_RADIUS ** 2
    print("1 Sink density")
    print(f"Local sinks: those on the same clock net within {NEIGHBOUR_RADIUS:.0f} um of each flop, itself counted."
          f" Diameter: of a circle that holds 7 sinks, and of a cluster that does at a fill of {CLUSTER_FILL:.2f}.")
    print(f"{'Region':16s} {'Flops':>6s} {'Local sinks':>12s} {'Density':>10s} {'Circle':>8s} {'Cluster':>8s}")
    print(f"{'':16s} {'':>6s} {'mean / p90':>12s} {'/1e4 um2':>10s} {'um':>8s} {'um':>8s}")
    regions = {}
    for name, (master, x, y) in flops.items():
        regions.setdefault(region_of(x), []).append((x, y, clock_of[name]))
    plan = {}
    for region in sorted(regions):
        sinks = regions[region]
        counts = sorted(local_counts(sinks))
        mean = sum(counts) / len(counts)
        density = mean / area
        # A leaf's sinks lie in an area of n / density; a cluster of that
        # area, taken as a circle, spans its diameter.
        diameter = 2.0 * math.sqrt(7 / density / math.pi)
        plan[region] = density
        print(f"{region:16s} {len(sinks):6d} {mean:6.2f} / {counts[int(0.9 * len(counts))]:3d} "
              f"{density * 1e4:10.1f} {diameter:8.0f} {diameter / math.sqrt(CLUSTER_FILL):8.0f}")
    print()

    # Leaf sizing at the densest and the sparsest region
    print("2 Leaf load and slew (input slew at the aim, rise)")
    print(f"{'Region':16s} {'Sinks':>5s} {'Wire um':>8s} {'Load fF':>8s} "
          + " ".join(f"{b[7:]:>13s}" for b in LEAF_BUFFERS))
    print(f"{'':16s} {'':>5s} {'':>8s} {'':>8s} " + " ".join(f"{'slow/typ ps':>13s}" for b in LEAF_BUFFERS))
    tables = {b: (lib_table(lib_cell(slow, b), "rise_transition"), lib_table(lib_cell(typ, b), "rise_transition"))
              for b in LEAF_BUFFERS}
    for region in (max(plan, key=plan.get), min(plan, key=plan.get)):
        for n in LEAF_SINKS:
            # The sinks of a leaf lie in the area that holds them at the
            # builder's fill, and in no more than a full cluster.
            area = min(n / plan[region] / CLUSTER_FILL, math.pi * CLUSTER_DIAMETER ** 2 / 4)
            wire = STEINER * math.sqrt(n * area)
            load = n * c_clk + wire * WIRE_FF_PER_UM
            cells = []
            for b in LEAF_BUFFERS:
                s_slow = lookup(tables[b][0], SLEW_AIM_SLOW, load / 1000.0) * 1000
                s_typ = lookup(tables[b][1], SLEW_AIM_SLOW * 0.66, load / 1000.0) * 1000
                cells.append(f"{s_slow:6.0f}/{s_typ:<6.0f}")
            print(f"{region:16s} {n:5d} {wire:8.0f} {load:8.1f} " + " ".join(f"{c:>13s}" for c in cells))
    print(f"Aim at slow {SLEW_AIM_SLOW * 1000:.0f} ps; sign-off limit at typical {SINK_SLEW_LIMIT_TYP * 1000:.0f} ps."
          f" Wire over the area that holds the sinks at the fill, at most a {CLUSTER_DIAMETER:.0f} um cluster;"
          f" typical input slew taken as 0.66 of the aim.")
    print()

    # Levels and trunk
    clk_sinks = sum(1 for name in flops if clock_of[name] != "s_axi_aclk")
    leaves = math.ceil(clk_sinks / 7)
    branching = math.ceil(math.log(leaves, FANOUT_LIMIT))
    # Longest clock wire that one sg13g2_buf_8 may drive at the aim: the
    # slews of the driver (at its load) and of the distributed RC line add
    # as a root sum of squares, the line's 20-80% slew being 2.2 x 0.5 r c L^2.
    driver = lib_table(lib_cell(slow, "sg13g2_buf_8"), "rise_transition")
    segment = 0.0
    for length in range(50, 3001, 10):
        load = length * WIRE_FF_PER_UM + pin_cap(lib_cell(slow, "sg13g2_buf_8"), "A") * 1000.0
        cell = lookup(driver, SLEW_AIM_SLOW, load / 1000.0)
        line = 2.2 * 0.5 * WIRE_OHM_PER_UM * WIRE_FF_PER_UM * 1e-15 * length ** 2 * 1e9
        if math.hypot(cell, line) > SLEW_AIM_SLOW:
            break
        segment = float(length)
    xs = [x for m, x, y in flops.values()]
    west, east = min(xs), max(xs)
    middle = (west + east) / 2.0
    print("3 Levels")
    print(f"Sinks of the core clock {clk_sinks}, leaves at 7 sinks {leaves}, branching levels above the leaves"
          f" at {FANOUT_LIMIT} {branching}")
    print(f"Longest stage of clock wire for sg13g2_buf_8 at the aim {segment:.0f} um. The sinks span x {west:.0f}"
          f" to {east:.0f} um; from a root at their middle ({middle:.0f} um) the farthest lie"
          f" {max(middle - west, east - middle):.0f} um away, {math.ceil(max(middle - west, east - middle) / segment)}"
          f" stages of wire.")
    print()

    master, clock_x, clock_y, orient = places["clk pin"]
    print(f"4 Macro clock pins, Manhattan distance from the clock pin at ({clock_x:.1f}, {clock_y:.1f})"
          f" and from the sinks' middle")
    for name in sorted(macros):
        master, x, y, orient = macros[name]
        pin_x = x + MACRO_CLOCK_PIN[0]
        pin_y = y + (MACRO_CLOCK_PIN[1] if orient == "N" else MACRO_HEIGHT - MACRO_CLOCK_PIN[1])
        distance = abs(pin_x - clock_x) + abs(pin_y - clock_y)
        from_middle = abs(pin_x - middle) + abs(pin_y - clock_y)
        print(f"{name:28s} A_CLK at ({pin_x:7.1f}, {pin_y:5.1f}), {distance:5.0f} um from the pin,"
              f" {from_middle:5.0f} um from the middle, {math.ceil(from_middle / segment)} stages of wire")


if __name__ == "__main__":
    main()
