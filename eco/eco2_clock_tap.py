#!/usr/bin/env python3
# ======================================================================
# eco2_clock_tap.py  Clock leaf for ECO 2's flop, by calculation
# ======================================================================

import argparse
import bisect
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_def import DefError, read_def  # noqa: E402

WIRE_FF_PER_UM = 0.173
INPUT_SLEW_NS = 0.10


class TapError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def liberty_cells(path, names):
    text = open(path).read()
    cells = {}
    for name in names:
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(name), text)
        if not match:
            raise TapError(f"{name} is not in {path}")
        body = text[match.end():text.find("\n  cell", match.end())]
        cells[name] = body
    return cells


def pin_capacitance(body, pin):
    match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{.*?\bcapacitance\s*:\s*([0-9.eE+-]+)' % pin, body, re.S)
    if not match:
        raise TapError(f"no capacitance for pin {pin}")
    return float(match.group(1)) * 1000.0


def rise_table(body):
    match = re.search(r'cell_rise\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\((.*?)\);', body, re.S)
    if not match:
        raise TapError("no cell_rise table")
    slews = [float(x) for x in match.group(1).split(",")]
    loads = [float(x) * 1000.0 for x in match.group(2).split(",")]
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, rows


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
    weight = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, weight


def delay(table, slew, load_ff):
    slews, loads, rows = table
    i, wi = interpolate(slews, slew)
    j, wj = interpolate(loads, load_ff)
    low = rows[i][j] * (1 - wj) + rows[i][j + 1] * wj
    high = rows[i + 1][j] * (1 - wj) + rows[i + 1][j + 1] * wj
    return low * (1 - wi) + high * wi


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def distance_to_segments(point, segments):
    best = math.inf
    for (x0, y0), (x1, y1) in segments:
        x = min(max(point[0], min(x0, x1)), max(x0, x1))
        y = min(max(point[1], min(y0, y1)), max(y0, y1))
        best = min(best, abs(point[0] - x) + abs(point[1] - y))
    return best


def spanning_length(points):
    """Length of a rectilinear minimum spanning tree over the points."""
    if len(points) < 2:
        return 0.0
    inside = {0}
    best = {i: abs(points[i][0] - points[0][0]) + abs(points[i][1] - points[0][1]) for i in range(1, len(points))}
    total = 0.0
    while best:
        nearest = min(best, key=best.get)
        total += best.pop(nearest)
        inside.add(nearest)
        for i in best:
            best[i] = min(best[i], abs(points[i][0] - points[nearest][0]) + abs(points[i][1] - points[nearest][1]))
    return total


def wire_length(segments):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in segments)


