#!/usr/bin/env python3
# ======================================================================
# tree_cell_check.py  Cell count of the clock trees in a DEF
# ======================================================================

import argparse
import os
import re
import sys
from collections import Counter


class CheckError(Exception):
    pass


def title(text):
    print()
    print("-" * 72)
    print(text)
    print("-" * 72)


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.groups = set()
        self.gating = False

    def inputs(self):
        return [pin for pin, data in self.pins.items() if data.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, data in self.pins.items() if data.get("direction") == "output"]

    def kind(self):
        if self.gating:
            return "gate"
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()\"]", "", self.pins[outputs[0]].get("function", ""))
            if function == inputs[0]:
                return "buffer"
            if function in ("!" + inputs[0], inputs[0] + "'"):
                return "inverter"
        if inputs and not outputs and not self.groups & {"ff", "latch", "ff_bank", "latch_bank", "memory"}:
            return "diode"
        if "memory" in self.groups:
            return "sram"
        if self.groups & {"ff", "latch", "ff_bank", "latch_bank"}:
            return "register"
        return "logic"

    def flag(self, pin, attribute):
        return self.pins.get(pin, {}).get(attribute, "").strip('"') == "true"


LIBERTY_TOKEN = re.compile(
    r"(?P<open>\w+)\s*\((?P<argument>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<key>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;\s]+)\s*;")
PIN_ATTRIBUTES = ("direction", "function", "clock", "clock_gate_clock_pin", "clock_gate_out_pin")


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty at {path}")
        with open(path, errors="replace") as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                group = match.group("open")
                argument = match.group("argument").strip().strip('"')
                if group == "cell":
                    cell = Cell(argument)
                    cells[cell.name] = cell
                elif cell is not None and stack and stack[-1][0] == "cell":
                    cell.groups.add(group)
                if cell is not None and group in ("pin", "bus", "bundle"):
                    inherited = dict(cell.pins.get(stack[-1][1], {})) if stack[-1][0] == "bus" else {}
                    cell.pins.setdefault(argument, inherited)
                stack.append((group, argument))
            elif match.group("close"):
                if not stack:
                    raise CheckError(f"{path} closes a group it never opened")
                if stack.pop()[0] == "cell":
                    cell = None
            elif cell is not None and stack:
                group, argument = stack[-1]
                key, value = match.group("key"), match.group("value").strip('"')
                if group in ("pin", "bus", "bundle") and key in PIN_ATTRIBUTES:
                    cell.pins[argument][key] = value
                elif group == "cell" and key == "clock_gating_integrated_cell":
                    cell.gating = True
        if stack:
            raise CheckError(f"{path} ends inside group {stack[-1][0]} ({stack[-1][1]})")
    if not cells:
        raise CheckError("the Liberty files hold no cells")
    return cells


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CONNECTIONS = re.compile(r"(?:\s*\(\s*\S+\s+\S+\s*\))*\s*;?\s*")


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF at {path}")
    components = {}
    net_pins = {}
    section = None
    net = None
    options = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"

            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if net is not None:
                    raise CheckError(f"{where}: net {net} has no closing ';'")
                section = None
                continue

            # Components
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) >= 3:
                    components[words[1]] = words[2]
                elif words[0] != "+":
                    raise CheckError(f"{where}: line not read: {line.strip()}")
                continue

            # Nets, whose connections come before the first option
            if words[0] == "-" and len(words) >= 2:
                if net is not None:
                    raise CheckError(f"{where}: net {net} has no closing ';'")
                net, options = words[1], False
                head = line.split(None, 2)[2] if len(words) > 2 else ""
                net_pins[net] = []
            elif words[0] == "(" and net is not None and not options:
                head = line
            elif words[0] in ("+", "NEW") and net is not None:
                options, head = True, ""
            else:
                raise CheckError(f"{where}: line not read: {line.strip()}")
            if not options:
                connections, plus, _ = head.partition(" + ")
                if head.lstrip().startswith("+ "):
                    connections, plus = "", "+"
                if not CONNECTIONS.fullmatch(connections):
                    raise CheckError(f"{where}: connections not read: {line.strip()}")
                net_pins[net].extend(CONNECTION.findall(connections))
                options = bool(plus)
            if line.rstrip().endswith(";"):
                net = None
    if section is not None:
        raise CheckError(f"{path} ends inside {section}")
    if not components:
        raise CheckError(f"{path} holds no components")
    if not net_pins:
        raise CheckError(f"{path} holds no nets")
    return components, net_pins


# ----------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------

