#!/usr/bin/env python3
# ======================================================================
# trunk_coupling.py  Capacitance and coupling of the clock trunk nets
# ======================================================================

import argparse
import os
import sys

CLOCK_PORTS = ("clk", "s_axi_aclk")

# Tree cells by master prefix, with the clock input and the output
TREE_CELLS = (
    ("sg13g2_buf_", "A", "X"),
    ("sg13g2_inv_", "A", "Y"),
    ("sg13g2_slgcp_", "CLK", "GCLK"),
    ("sg13g2_lgcp_", "CLK", "GCLK"),
)

CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
TOP_NETS = 10


def fail(message):
    print(f"trunk_coupling: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    try:
        return open(path, errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def statements(handle, path, section):
    tokens = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not tokens:
            if words[1:2] != [section]:
                fail(f"{path}: section {section} ends with '{line.strip()}'")
            return
        tokens.extend(words)
        if tokens[-1] == ";":
            if tokens[0] != "-":
                fail(f"{path}: {section} holds a statement that does not start with '-': {' '.join(tokens[:6])}")
            yield tokens[1:-1]
            tokens = []
    fail(f"{path}: section {section} has no END {section}")


def route_length(tokens, start):
    length = 0
    previous = None
    position = start
    while position < len(tokens) and tokens[position] != "+":
        token = tokens[position]
        if token == "NEW":
            previous = None
        elif token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", position)
            if token == "VIRTUAL":
                previous = point(tokens[position + 2:close], previous)
            position = close
        elif token == "(":
            close = tokens.index(")", position)
            here = point(tokens[position + 1:close], previous)
            if previous is not None:
                length += abs(here[0] - previous[0]) + abs(here[1] - previous[1])
            previous = here
            position = close
        position += 1
    return length, position


def point(fields, previous):
    if len(fields) < 2:
        raise ValueError("short point")
    if "*" in fields[:2] and previous is None:
        raise ValueError("'*' with no point before it")
    x = previous[0] if fields[0] == "*" else int(fields[0])
    y = previous[1] if fields[1] == "*" else int(fields[1])
    return x, y


def parse_net(tokens):
    net = {"name": plain(tokens[0]), "pins": [], "use": "SIGNAL", "rule": None, "length": 0}
    position = 1
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        fields = tokens[position + 1:close]
        net["pins"].append((plain(fields[0]), plain(fields[1])))
        position = close + 1
    while position < len(tokens):
        if tokens[position] != "+":
            raise ValueError(f"'{tokens[position]}' where a '+' was expected")
        key = tokens[position + 1]
        if key == "USE":
            net["use"] = tokens[position + 2]
        elif key == "NONDEFAULTRULE":
            net["rule"] = tokens[position + 2]
        elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            length, position = route_length(tokens, position + 2)
            net["length"] += length
            continue
        position += 2
        while position < len(tokens) and tokens[position] != "+":
            position += 1
    return net


def count(words, index, path):
    try:
        return int(words[index])
    except (IndexError, ValueError):
        fail(f"{path}: cannot read '{' '.join(words)}'")


def read_def(path):
    layout = {"design": None, "units": None, "masters": {}, "nets": {}, "routed": False}
    declared = {}
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                layout["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = count(words, 3, path)
            elif words[0] == "COMPONENTS":
                declared["COMPONENTS"] = count(words, 1, path)
                for fields in statements(handle, path, "COMPONENTS"):
                    if len(fields) < 2:
                        fail(f"{path}: component statement '{' '.join(fields)}' has no master")
                    layout["masters"][plain(fields[0])] = fields[1]
            elif words[0] == "NETS":
                declared["NETS"] = count(words, 1, path)
                for fields in statements(handle, path, "NETS"):
                    try:
                        net = parse_net(fields)
                    except (ValueError, IndexError) as error:
                        fail(f"{path}: net {fields[0] if fields else '?'} cannot be read ({error})")
                    layout["nets"][net["name"]] = net
                    layout["routed"] |= net["length"] > 0

    if layout["design"] is None or layout["units"] is None:
        fail(f"{path}: no DESIGN or UNITS DISTANCE line")
    for section, table in (("COMPONENTS", "masters"), ("NETS", "nets")):
        if section not in declared:
            fail(f"{path}: no {section} section")
        if len(layout[table]) != declared[section]:
            fail(f"{path}: {section} declares {declared[section]} but holds {len(layout[table])}")
    return layout


# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

def tree_cell(master):
    for prefix, clock_input, output in TREE_CELLS:
        if master.startswith(prefix):
            return clock_input, output
    return None


def trace_trees(layout):
    masters = layout["masters"]
    pin_net = {}
    for net in layout["nets"].values():
        for pin in net["pins"]:
            pin_net[pin] = net["name"]

    tree = {}
    for port in CLOCK_PORTS:
        root = pin_net.get(("PIN", port))
        if root is None:
            fail(f"no net on the clock port {port} in the DEF")
        frontier = [(root, ("PIN", port))]
        while frontier:
            name, driver = frontier.pop()
            if name in tree:
                continue
            loads = [pin for pin in layout["nets"][name]["pins"] if pin != driver]
            other = 0
            for instance, pin in loads:
                cell = tree_cell(masters.get(instance, ""))
                if cell is None or pin != cell[0]:
                    other += 1
                    continue
                output = (instance, cell[1])
                if output in pin_net:
                    frontier.append((pin_net[output], output))
            driver_cell = "port" if driver[0] == "PIN" else masters.get(driver[0], "?")
            tree[name] = {"clock": port, "kind": "leaf" if other else "trunk", "driver": driver_cell,
                          "loads": len(loads), "other": other}
    return tree


# ----------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------

class Spef:
    def __init__(self, path, wanted):
        self.path = path
        self.wanted = wanted
        self.design = None
        self.scale = None
        self.unit = None
        self.names = {}
        self.net_ids = set()
        self.port_net = {}
        self.pin_net = {}
        self.nets = {}
        self.read()

    def name(self, token):
        if token.startswith("*"):
            if token[1:] not in self.names:
                self.bad(f"'{token}' is not in the name map")
            return self.names[token[1:]]
        return plain(token)

    def bad(self, message):
        fail(f"{self.path}:{self.line_number}: {message}")

    def read(self):
        section = None
        net = None
        self.line_number = 0
        with open_text(self.path) as handle:
            for self.line_number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    if section == "NAME_MAP":
                        section = None
                    continue
                key = fields[0]

                if key == "*D_NET":
                    if net is not None:
                        self.bad(f"*D_NET before the *END of net {net['name']}")
                    if len(fields) != 3:
                        self.bad("*D_NET line is not '*D_NET net total'")
                    net = {"name": self.name(fields[1]), "pins": set(), "cells": {},
                           "ground": 0.0, "couplings": []}
                    self.net_ids.add(fields[1])
                    section = None
                elif key == "*END":
                    if net is None:
                        self.bad("*END outside a net")
                    if net["name"] in self.wanted:
                        self.nets[net["name"]] = net
                    net = None
                    section = None
                elif key in ("*CONN", "*CAP", "*RES", "*INDUC", "*NAME_MAP", "*PORTS",
                             "*POWER_NETS", "*GROUND_NETS"):
                    section = key[1:]
                elif key == "*DESIGN":
                    self.design = " ".join(fields[1:]).strip('"')
                elif key == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in CAP_UNITS:
                        self.bad(f"unknown *C_UNIT '{' '.join(fields[1:])}'")
                    try:
                        self.scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                    except ValueError:
                        self.bad(f"unknown *C_UNIT '{' '.join(fields[1:])}'")
                    self.unit = " ".join(fields[1:])
                elif key.startswith("*") and section not in ("NAME_MAP", "CONN") and net is None:
                    section = None
                elif section == "NAME_MAP":
                    if len(fields) != 2 or not key.startswith("*"):
                        self.bad(f"name map line '{line.strip()}'")
                    self.names[key[1:]] = plain(fields[1])
                elif section == "CONN" and net is not None:
                    self.connection(net, fields)
                elif section == "CAP" and net is not None:
                    self.capacitor(net, fields)
                elif section in ("RES", "INDUC", "PORTS", "POWER_NETS", "GROUND_NETS"):
                    pass
                elif net is not None:
                    self.bad(f"line '{line.strip()}' outside a section of net {net['name']}")

        if net is not None:
            fail(f"{self.path}: ends inside net {net['name']}, with no *END")
        if self.scale is None:
            fail(f"{self.path}: no *C_UNIT line")
        if not self.net_ids:
            fail(f"{self.path}: holds no *D_NET")

    def connection(self, net, fields):
        if fields[0] not in ("*P", "*I") or len(fields) < 3:
            self.bad(f"connection line '{' '.join(fields)}'")
        node = fields[1]
        if fields[0] == "*P":
            port = self.name(node)
            self.port_net[port] = net["name"]
            net["pins"].add(("PIN", port))
            return
        instance, _, pin = node.rpartition(":")
        if not instance:
            self.bad(f"instance pin '{node}' has no ':'")
        instance = self.name(instance)
        self.pin_net[(instance, pin)] = net["name"]
        net["pins"].add((instance, pin))
        if "*D" in fields[:-1]:
            net["cells"][instance] = fields[fields.index("*D") + 1]

    def capacitor(self, net, fields):
        if self.scale is None:
            self.bad("capacitor before the *C_UNIT line")
        try:
            value = float(fields[-1]) * self.scale
        except ValueError:
            self.bad(f"capacitor value '{fields[-1]}' is not a number")
        if len(fields) == 3:
            net["ground"] += value
        elif len(fields) == 4:
            if net["name"] in self.wanted:
                net["couplings"].append((fields[2], value))
        else:
            self.bad(f"capacitor line has {len(fields)} fields, not 3 or 4")

    def node_net(self, node):
        owner, _, pin = node.rpartition(":")
        if not owner:
            return self.port_net.get(self.name(node))
        if owner in self.net_ids:
            return self.name(owner)
        return self.pin_net.get((self.name(owner), pin))


# ----------------------------------------------------------------------
# Match of the two files
# ----------------------------------------------------------------------

def check_match(layout, tree, spef):
    if spef.design != layout["design"]:
        fail(f"the SPEF is of design '{spef.design}' and the DEF of '{layout['design']}'")

    problems = []
    for name in sorted(tree):
        if name not in spef.nets:
            problems.append(f"clock net {name} is not in the SPEF")
            continue
        def_pins = set(layout["nets"][name]["pins"])
        spef_pins = spef.nets[name]["pins"]
        if def_pins != spef_pins:
            extra = sorted(spef_pins - def_pins)[:2]
            missing = sorted(def_pins - spef_pins)[:2]
            problems.append(f"clock net {name} connects differently (SPEF only {extra}, DEF only {missing})")
            continue
        cells = [(instance, cell) for instance, cell in sorted(spef.nets[name]["cells"].items())
                 if layout["masters"].get(instance) != cell]
        if cells:
            instance, cell = cells[0]
            problems.append(f"clock net {name}: {instance} is {cell} in the SPEF and "
                            f"{layout['masters'].get(instance)} in the DEF")
    if problems:
        shown = "\n  ".join(problems[:8])
        more = f"\n  and {len(problems) - 8} more" if len(problems) > 8 else ""
        fail(f"the SPEF does not belong to the DEF's layout, {len(problems)} of {len(tree)} "
             f"clock nets differ:\n  {shown}{more}")


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

def net_figures(layout, tree, spef):
    clock_nets = set(tree) | {name for name, net in layout["nets"].items() if net["use"] == "CLOCK"}
    figures = {}
    unresolved = 0
    for name, info in tree.items():
        spef_net = spef.nets[name]
        to_clock = to_signal = 0.0
        for node, value in spef_net["couplings"]:
            other = spef.node_net(node)
            if other is None:
                unresolved += 1
                continue
            if other in clock_nets:
                to_clock += value
            else:
                to_signal += value
        figures[name] = dict(info, ground=spef_net["ground"], to_clock=to_clock, signal=to_signal,
                             total=to_clock + to_signal,
                             length=layout["nets"][name]["length"] / layout["units"],
                             rule=layout["nets"][name]["rule"])
    if unresolved:
        fail(f"{unresolved} coupling capacitors of the clock nets name a node of no net in the SPEF")
    return figures


def totals(rows):
    total = {"nets": len(rows)}
    for key in ("length", "ground", "total", "signal", "to_clock"):
        total[key] = sum(row[key] for row in rows)
    return total


def per_um(value, length):
    return value / length if length > 0 else None


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def report(layout, spef, figures, def_path, spef_path):
    lines = []
    out = lines.append
    routed = layout["routed"]
    groups = [("trunk", [row for row in figures.values() if row["kind"] == "trunk"]),
              ("leaf", [row for row in figures.values() if row["kind"] == "leaf"])]
    summary = {kind: totals(rows) for kind, rows in groups}

    out(f"Clock trunk coupling of {layout['design']}")
    out(f"  DEF     {def_path}")
    out(f"  SPEF    {spef_path} (C_UNIT {spef.unit})")
    out(f"  clocks  {', '.join(CLOCK_PORTS)}, {len(figures)} nets, every one matched in the SPEF")
    out("")

    out("Nets of the clock trees (fF; coupling summed over each net's own capacitors)")
    out(f"  {'nets':<20} {'count':>6} {'wire um':>10} {'ground':>9} {'coupling':>9} "
        f"{'to clock':>9} {'to signal':>9} {'signal/um':>10}")
    rows = []
    for kind, members in groups:
        for port in CLOCK_PORTS:
            rows.append((f"{kind} {port}", totals([row for row in members if row["clock"] == port])))
        rows.append((f"{kind} total", summary[kind]))
    for label, total in rows:
        density = per_um(total["signal"], total["length"]) if routed else None
        out(f"  {label:<20} {total['nets']:>6} {total['length']:>10.1f} {total['ground']:>9.2f} "
            f"{total['total']:>9.2f} {total['to_clock']:>9.2f} {total['signal']:>9.2f} "
            f"{'-' if density is None else f'{density:.5f}':>10}")
    out("")

    named = sorted(((name, row) for name, row in figures.items() if row["kind"] == "trunk"),
                   key=lambda item: (-item[1]["signal"], item[0]))
    out("Trunk nets with the most coupling to signal nets (fF)")
    width = max([len(name) for name, _ in named[:TOP_NETS]] + [3])
    out(f"  {'net':<{width}} {'driver':<15} {'loads':>5} {'wire um':>9} {'ground':>8} "
        f"{'coupling':>9} {'to signal':>9}  rule")
    for name, row in named[:TOP_NETS]:
        out(f"  {name:<{width}} {row['driver']:<15} {row['loads']:>5} {row['length']:>9.1f} "
            f"{row['ground']:>8.3f} {row['total']:>9.3f} {row['signal']:>9.3f}  {row['rule'] or '-'}")
    out("")

    rules = sorted({row["rule"] or "" for row in figures.values()})
    out("Non-default rules on the clock trees")
    out(f"  {'rule':<16} {'trunk':>6} {'leaf':>6}")
    for rule in rules:
        counts = [sum(1 for row in figures.values() if row["kind"] == kind and (row["rule"] or "") == rule)
                  for kind in ("trunk", "leaf")]
        out(f"  {rule or 'default':<16} {counts[0]:>6} {counts[1]:>6}")
    out("")
    ruled = [(name, row["rule"]) for name, row in named if row["rule"]]
    out(f"Trunk nets with a non-default rule: {len(ruled)} of {len(named)}")
    for name, rule in sorted(ruled):
        out(f"  {name:<{max(width, 24)}} {rule}")
    out("")

    for kind in ("trunk", "leaf"):
        total = summary[kind]
        out(f"FIGURE {kind}_nets {total['nets']}")
        out(f"FIGURE {kind}_ground_ff {total['ground']:.2f}")
        out(f"FIGURE {kind}_coupling_ff {total['total']:.2f}")
        out(f"FIGURE {kind}_coupling_signal_ff {total['signal']:.2f}")
        if routed and total["length"] > 0:
            out(f"FIGURE {kind}_wire_um {total['length']:.1f}")
            out(f"FIGURE {kind}_coupling_ff_per_um {total['total'] / total['length']:.5f}")
            out(f"FIGURE {kind}_coupling_signal_ff_per_um {total['signal'] / total['length']:.5f}")
    out(f"FIGURE trunk_ndr_nets {len(ruled)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="capacitance and coupling of the clock trunk nets")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("spef_file", metavar="SPEF")
    parser.add_argument("--report", help="also write the report to this file")
    options = parser.parse_args()

    for path in (options.def_file, options.spef_file):
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    layout = read_def(options.def_file)
    tree = trace_trees(layout)
    if not any(info["kind"] == "trunk" for info in tree.values()):
        fail(f"no trunk net found from {', '.join(CLOCK_PORTS)} in {options.def_file}")

    spef = Spef(options.spef_file, set(tree))
    check_match(layout, tree, spef)
    text = report(layout, spef, net_figures(layout, tree, spef), options.def_file, options.spef_file)

    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