# ----------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--arrivals", required=True, help="clock report arrivals at slow (pin, ns)")
    parser.add_argument("--flop", required=True, help="the spare flop that is taken into use")
    parser.add_argument("--clock", default="s_axi_aclk")
    parser.add_argument("--radius", type=float, default=120.0)
    parser.add_argument("--fanout", type=int, default=8)
    args = parser.parse_args()

    units, placed, _, wired = read_def(args.def_file)
    components = {name: (master, x / units, y / units) for name, (master, x, y) in placed.items()}
    nets = {}
    for name, net in wired.items():
        if name.startswith("clknet_leaf_") and name.endswith("_" + args.clock):
            segments = [((a[0] / units, a[1] / units), (b[0] / units, b[1] / units))
                        for layer, points in net["paths"] for a, b in zip(points, points[1:])]
            nets[name] = {"pins": net["pins"], "segments": segments}
    if args.flop not in components:
        raise TapError(f"{args.flop} is not in the DEF")
    flop_master, fx, fy = components[args.flop]
    if not nets:
        raise TapError(f"no leaf nets of {args.clock} in the DEF")

    arrivals = {}
    for line in open(args.arrivals):
        fields = line.split()
        if len(fields) == 2:
            arrivals[fields[0].replace("\\", "")] = float(fields[1])
    if not arrivals:
        raise TapError(f"no arrivals in {args.arrivals}")

    masters = sorted({components[inst][0] for net in nets.values() for inst, pin in net["pins"]})
    cells = liberty_cells(args.liberty, sorted(set(masters + [flop_master])))
    flop_pin_ff = pin_capacitance(cells[flop_master], "CLK")

    rows = []
    for name, net in nets.items():
        driver = [inst for inst, pin in net["pins"] if pin == "X"]
        sinks = [(inst, pin) for inst, pin in net["pins"] if pin != "X"]
        if len(driver) != 1:
            raise TapError(f"{name} has {len(driver)} drivers")
        master, dx, dy = components[driver[0]]
        if math.hypot(dx - fx, dy - fy) > args.radius:
            continue
        sink_ff = sum(pin_capacitance(cells[components[inst][0]], pin) for inst, pin in sinks)
        length = wire_length(net["segments"])
        load_ff = sink_ff + WIRE_FF_PER_UM * length
        branch_um = distance_to_segments((fx, fy), net["segments"])
        added_ff = flop_pin_ff + WIRE_FF_PER_UM * branch_um
        table = rise_table(cells[master])
        change_ps = 1000.0 * (delay(table, INPUT_SLEW_NS, load_ff + added_ff) - delay(table, INPUT_SLEW_NS, load_ff))

        # A leaf that gains a pin is routed again as a whole. Its new length
        # is taken as its present length times the growth of the spanning
        # tree over its cells.
        places = [(dx, dy)] + [components[inst][1:] for inst, pin in sinks]
        before = spanning_length(places)
        after = spanning_length(places + [(fx, fy)])
        rerouted_um = length * after / before if before > 0 else length + branch_um
        rerouted_ff = flop_pin_ff + WIRE_FF_PER_UM * (rerouted_um - length)
        rerouted_ps = 1000.0 * (delay(table, INPUT_SLEW_NS, load_ff + rerouted_ff) - delay(table, INPUT_SLEW_NS, load_ff))
        times = [arrivals.get(f"{inst}/{pin}") for inst, pin in sinks]
        if None in times:
            raise TapError(f"{name}: a sink has no arrival in {args.arrivals}")
        rows.append((change_ps, name, master, len(sinks), load_ff, branch_um, added_ff, min(times), max(times),
                     length, rerouted_um, rerouted_ps))

    if not rows:
        raise TapError(f"no leaf of {args.clock} within {args.radius} um of {args.flop}")
    # The ECO routes a leaf that gains a pin again as a whole, so the leaves
    # are ranked by that estimate.
    rows.sort(key=lambda row: row[11])
    print(f"Leaves of {args.clock} within {args.radius:.0f} um of {args.flop} ({flop_master} CLK {flop_pin_ff:.2f} fF, "
          f"wire {WIRE_FF_PER_UM} fF/um, input slew {INPUT_SLEW_NS} ns)")
    print("A branch to the leaf's wire, and the leaf routed again as a whole (length from its spanning tree)")
    print(f"{'leaf net':32s} {'driver':14s} {'sinks':>5s} {'load fF':>8s} {'branch um':>9s} {'added fF':>8s} "
          f"{'change ps':>9s} {'wire um':>8s} {'rerouted':>8s} {'change ps':>9s} {'arrival ns':>15s}")
    for change, name, master, count, load, branch, added, early, late, length, rerouted, rerouted_ps in rows:
        print(f"{name:32s} {master:14s} {count:5d} {load:8.2f} {branch:9.2f} {added:8.2f} {change:9.2f} "
              f"{length:8.1f} {rerouted:8.1f} {rerouted_ps:9.2f} {early:7.3f}-{late:7.3f}")
    allowed = [row for row in rows if row[3] + 1 <= args.fanout]
    if not allowed:
        raise TapError(f"every leaf nearby has {args.fanout} sinks already")
    best = allowed[0]
    print(f"TAP {best[1]} (sinks {best[3]} + 1, estimated change {best[11]:.2f} ps at slow routed again, "
          f"{best[0]:.2f} ps with a branch alone)")


if __name__ == "__main__":
    try:
        main()
    except (TapError, DefError, OSError) as error:
        print(f"eco2_clock_tap: {error}")
        print("eco2_clock_tap: FAIL")
        sys.exit(1)