def walk(port, cells, components, net_pins, pin_net, port_net, owner):
    """Tree cells and sinks of one clock, from its port down."""
    if port not in port_net:
        raise CheckError(f"port {port} is on no net")
    tally = Counter()
    masters = Counter()
    strays = []
    frontier = [port_net[port]]
    while frontier:
        net = frontier.pop()
        for inst, pin in net_pins[net]:
            if inst == "PIN":
                continue
            if inst not in components:
                raise CheckError(f"{inst} on net {net} is not a component")
            master = components[inst]
            if master not in cells:
                raise CheckError(f"unknown cell {master} ({inst}) on clock net {net}")
            cell = cells[master]
            if pin not in cell.pins:
                raise CheckError(f"{master} has no pin {pin} ({inst}, net {net})")
            if cell.pins[pin].get("direction") != "input":
                continue

            kind = cell.kind()
            if kind == "gate" and cell.flag(pin, "clock_gate_clock_pin"):
                output = [name for name in cell.outputs() if cell.flag(name, "clock_gate_out_pin")]
            elif kind in ("buffer", "inverter"):
                output = cell.outputs()
            elif kind in ("register", "sram") and cell.flag(pin, "clock"):
                tally[kind + "s"] += 1
                continue
            elif kind == "diode":
                tally["diodes"] += 1
                continue
            else:
                strays.append(f"{inst}/{pin} ({master})")
                continue

            if inst in owner:
                continue
            owner[inst] = port
            tally[kind + "s"] += 1
            masters[master] += 1
            if len(output) != 1:
                raise CheckError(f"{master} has no single clock output")
            if (inst, output[0]) in pin_net:
                frontier.append(pin_net[(inst, output[0])])
    if strays:
        raise CheckError(f"clock {port} reaches {len(strays)} pins that are neither tree cell nor "
                         f"clock pin of a register or SRAM: {' '.join(strays[:3])}")
    if not tally["registers"]:
        raise CheckError(f"clock {port} reaches no register")
    return tally, masters


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="cell count of the clock trees of a DEF")
    parser.add_argument("--def", dest="def_file", default=os.environ.get("DEF", ""))
    parser.add_argument("--liberty", action="append", default=os.environ.get("LIBERTY", "").split())
    parser.add_argument("--clocks", default=os.environ.get("CLOCK_PORTS", ""))
    parser.add_argument("--limit", default=os.environ.get("TREE_CELL_LIMIT", ""))
    options = parser.parse_args()

    title("Inputs")
    try:
        if not options.def_file:
            raise CheckError("no DEF given (set DEF)")
        if not options.liberty:
            raise CheckError("no Liberty given (set LIBERTY)")
        if not options.clocks.split():
            raise CheckError("no clock ports given (set CLOCK_PORTS)")
        if not options.limit.isdigit():
            raise CheckError(f"limit '{options.limit}' is not a cell count (set TREE_CELL_LIMIT)")
        limit = int(options.limit)
        print(f"  DEF       {options.def_file}")
        for path in options.liberty:
            print(f"  Liberty   {path}")
        print(f"  clocks    {options.clocks}")
        print(f"  limit     {limit} cells")

        cells = read_liberty(options.liberty)
        components, net_pins = read_def(options.def_file)
        pin_net = {}
        port_net = {}
        for net, pins in net_pins.items():
            for inst, pin in pins:
                if inst == "PIN":
                    port_net[pin] = net
                else:
                    pin_net[(inst, pin)] = net

        owner = {}
        tallies = {}
        masters = Counter()
        for port in options.clocks.split():
            tallies[port], found = walk(port, cells, components, net_pins, pin_net, port_net, owner)
            masters.update(found)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    # Counts by clock and kind
    title("Tree cells")
    columns = "  {:<12} {:>8} {:>10} {:>6} {:>6} {:>10} {:>6} {:>7}"
    kinds = ("buffers", "inverters", "gates")
    print(columns.format("clock", *kinds, "cells", "registers", "srams", "diodes"))
    for port, tally in tallies.items():
        print(columns.format(port, *(tally[kind] for kind in kinds), sum(tally[kind] for kind in kinds),
                             tally["registers"], tally["srams"], tally["diodes"]))
    total = Counter()
    for tally in tallies.values():
        total.update(tally)
    count = sum(total[kind] for kind in kinds)
    print(columns.format("all", *(total[kind] for kind in kinds), count, total["registers"], total["srams"],
                         total["diodes"]))

    title("Tree cells by master")
    for master, number in sorted(masters.items()):
        print(f"  {master:<24} {number:>6}")

    print()
    if count > limit:
        print(f"FAIL: {count} tree cells, above the limit of {limit}")
        return 1
    print(f"PASS: {count} tree cells, within the limit of {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
