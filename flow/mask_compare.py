#!/usr/bin/env python3
# ======================================================================
# mask_compare.py  Shapes added and removed by layer between two GDS
# ======================================================================

import argparse
import os
import sys
from collections import Counter

import klayout.db as db

TOOL = "mask_compare"

# Map purposes other than drawing, by the map's own words
PURPOSES = {"PIN": "pin", "LEFPIN": "pin", "FILL": "fill", "LEFOBS": "obstruction"}


def cannot_read(message):
    print(f"{TOOL}: {message}")
    sys.exit(2)


def title(text):
    print()
    print("-" * 72)
    print(text)
    print("-" * 72)


# ----------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------

# Each map line reads: layer name, purposes, GDS layer, GDS datatype. A
# NAME line is the text of a layer's pins.
def layer_names(map_path):
    purposes = {}
    try:
        with open(map_path) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) != 4 or fields[0].startswith("#"):
                    continue
                name, words, layer, datatype = fields
                try:
                    key = (int(layer), int(datatype))
                except ValueError:
                    continue
                if name == "NAME":
                    purposes.setdefault(key, (words.split("/")[0], set()))[1].add("text")
                    continue
                entry = purposes.setdefault(key, (name, set()))
                entry[1].update(PURPOSES.get(word, "drawing") for word in words.split(","))
    except OSError as error:
        cannot_read(f"can't read the layer map {map_path}: {error.strerror}")
    names = {}
    for key, (name, kinds) in purposes.items():
        if "drawing" in kinds:
            names[key] = name
        else:
            names[key] = f"{name} {' '.join(sorted(kinds))}"
    return names


# ----------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------

def read_gds(path, top_name):
    if not os.path.isfile(path):
        cannot_read(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_read(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            cannot_read(f"{path} has no cell {top_name}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        cannot_read(f"{path} has {len(tops)} top cells, name one with --top")
    return layout, top


# Flattened polygons (boxes and paths as polygons) and texts of a layer,
# in the first file's database unit
def flat_shapes(layout, top, layer, scale):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region(), Counter()
    region = db.Region(top.begin_shapes_rec(index))
    region.merged_semantics = False
    if scale != 1.0:
        region.transform(db.ICplxTrans(scale))
    texts = Counter((text.string, round(text.x * scale), round(text.y * scale))
                    for text in db.Texts(top.begin_shapes_rec(index)).each())
    return region, texts


def layers_of(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="shapes added and removed by layer between two GDS files")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="", help="top cell, where a file has several")
    parser.add_argument("--map", default="", help="layer map (default: the kit's sg13g2.map)")
    options = parser.parse_args()

    map_path = options.map
    if not map_path:
        root = os.environ.get("PDK_ROOT")
        if not root:
            cannot_read("PDK_ROOT is not set, so the kit's layer map can't be found")
        map_path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    names = layer_names(map_path)

    before, before_top = read_gds(options.before, options.top)
    after, after_top = read_gds(options.after, options.top)

    title("Inputs")
    print(f"  before       {options.before} (top {before_top.name}, unit {before.dbu:g} um)")
    print(f"  after        {options.after} (top {after_top.name}, unit {after.dbu:g} um)")
    print(f"  layer map    {map_path}")

    # The second file is scaled to the first's unit where they differ.
    scale = after.dbu / before.dbu
    if scale != 1.0:
        print(f"  note: {options.after} is scaled by {scale:g} to the first file's unit")

    title("Shapes by layer, flattened")
    print(f"  {'layer':<8} {'name':<24} {'before':>10} {'after':>10} {'added':>9} {'removed':>9}")
    differ = []
    totals = [0, 0, 0, 0]
    for layer in sorted(layers_of(before) | layers_of(after)):
        old_region, old_texts = flat_shapes(before, before_top, layer, 1.0)
        new_region, new_texts = flat_shapes(after, after_top, layer, scale)
        old_count = old_region.count() + sum(old_texts.values())
        new_count = new_region.count() + sum(new_texts.values())
        added = new_region.not_in(old_region).count() + sum((new_texts - old_texts).values())
        removed = old_region.not_in(new_region).count() + sum((old_texts - new_texts).values())
        name = names.get(layer, "-")
        label = f"{layer[0]}/{layer[1]}"
        print(f"  {label:<8} {name:<24} {old_count:>10} {new_count:>10} {added:>9} {removed:>9}")
        for position, value in enumerate((old_count, new_count, added, removed)):
            totals[position] += value
        if added or removed:
            differ.append(label if name == "-" else f"{name} ({label})")
    print(f"  {'all':<8} {'':<24} {totals[0]:>10} {totals[1]:>10} {totals[2]:>9} {totals[3]:>9}")

    print()
    if differ:
        print(f"{TOOL}: layers that differ: {', '.join(differ)}")
    else:
        print(f"{TOOL}: no layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
