#!/usr/bin/env python3
# ======================================================================
# spare_check.py  Spare cell groups, share and reach in a DEF
# ======================================================================

import argparse
import math
import os
import re
import sys
from collections import Counter

CHECK = "spare_check"

# Targets
CONTENTS = {
    "sg13g2_inv_1": 2,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_xor2_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_a21oi_1": 1,
    "sg13g2_buf_2": 1,
    "sg13g2_sdfrbp_1": 2,
    "sg13g2_slgcp_1": 1,
}
REACH_UM = 220.0
SHARE_PCT = (1.0, 3.0)
FANOUT_LIMIT = 8
REGIONS = ("ctl", "lane0", "lane1", "lane2")


class CheckError(Exception):
    pass


def title(text):
    print()
    print("-" * 72)
    print(text)
    print("-" * 72)


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.inputs = []
        self.outputs = []

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_physical(self):
        return any(word in self.kind for word in ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"))

    def is_tie(self):
        return not self.is_block() and not self.inputs and len(self.outputs) == 1


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF at {path}")
        master = site = pin = None
        direction = use = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    masters[master.name] = master
                elif key == "SITE" and len(words) == 2 and master is None:
                    site = words[1]
                elif key == "CLASS" and master is not None and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if master is not None and pin is None:
                        master.width, master.height = size
                    elif site is not None:
                        sites[site] = size
                elif key == "PIN" and master is not None:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif key == "DIRECTION" and pin is not None:
                    direction = words[1]
                elif key == "USE" and pin is not None:
                    use = words[1]
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            if direction == "INPUT":
                                master.inputs.append(pin)
                            elif direction == "OUTPUT":
                                master.outputs.append(pin)
                        pin = None
                    elif master is not None and words[1] == master.name:
                        master = None
                    elif site is not None and words[1] == site:
                        site = None
    if not masters:
        raise CheckError("the LEF files hold no cells")
    return masters, sites


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def statements(handle):
    """Statements of a DEF section, up to its END line, as single strings."""
    text = []
    for line in handle:
        stripped = line.strip()
        if not text and stripped.startswith("END "):
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
HALO = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def routed_length(text):
    """Wire length of a net statement in DEF units, or None where it has no wiring."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    total = 0
    found = wired = False
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "+":
            wired = index < len(tokens) and tokens[index] in WIRING
            found = found or wired
            last = None
            index += 2 if wired else 1
        elif not wired:
            continue
        elif token == "NEW":
            last = None
            index += 1
        elif token in ("RECT", "VIRTUAL", "("):
            if token != "(":
                index += 1
            close = tokens.index(")", index)
            values = tokens[index:close]
            index = close + 1
            if token == "RECT":
                continue
            if last is None and "*" in values[:2]:
                raise CheckError(f"a wire starts at '*' in {text[:60]}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            # A virtual point moves the path without a wire.
            if last is not None and token == "(":
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return total if found else None


def read_def(path, prefix, used=()):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF at {path}")
    units = None
    rows = []
    components = {}
    spare_nets = []
    lengths = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy ;
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                             int(words[11]) if len(words) > 12 else 0,
                             int(words[12]) if len(words) > 12 else 0))
            elif words[0] == "COMPONENTS":
                for text in statements(handle):
                    parts = text.split()
                    if len(parts) < 3 or parts[0] != "-":
                        continue
                    placed = PLACEMENT.search(text)
                    halo = HALO.search(text)
                    components[parts[1]] = {
                        "master": parts[2],
                        "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                        "orient": placed.group(4) if placed else None,
                        "halo": tuple(int(value) for value in halo.groups()) if halo else None,
                    }
            elif words[0] == "NETS":
                for text in statements(handle):
                    # Connections come before the first option (+ ROUTED, + USE).
                    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
                    if prefix not in head:
                        continue
                    parts = head.split()
                    pins = CONNECTION.findall(head)
                    spare_nets.append((parts[1], pins))
                    if used and any(inst in used for inst, _ in pins):
                        lengths[parts[1]] = routed_length(text)
    if units is None:
        raise CheckError(f"{path} gives no UNITS DISTANCE MICRONS")
    if not components:
        raise CheckError(f"{path} holds no components")
    if not rows:
        raise CheckError(f"{path} holds no rows")
    return units, rows, components, spare_nets, lengths


# ----------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------

def read_used(path, prefix):
    """Spare cells that an ECO connects, with the function of each, from its list."""
    used = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CheckError(f"can't read the list of used spares {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise CheckError(f"the list of used spares {path} is not text")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split(None, 1)
        if not words:
            continue
        name = words[0]
        where = f"{path}:{number}"
        if not prefix or not name.startswith(prefix):
            raise CheckError(f"{where}: {name} does not start with the spare prefix '{prefix}'")
        if len(words) < 2:
            raise CheckError(f"{where}: {name} is given no function")
        if name in used:
            raise CheckError(f"{where}: {name} is listed twice")
        used[name] = " ".join(words[1].split())
    return used


# ----------------------------------------------------------------------
# Distance from sites to groups
# ----------------------------------------------------------------------

def row_segments(rows, sites, keepouts, units):
    """Free runs of sites: (y of the site centres, x of the first centre, step, count)."""
    segments = []
    for site_name, x, y, across, down, step_x, step_y in rows:
        if site_name not in sites:
            raise CheckError(f"site {site_name} of the rows is not in the LEF files")
        width, height = sites[site_name]
        for j in range(max(down, 1)):
            row_y = y / units + j * step_y / units
            step = step_x / units if step_x else width
            first = x / units + width / 2.0
            blocked = [(x0, x1) for x0, y0, x1, y1 in keepouts if y0 < row_y + height and y1 > row_y]
            start = None
            for i in range(across):
                centre = first + i * step
                free = all(not (x0 < centre + width / 2.0 and x1 > centre - width / 2.0) for x0, x1 in blocked)
                if free and start is None:
                    start = i
                if not free and start is not None:
                    segments.append((row_y + height / 2.0, first + start * step, step, i - start))
                    start = None
            if start is not None:
                segments.append((row_y + height / 2.0, first + start * step, step, across - start))
    return segments


def nearest(x, y, centres):
    best = None
    for name, gx, gy in centres:
        distance = abs(x - gx) + abs(y - gy)
        if best is None or distance < best[0]:
            best = (distance, name)
    return best


def farthest_sites(segments, centres):
    """The largest Manhattan distance from a site to its nearest group, by group.

    Along a row the distance to the nearest group is the lower envelope of
    V shapes of slope one. Between two neighbouring groups in x it is
    min(x + a, b - x), which peaks at (b - a) / 2, so only the sites at the
    ends of a run and beside those peaks are measured.
    """
    ordered = sorted(centres, key=lambda centre: centre[1])
    worst = {}
    for y, first, step, count in segments:
        last = first + (count - 1) * step
        rise = []
        low = math.inf
        for _, gx, gy in ordered:
            low = min(low, abs(gy - y) - gx)
            rise.append(low)
        fall = [0.0] * len(ordered)
        low = math.inf
        for index in range(len(ordered) - 1, -1, -1):
            _, gx, gy = ordered[index]
            low = min(low, abs(gy - y) + gx)
            fall[index] = low
        candidates = {0, count - 1}
        for index in range(len(ordered) - 1):
            peak = (fall[index + 1] - rise[index]) / 2.0
            peak = min(max(peak, ordered[index][1]), ordered[index + 1][1])
            if first <= peak <= last:
                position = (peak - first) / step
                candidates.update({math.floor(position), math.ceil(position)})
        for index in candidates:
            if 0 <= index < count:
                x = first + index * step
                distance, name = nearest(x, y, centres)
                if name not in worst or distance > worst[name][0]:
                    worst[name] = (distance, x, y)
    return worst


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a placed or final DEF")
    parser.add_argument("--def", dest="def_file", default=os.environ.get("DEF", ""))
    parser.add_argument("--prefix", default=os.environ.get("SPARE_PREFIX", ""))
    parser.add_argument("--lef", action="append", default=os.environ.get("LEFS", "").split())
    parser.add_argument("--halo", type=float, default=float(os.environ.get("MACRO_HALO", "10.0")))
    parser.add_argument("--used", default=os.environ.get("SPARES_USED", ""))
    options = parser.parse_args()

    failures = []

    def item(name, ok, detail):
        if not ok:
            failures.append(name)
        print(f"  {name:<22} {'pass' if ok else 'FAIL':<5} {detail}")

    title("Inputs")
    try:
        if not options.prefix:
            raise CheckError("no spare prefix given (set SPARE_PREFIX)")
        if not options.def_file:
            raise CheckError("no DEF given (set DEF)")
        if not options.lef:
            raise CheckError("no LEF files given (set LEFS)")
        print(f"  DEF          {options.def_file}")
        print(f"  prefix       {options.prefix}")
        for path in options.lef:
            print(f"  LEF          {path}")
        used = {}
        if options.used:
            used = read_used(options.used, options.prefix)
            print(f"  used spares  {options.used} ({len(used)} cells)")
        masters, sites = read_lefs(options.lef)
        units, rows, components, spare_nets, lengths = read_def(options.def_file, options.prefix, used)
        unknown = sorted({data["master"] for data in components.values()} - set(masters))
        if unknown:
            raise CheckError(f"masters not in the LEF files: {' '.join(unknown[:5])}")
        strangers = [name for name in used if name not in components]
        if strangers:
            raise CheckError(f"listed spares not in the DEF: {' '.join(strangers[:5])}")
        ties = [name for name in used if masters[components[name]["master"]].is_tie()]
        if ties:
            raise CheckError(f"listed spares that are tie cells, not spare cells: {' '.join(ties[:5])}")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"{CHECK}: FAIL: {error}")
        return 1

    def box(name):
        data = components[name]
        master = masters[data["master"]]
        width, height = master.width, master.height
        if data["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = data["at"][0] / units, data["at"][1] / units
        return x, y, x + width, y + height

    # ------------------------------------------------------------------
    # Cell classes
    # ------------------------------------------------------------------

    spares = sorted(name for name in components if name.startswith(options.prefix))
    groups = {}
    for name in spares:
        groups.setdefault(name.rsplit("_", 1)[0], []).append(name)

    def region_of(group):
        return group[len(options.prefix):].rsplit("_g", 1)[0]

    logic_count = 0
    logic_area = cell_area = spare_area = macro_area = 0.0
    tie_count = physical_count = 0
    for name, data in components.items():
        master = masters[data["master"]]
        area = master.width * master.height
        if master.is_block():
            macro_area += area
            continue
        if master.is_physical():
            physical_count += 1
            continue
        cell_area += area
        if name.startswith(options.prefix):
            spare_area += area
        elif master.is_tie():
            tie_count += 1
        else:
            logic_count += 1
            logic_area += area

    def cell_area_of(names):
        return sum(masters[components[name]["master"]].width * masters[components[name]["master"]].height
                   for name in names)

    spare_cells = [name for name in spares if not masters[components[name]["master"]].is_tie()]
    spare_ties = len(spares) - len(spare_cells)
    spare_cell_area = cell_area_of(spare_cells)
    free_cells = [name for name in spare_cells if name not in used]

    title("Cells")
    print(f"  {'logic cells':<26} {logic_count:>8}  {logic_area:>12.1f} um2")
    print(f"  {'tie cells of the logic':<26} {tie_count:>8}")
    print(f"  {'fill, tap and antenna cells':<26} {physical_count:>8}")
    print(f"  {'spare cells':<26} {len(spare_cells):>8}  {spare_cell_area:>12.1f} um2")
    if options.used:
        print(f"  {'  used':<26} {len(used):>8}  {cell_area_of(used):>12.1f} um2")
        print(f"  {'  free':<26} {len(free_cells):>8}  {cell_area_of(free_cells):>12.1f} um2")
    print(f"  {'tie cells of the spares':<26} {spare_ties:>8}")
    print(f"  {'spare groups':<26} {len(groups):>8}")

    # ------------------------------------------------------------------
    # Group contents and ties
    # ------------------------------------------------------------------

    title("Groups")
    by_region = Counter(region_of(group) for group in groups)
    print(f"  {'region':<8} {'groups':>6}")
    for region in sorted(by_region):
        print(f"  {region:<8} {by_region[region]:>6}")
    missing = [region for region in REGIONS if by_region[region] == 0]
    stray = sorted(set(by_region) - set(REGIONS))
    item("regions", bool(groups) and not missing and not stray,
         f"groups in {' '.join(sorted(by_region)) or 'no region'}"
         + (f", none in {' '.join(missing)}" if missing else "")
         + (f", unknown {' '.join(stray)}" if stray else ""))

    wanted = Counter(CONTENTS)
    wrong = []
    for group, names in sorted(groups.items()):
        found = Counter(components[name]["master"] for name in names
                        if not masters[components[name]["master"]].is_tie())
        if found != wanted:
            short = wanted - found
            extra = found - wanted
            detail = " ".join([f"-{count} {cell}" for cell, count in sorted(short.items())]
                              + [f"+{count} {cell}" for cell, count in sorted(extra.items())])
            wrong.append(f"{group} ({detail})")
    item("contents", bool(groups) and not wrong,
         f"{len(groups) - len(wrong)} of {len(groups)} groups hold "
         f"{sum(wanted.values())} cells of {len(wanted)} kinds {' '.join(wrong[:3])}")

    unplaced = [name for name in spares if components[name]["at"] is None]
    item("placed", not unplaced, f"{len(unplaced)} spare cells unplaced {' '.join(unplaced[:3])}")

    # Every input of a free spare cell hangs on a tie of its own group, and
    # every output is open. A used cell takes at least one input off the
    # ties, drives a load and leaves no input open.
    pin_net = {}
    net_pins = {}
    for net, pins in spare_nets:
        net_pins[net] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    loose_inputs = []
    driven_outputs = []
    overloaded = []
    idle = []
    for name in spare_cells:
        master = masters[components[name]["master"]]
        group = name.rsplit("_", 1)[0]
        untied = []
        unconnected = []
        for pin in master.inputs:
            net = pin_net.get((name, pin))
            drivers = [inst for inst, _ in net_pins.get(net, [])
                       if inst in components and inst.rsplit("_", 1)[0] == group
                       and masters[components[inst]["master"]].is_tie()] if net else []
            if not net or len(drivers) != 1:
                untied.append(f"{name}/{pin}")
            if not net:
                unconnected.append(pin)
        driving = [f"{name}/{pin}" for pin in master.outputs
                   if (name, pin) in pin_net and len(net_pins[pin_net[(name, pin)]]) > 1]
        if name not in used:
            loose_inputs.extend(untied)
            driven_outputs.extend(driving)
        elif not untied:
            idle.append(f"{name} (inputs still tied)")
        elif not driving:
            idle.append(f"{name} (drives nothing)")
        elif unconnected:
            idle.append(f"{name} ({' '.join(unconnected)} open)")
    for net, pins in spare_nets:
        ties = [inst for inst, _ in pins if inst in components and masters[components[inst]["master"]].is_tie()]
        if ties and len(pins) - 1 > FANOUT_LIMIT:
            overloaded.append(f"{net} ({len(pins) - 1})")
    item("inputs_tied", not loose_inputs,
         f"{len(loose_inputs)} spare inputs not on a tie of their group {' '.join(loose_inputs[:3])}")
    item("outputs_open", not driven_outputs,
         f"{len(driven_outputs)} spare outputs connected {' '.join(driven_outputs[:3])}")
    item("tie_fanout", not overloaded,
         f"{len(overloaded)} tie nets over {FANOUT_LIMIT} loads {' '.join(overloaded[:3])}")
    if options.used:
        item("used_connected", not idle,
             f"{len(used) - len(idle)} of {len(used)} listed spares connected {' '.join(idle[:3])}")

    # ------------------------------------------------------------------
    # Used and free spares
    # ------------------------------------------------------------------

    if options.used:
        title("Used spares")
        print(f"  {'group':<16} {'cell':<5} {'master':<16} {'pin':<8} {'net':<36} {'routed':>10}  function")
        for name in sorted(used):
            group, cell = name.rsplit("_", 1)
            master = masters[components[name]["master"]]
            lead = f"{group:<16} {cell:<5} {master.name:<16}"
            function = used[name]
            for pin in master.inputs + master.outputs:
                net = pin_net.get((name, pin))
                if net is None:
                    net, length = "-", "open"
                elif lengths.get(net) is None:
                    length = "unrouted"
                else:
                    length = f"{lengths[net] / units:.1f} um"
                shown = net.replace("\\", "")
                print(f"  {lead:<39} {pin:<8} {shown:<36} {length:>10}  {function}".rstrip())
                lead = function = ""
        print()
        for group in sorted({name.rsplit("_", 1)[0] for name in used}):
            members = [name for name in groups[group] if name in spare_cells]
            taken = sum(1 for name in members if name in used)
            print(f"  {group:<16} {taken} used, {len(members) - taken} free")

        title("Free spares by region and master")
        print(f"  {'master':<18} " + " ".join(f"{region:>6}" for region in REGIONS) + f" {'all':>6}")
        for master_name in CONTENTS:
            counts = Counter(region_of(name.rsplit("_", 1)[0]) for name in free_cells
                             if components[name]["master"] == master_name)
            print(f"  {master_name:<18} " + " ".join(f"{counts[region]:>6}" for region in REGIONS)
                  + f" {sum(counts.values()):>6}")
        counts = Counter(region_of(name.rsplit("_", 1)[0]) for name in free_cells)
        print(f"  {'all':<18} " + " ".join(f"{counts[region]:>6}" for region in REGIONS)
              + f" {sum(counts.values()):>6}")

    # ------------------------------------------------------------------
    # Share and utilization
    # ------------------------------------------------------------------

    title("Share and utilization")
    share = 100.0 * len(spare_cells) / logic_count if logic_count else 0.0
    item("share", logic_count > 0 and SHARE_PCT[0] <= share <= SHARE_PCT[1],
         f"{share:.2f}% ({len(spare_cells)} spare cells, {logic_count} logic cells), "
         f"wanted {SHARE_PCT[0]:g} to {SHARE_PCT[1]:g}%")
    if options.used:
        # Used spares count as logic here, as the ECO's function runs on them.
        free_share = 100.0 * len(free_cells) / (logic_count + len(used)) if logic_count else 0.0
        print(f"  {'share of free cells':<26} {free_share:>11.2f}%  ({len(free_cells)} free spare cells, "
              f"{logic_count + len(used)} logic cells with the used spares)")

    # The core is the outline of the rows, which the DEF keeps.
    x0 = min(row[1] for row in rows) / units
    y0 = min(row[2] for row in rows) / units
    x1 = max(row[1] / units + row[3] * (row[5] / units or sites[row[0]][0]) for row in rows)
    y1 = max(row[2] / units + sites[row[0]][1] + (row[4] - 1) * row[6] / units for row in rows)
    core_area = (x1 - x0) * (y1 - y0)
    print(f"  {'core':<26} {core_area:>12.0f} um2  ({x1 - x0:.2f} x {y1 - y0:.2f} um)")
    print(f"  {'utilization with spares':<26} {100.0 * (cell_area + macro_area) / core_area:>11.2f}%")
    print(f"  {'utilization without':<26} {100.0 * (cell_area - spare_area + macro_area) / core_area:>11.2f}%")

    # ------------------------------------------------------------------
    # Reach
    # ------------------------------------------------------------------

    title("Reach")
    keepouts = []
    for name, data in components.items():
        if masters[data["master"]].is_block() and data["at"] is not None:
            bx0, by0, bx1, by1 = box(name)
            if data["halo"]:
                left, bottom, right, top = (value / units for value in data["halo"])
            else:
                left = bottom = right = top = options.halo
            keepouts.append((bx0 - left, by0 - bottom, bx1 + right, by1 + top))

    def group_centres(members):
        centres = []
        spread = (0.0, "")
        for group, names in sorted(members.items()):
            boxes = [box(name) for name in names if components[name]["at"] is not None]
            if not boxes:
                continue
            points = [((a + c) / 2.0, (b + d) / 2.0) for a, b, c, d in boxes]
            gx = sum(x for x, _ in points) / len(points)
            gy = sum(y for _, y in points) / len(points)
            centres.append((group, gx, gy))
            for x, y in points:
                if abs(x - gx) + abs(y - gy) > spread[0]:
                    spread = (abs(x - gx) + abs(y - gy), group)
        return centres, spread

    def farthest_by_region(segments, centres):
        worst = {}
        for group, (distance, x, y) in farthest_sites(segments, centres).items():
            region = region_of(group)
            if region not in worst or distance > worst[region][0]:
                worst[region] = (distance, x, y, group)
        return worst

    def region_table(worst):
        print(f"  {'region':<8} {'farthest':>9}  {'site x':>9} {'site y':>8}  nearest group")
        for region in sorted(worst):
            distance, x, y, group = worst[region]
            print(f"  {region:<8} {distance:>6.1f} um  {x:>9.2f} {y:>8.2f}  {group}")

    centres, spread = group_centres(groups)
    if not centres:
        item("reach", False, "no placed group to measure from")
    else:
        segments = row_segments(rows, sites, keepouts, units)
        worst = farthest_by_region(segments, centres)
        total = sum(count for _, _, _, count in segments)
        print(f"  {total} sites in {len(segments)} free runs of {len(rows)} rows, "
              f"{len(keepouts)} macros with their halos left out")
        print(f"  largest spread of a group: {spread[0]:.1f} um from its centre ({spread[1]})")
        print("  farthest site by the region of its nearest group:")
        region_table(worst)
        distance, x, y, group = max(worst.values())
        item("reach", distance <= REACH_UM,
             f"{distance:.1f} um from the site at {x:.2f} {y:.2f} to {group}, wanted at most {REACH_UM:g} um")

        # The groups' centres move once cells are used, and a group with
        # none free drops out.
        if options.used:
            free_groups = {group: [name for name in names if name not in used] for group, names in groups.items()}
            free_groups = {group: names for group, names in free_groups.items()
                           if any(name in free_cells for name in names)}
            free_centres, free_spread = group_centres(free_groups)
            print()
            print(f"  free cells: {len(free_centres)} groups with a free cell, "
                  f"largest spread {free_spread[0]:.1f} um ({free_spread[1]})")
            print("  farthest site by the region of its nearest group, free cells only:")
            free_worst = farthest_by_region(segments, free_centres)
            region_table(free_worst)
            distance, x, y, group = max(free_worst.values())
            print(f"  {'reach of free cells':<22} {distance:.1f} um from the site at {x:.2f} {y:.2f} to {group}")

    print()
    if failures:
        print(f"{CHECK}: FAIL: {', '.join(failures)}")
        return 1
    print(f"{CHECK}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
