#!/usr/bin/env python3
# ======================================================================
# compact_pin_table.py  Release 1.2's pin order on the compact outline
# ======================================================================
"""Writes the compact derivative's pin table from release 1.2's: every pin
on the same edge, in the same order along it, with the same layer and
shape, at positions of the compact outline.

Usage: compact_pin_table.py RELEASE_TABLE OUT_TABLE --die W H --core X0 X1
       --strip S --halo H --macro-lef LEF

The lane columns share what the strip leaves of the core, and the macro's
width is read from its LEF.

North pins keep release 1.2's pitch and are centred on the edge west of
lane 0's macros. On the south edge the strobes keep their pitch and end
one pitch west of lane 0's halo, and each lane's pixel component keeps
its pitch and is centred in the channel east of that lane's macros. West
pins keep release 1.2's order and its least spacing, with the gaps above
it shrunk by one factor so that the edge holds them with one spacing free
at each corner. Positions lie on the pins' track grid.
"""

import argparse
import re
import sys

GRID = {"Metal3": 0.42, "Metal4": 0.48}


def fail(message):
    sys.exit("compact_pin_table.py: " + message)


def snap(value, grid):
    return round(round(value / grid) * grid, 2)


def read_table(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 11:
            fail(f"{path}: line with {len(fields)} fields: {line.strip()}")
        rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("out")
    parser.add_argument("--release-die", nargs=2, type=float, default=(3113.76, 797.58))
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--core", nargs=2, type=float, required=True, help="core x0 and x1")
    parser.add_argument("--strip", type=float, required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--halo", type=float, required=True)
    options = parser.parse_args()

    rows = read_table(options.release)
    old_w, old_h = options.release_die
    width, height = options.die
    edges = {"N": [], "S": [], "W": []}
    for row in rows:
        x, y = float(row[7]), float(row[8])
        if y > old_h - 1.0:
            edges["N"].append(row)
        elif x < 1.0:
            edges["W"].append(row)
        elif y < 1.0:
            edges["S"].append(row)
        else:
            fail(f"pin {row[0]} is on no north, south or west edge of release 1.2")

    # Macros of each lane, centred in their columns
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(options.macro_lef).read(), re.M)
    if not size:
        fail(f"no SIZE in {options.macro_lef}")
    macro = float(size.group(1))
    core_x0, core_x1 = options.core
    column = (core_x1 - core_x0 - options.strip) / 3.0
    west = [core_x0 + options.strip + lane * column + (column - macro) / 2 for lane in range(3)]
    east = [x + macro for x in west]
    placed = {}

    # North: one group at release 1.2's pitch
    north = sorted(edges["N"], key=lambda row: float(row[7]))
    pitch = float(north[1][7]) - float(north[0][7])
    span = pitch * (len(north) - 1)
    start = snap((west[0] - options.halo - span) / 2, GRID[north[0][2]])
    for index, row in enumerate(north):
        placed[row[0]] = (round(start + index * pitch, 2), float(row[8]) - old_h + height)

    # South: the strobes, then each lane's pixel component
    south = sorted(edges["S"], key=lambda row: float(row[7]))
    groups = []
    for row in south:
        if groups and float(row[7]) - float(groups[-1][-1][7]) < 10.0:
            groups[-1].append(row)
        else:
            groups.append([row])
    if len(groups) != 4:
        fail(f"{len(groups)} groups of south pins, 4 expected (strobes and three lanes)")
    for number, group in enumerate(groups):
        grid = GRID[group[0][2]]
        pitch = float(group[1][7]) - float(group[0][7])
        span = pitch * (len(group) - 1)
        if number == 0:
            start = snap(west[0] - options.halo - pitch - span, grid)
        else:
            lane = number - 1
            channel_end = west[lane + 1] - options.halo if lane < 2 else width
            channel_start = east[lane] + options.halo
            start = snap(channel_start + (channel_end - channel_start - span) / 2, grid)
            if start < channel_start or start + span > channel_end:
                fail(f"lane {lane}'s pixel pins do not fit in its channel")
        for index, row in enumerate(group):
            placed[row[0]] = (round(start + index * pitch, 2), float(row[8]))

    # West: least spacing kept, larger gaps shrunk
    west_rows = sorted(edges["W"], key=lambda row: float(row[8]))
    grid = GRID[west_rows[0][2]]
    ys = [float(row[8]) for row in west_rows]
    gaps = [b - a for a, b in zip(ys, ys[1:])]
    least = min(gaps)
    room = height - 2 * least - least * len(gaps)
    extra = sum(gap - least for gap in gaps)
    factor = min(1.0, room / extra)
    y = snap(least, grid)
    placed[west_rows[0][0]] = (float(west_rows[0][7]), y)
    for row, gap in zip(west_rows[1:], gaps):
        y = max(snap(y + least + (gap - least) * factor, grid), round(y + least, 2))
        placed[row[0]] = (float(row[7]), y)
    if y > height - least + 1e-6:
        fail(f"the west pins reach {y:.2f} um of the {height:.2f} um edge")

    with open(options.out, "w") as out:
        out.write("# " + "=" * 70 + "\n")
        out.write(f"# {options.out.split('/')[-1]}  Pin table of the compact derivative\n")
        out.write("# " + "=" * 70 + "\n")
        out.write("# Generated by flow/compact_pin_table.py (make compact-pin-order) from release 1.2's\n")
        out.write("# pin table, with the pins of each edge in release 1.2's order. Do not edit.\n")
        out.write("# Shapes are relative to the placement point, and lengths are in um.\n")
        for row in sorted(rows, key=lambda row: row[0]):
            x, y = placed[row[0]]
            out.write("\t".join(row[:7] + [f"{x:g}", f"{y:g}"] + row[9:]) + "\n")
    print(f"compact_pin_table.py: {len(rows)} pins, north from {min(p[0] for n, p in placed.items() if n.startswith('tile_')):.2f} um, "
          f"west factor {factor:.3f}, written to {options.out}")


if __name__ == "__main__":
    main()
