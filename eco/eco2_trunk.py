#!/usr/bin/env python3
# ======================================================================
# eco2_trunk.py  Trunk blockages and crossings of ECO 2's wires
# ======================================================================

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_def import DefError, read_def  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CROSSING_FF = 0.03


class TrunkError(Exception):
    pass


# ----------------------------------------------------------------------
# DEF wiring
# ----------------------------------------------------------------------

def lef_widths(paths):
    widths = {}
    for path in paths:
        layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer in LAYERS and layer not in widths:
                widths[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
    missing = [layer for layer in LAYERS if layer not in widths]
    if missing:
        raise TrunkError(f"no default width for {', '.join(missing)} in the LEF files")
    return widths


def rectangles(net, widths, units, rules):
    boxes = []
    for layer, points in net["paths"]:
        if layer not in LAYERS:
            continue
        width = rules.get(net["rule"], {}).get(layer, widths[layer] * units)
        half = width / 2.0
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            boxes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


def overlap(a, b):
    return a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--blockages", help="write the blockages as a Tcl list to this file")
    parser.add_argument("--margin", type=float, default=0.5, help="um added on each side of a trunk wire")
    parser.add_argument("--changed", help="list of changed nets whose crossings of the trunk are counted")
    parser.add_argument("--leaves", action="store_true",
                        help="block the tracks beside the leaf nets too, on their own layer and the layers next to it")
    parser.add_argument("--tap", action="append", default=[], help="a leaf net that the ECO routes again, left open")
    args = parser.parse_args()

    widths = lef_widths(args.lefs)
    units, _, rules, nets = read_def(args.def_file)
    trunk = {name: net for name, net in nets.items() if net["rule"]}
    if not trunk:
        raise TrunkError("no net carries a non-default rule, so no trunk is found")
    trunk_boxes = [box + (name,) for name, net in trunk.items() for box in rectangles(net, widths, units, rules)]
    print(f"trunk: {len(trunk)} nets, {len(trunk_boxes)} wire rectangles")

    leaf_boxes = []
    if args.leaves:
        missing = [name for name in args.tap if name not in nets]
        if missing:
            raise TrunkError(f"tapped leaf not in the DEF: {', '.join(missing)}")
        leaves = {name: net for name, net in nets.items()
                  if net["clock"] and name not in trunk and name not in args.tap}
        leaf_boxes = [box + (name,) for name, net in leaves.items() for box in rectangles(net, widths, units, rules)]
        print(f"leaves: {len(leaves)} nets, {len(leaf_boxes)} wire rectangles, {len(args.tap)} left open")

    if args.blockages:
        margin = args.margin * units
        count = Counter()
        with open(args.blockages, "w") as out:
            out.write("set trunk_blockages {\n")
            for layer, x0, y0, x1, y1, name in trunk_boxes + leaf_boxes:
                index = LAYERS.index(layer)
                around = (index - 1, index, index + 1) if name not in trunk else (index - 1, index + 1)
                for neighbour in around:
                    if 0 <= neighbour < len(LAYERS):
                        out.write(f"    {{{LAYERS[neighbour]} {int(x0 - margin)} {int(y0 - margin)} "
                                  f"{int(x1 + margin)} {int(y1 + margin)}}}\n")
                        count[LAYERS[neighbour]] += 1
            out.write("}\n")
        print("blockages: " + ", ".join(f"{layer} {count[layer]}" for layer in LAYERS if count[layer]))

    if args.changed:
        changed = [line.split()[0] for line in open(args.changed) if line.strip()]
        missing = [name for name in changed if name not in nets]
        if missing:
            raise TrunkError(f"changed nets not in the DEF: {', '.join(missing[:5])}")
        crossings = Counter()
        rows = []
        for name in changed:
            if name in trunk:
                raise TrunkError(f"changed net {name} is a trunk net")
            for box in rectangles(nets[name], widths, units, rules):
                for other in trunk_boxes:
                    if box[0] != other[0] and overlap(box, other):
                        gap = abs(LAYERS.index(box[0]) - LAYERS.index(other[0]))
                        crossings[gap] += 1
                        rows.append((name, box[0], other[5], other[0], gap))
        total = sum(crossings.values())
        print(f"crossings of the trunk by changed nets: {total}"
              + "".join(f", {crossings[gap]} at {gap} layer(s) apart" for gap in sorted(crossings)))
        for name, layer, trunk_name, trunk_layer, gap in rows:
            print(f"  {name:32s} {layer:7s} over {trunk_name:36s} {trunk_layer:7s} {gap} apart")
        print(f"coupling added to the trunk: about {total * CROSSING_FF:.2f} fF ({CROSSING_FF} fF a crossing)")


if __name__ == "__main__":
    try:
        main()
    except (TrunkError, DefError, OSError) as error:
        print(f"eco2_trunk: {error}")
        print("eco2_trunk: FAIL")
        sys.exit(1)
