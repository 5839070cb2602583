#!/usr/bin/env python3
# ======================================================================
# topmetal2_check.py  TopMetal2 use and spacing in the final GDS
# ======================================================================

import argparse
import json
import os
import sys

import klayout.db as db

CHECK = "topmetal2_check"


def fail_now(message):
    print(f"{CHECK}: {message}")
    print(f"{CHECK}: FAIL")
    sys.exit(1)


def title(text):
    print()
    print("-" * 72)
    print(text)
    print("-" * 72)


def kit_file(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail_now("PDK_ROOT is not set, so the kit's layer map can't be found")
    return os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", *parts)


# Each map line reads: layer name, purposes, GDS layer, GDS datatype.
def topmetal2_layers(map_path):
    layers = set()
    with open(map_path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                fail_now(f"{map_path}:{number} is not a map line: {line.strip()}")
            name, purposes, layer, datatype = fields
            if name == "NAME":
                name = purposes.split("/")[0]
            if name == "TopMetal2":
                layers.add((int(layer), int(datatype)))
    return sorted(layers)


def spacing_rule(rules_path):
    with open(rules_path) as handle:
        rules = json.load(handle)

    # The values sit in a nested table of the deck's settings.
    def find(node, key):
        if isinstance(node, dict):
            if key in node:
                return node[key]
            for value in node.values():
                found = find(value, key)
                if found is not None:
                    return found
        return None

    values = {}
    for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
        value = find(rules, key)
        if value is None:
            fail_now(f"{rules_path} has no {key}")
        values[key] = float(value)
    return values["TM2_bR"], values["TM2_bR_w"], values["TM2_bR_cr"]


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 use and spacing")
    parser.add_argument("--gds", default=os.environ.get("GDS", ""))
    parser.add_argument("--map", default="")
    parser.add_argument("--rules", default="")
    parser.add_argument("--top", default="", help="top cell, else the only top cell")
    options = parser.parse_args()

    map_path = options.map or kit_file("sg13g2.map")
    rules_path = options.rules or kit_file("drc", "rule_decks", "sg13g2_tech_default.json")

    title("Inputs")
    if not options.gds:
        fail_now("no GDS given (set GDS or --gds)")
    for path in (options.gds, map_path, rules_path):
        if not os.path.isfile(path):
            fail_now(f"no file at {path}")
    print(f"  GDS          {options.gds}")
    print(f"  layer map    {map_path}")
    print(f"  rules        {rules_path}")

    layers = topmetal2_layers(map_path)
    if not layers:
        fail_now(f"{map_path} names no TopMetal2 layer")
    spacing, width, run = spacing_rule(rules_path)
    print(f"  TopMetal2    " + ", ".join(f"{layer}/{datatype}" for layer, datatype in layers))
    print(f"  TM2.bR       {spacing:g} um between lines where one is wider than "
          f"{width:g} um, side by side for over {run:g} um")

    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        fail_now(f"could not read {options.gds}: {error}")
    if options.top:
        top = layout.cell(options.top)
        if top is None:
            fail_now(f"no cell {options.top} in {options.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail_now(f"{len(tops)} top cells in {options.gds}; name one with --top")
        top = tops[0]
    print(f"  top cell     {top.name}")

    # ------------------------------------------------------------------
    # Shapes
    # ------------------------------------------------------------------

    title("TopMetal2 shapes")
    region = db.Region()
    shape_count = 0
    text_count = 0
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            print(f"  {layer}/{datatype:<4}  not in the GDS, 0 shapes")
            continue
        count = 0
        texts = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if shapes.shape().is_text():
                texts += 1
            else:
                count += 1
            shapes.next()
        region.insert(db.Region(top.begin_shapes_rec(index)))
        shape_count += count
        text_count += texts
        print(f"  {layer}/{datatype:<4}  {count} shapes, {texts} labels")

    failures = []
    verdict = "pass" if shape_count + text_count == 0 else "FAIL"
    if verdict == "FAIL":
        failures.append("shapes")
    print(f"  {'no_shapes':<22} {verdict:<5} {shape_count} shapes and {text_count} labels on TopMetal2")

    # ------------------------------------------------------------------
    # TM2.bR
    # ------------------------------------------------------------------

    # Wide parts are what survives a shrink and regrow by half the width
    # limit. A space below the rule whose run exceeds the limit counts when
    # either side belongs to a wide part.
    title("TM2.bR spacing")
    dbu = layout.dbu
    merged = region.merged()
    half = int(round(width / 2 / dbu))
    wide = merged.sized(-half).sized(half) & merged
    pairs = merged.space_check(int(round(spacing / dbu)), False, db.Metrics.Euclidian,
                               None, int(round(run / dbu)) + 1, None)
    gaps = pairs.polygons()
    errors = gaps.interacting(wide)
    print(f"  {merged.count()} merged TopMetal2 shapes, {wide.count()} wider than {width:g} um")
    verdict = "pass" if errors.is_empty() else "FAIL"
    if errors.count():
        failures.append("TM2.bR")
    print(f"  {'TM2.bR':<22} {verdict:<5} {errors.count()} spaces below {spacing:g} um")
    for polygon in list(errors.each())[:10]:
        box = polygon.bbox()
        print(f"    at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
              f"({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")

    print()
    if failures:
        print(f"{CHECK}: FAIL ({', '.join(failures)})")
        return 1
    print(f"{CHECK}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
