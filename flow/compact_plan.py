#!/usr/bin/env python3
# ======================================================================
# compact_plan.py  Figures for the compact outline from a layout
# ======================================================================
"""Reads a layout (DEF) and the LEF files of its cells and prints the
figures from which the compact outline is derived (the compact derivative's
document, section 2): the standard cell area in the control strip, in each
lane column's band, and the routed nets that cross the cuts
between the strip and lane 0 and between the lane columns, by layer, with
the horizontal tracks that the band offers there.

Usage: compact_plan.py DEF LEF [LEF ...]

Fill, decap and tap cells are left out of the cell area. A net crosses a
cut when one of its routed segments on a horizontal layer spans the cut's
x inside the band; a wire over a macro is counted apart. Without routed
segments in the DEF, the crossing figures are not printed and the script
fails.
"""

import re
import sys

HORIZONTAL = ("Metal1", "Metal3", "Metal5")
TRACK_PITCH_Y = 0.42          # um, horizontal tracks of Metal1 to Metal5 (flow/tracks.tcl)
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def fail(message):
    sys.exit("compact_plan.py: " + message)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def is_filler(master):
    return re.search(r"(^|_)(fill|decap|tap)", master) is not None


def main():
    if len(sys.argv) < 3:
        fail("usage: compact_plan.py DEF LEF [LEF ...]")
    def_path = sys.argv[1]
    sizes = read_lef_sizes(sys.argv[2:])
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    comps = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and die and comps and nets):
        fail(f"{def_path} lacks UNITS, DIEAREA, COMPONENTS or NETS")
    dbu = float(units.group(1))
    die_w = int(die.group(3)) / dbu
    die_h = int(die.group(4)) / dbu

    # Macros and cells
    macros = []
    cells = []
    unknown = set()
    for m in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                         comps.group(1), re.M):
        name, master = m.group(1).replace("\\", ""), m.group(2)
        x, y = int(m.group(3)) / dbu, int(m.group(4)) / dbu
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if m.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master == MACRO:
            macros.append((name, x, y, x + w, y + h))
        elif not is_filler(master):
            cells.append((name, x + w / 2, y + h / 2, w * h))
    if unknown:
        fail(f"masters without a LEF size: {sorted(unknown)[:5]}")
    if len(macros) != 6:
        fail(f"{len(macros)} macros of {MACRO}, 6 expected")

    lanes = {}
    for name, x0, y0, x1, y1 in macros:
        lane = re.search(r"u_lane(\d)", name)
        if not lane:
            fail(f"macro {name} names no lane")
        lanes.setdefault(int(lane.group(1)), []).append((x0, y0, x1, y1))
    spans = {lane: (min(b[0] for b in boxes), max(b[2] for b in boxes)) for lane, boxes in lanes.items()}
    # u_sram_hi stands on the south edge and u_sram_lo on the north edge
    band_low = max(b[3] for boxes in lanes.values() for b in boxes if b[1] < die_h / 2)
    band_high = min(b[1] for boxes in lanes.values() for b in boxes if b[1] > die_h / 2)

    # Cuts: strip | lane 0 at lane 0's macros' west edge, and half-way
    # through each channel between lane columns
    cuts = [("strip|lane0", spans[0][0])]
    for lane in (0, 1):
        cuts.append((f"lane{lane}|lane{lane + 1}", (spans[lane][1] + spans[lane + 1][0]) / 2))
    print(f"Layout {def_path}")
    print(f"  die {die_w:.2f} x {die_h:.2f} um, {die_w * die_h:,.0f} um2")
    print(f"  band between the macro rows: y {band_low:.2f} to {band_high:.2f} um, {band_high - band_low:.2f} um")
    for lane in sorted(spans):
        print(f"  lane {lane} macros: x {spans[lane][0]:.2f} to {spans[lane][1]:.2f} um")

    # Cell area by region and by unit
    regions = {"strip": 0.0, "lane0": 0.0, "lane1": 0.0, "lane2": 0.0}
    strip_end = spans[0][0]
    edges = [strip_end] + [c[1] for c in cuts[1:]] + [die_w]
    for name, cx, cy, area in cells:
        if cx < strip_end:
            regions["strip"] += area
        else:
            for lane in range(3):
                if cx < edges[lane + 1]:
                    regions[f"lane{lane}"] += area
                    break
    total = sum(regions.values())
    print(f"\nStandard cells, fill, decap and tap left out: {len(cells)} cells, {total:,.0f} um2")
    for region, area in regions.items():
        print(f"  {region:8s} {area:12,.0f} um2")

    # Routed crossings
    crossings = {cut: {} for cut, _ in cuts}
    net_count = {cut: 0 for cut, _ in cuts}
    over = {cut: 0 for cut, _ in cuts}
    segments = 0
    for block in re.split(r"\n\s*-\s+", nets.group(1)):
        net_layers = {cut: set() for cut, _ in cuts}
        net_over = {cut: False for cut, _ in cuts}
        for statement in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)([^\n]*)", block):
            layer = statement.group(1)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement.group(2))
            last = None
            for px, py in points:
                if last is None:
                    if px == "*" or py == "*":
                        break
                    last = (int(px), int(py))
                    continue
                x = last[0] if px == "*" else int(px)
                y = last[1] if py == "*" else int(py)
                if layer in HORIZONTAL and y == last[1] and x != last[0]:
                    segments += 1
                    low, high = sorted((x, last[0]))
                    yu = y / dbu
                    for cut, cx in cuts:
                        if low / dbu < cx < high / dbu:
                            if band_low <= yu <= band_high:
                                net_layers[cut].add(layer)
                            else:
                                net_over[cut] = True
                last = (x, y)
        for cut, _ in cuts:
            for layer in net_layers[cut]:
                crossings[cut][layer] = crossings[cut].get(layer, 0) + 1
            if net_layers[cut]:
                net_count[cut] += 1
            if net_over[cut] and not net_layers[cut]:
                over[cut] += 1
    if segments == 0:
        fail(f"{def_path} holds no routed horizontal segments")
    tracks = (band_high - band_low) / TRACK_PITCH_Y
    print(f"\nRouted nets crossing each cut inside the band (horizontal layers), "
          f"{tracks:.0f} tracks a layer in the band")
    for cut, cx in cuts:
        by_layer = crossings[cut]
        text = ", ".join(f"{layer} {by_layer.get(layer, 0)}" for layer in HORIZONTAL)
        print(f"  {cut:12s} x {cx:8.2f} um: {net_count[cut]:5d} nets, {sum(by_layer.values()):5d} layer "
              f"crossings ({text}); {over[cut]} nets cross only over a macro")


if __name__ == "__main__":
    main()
