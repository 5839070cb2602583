# ======================================================================
# eco2_def.py  Components and net wiring read from a DEF
# ======================================================================

import re


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def net_entry(text):
    """Name, pins, rule, clock use and wiring paths of one NETS entry."""
    name = text.split()[1]
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    head = re.split(r" \+ ", text, maxsplit=1)[0]
    pins = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head[len(name) + 3:])]
    paths = []
    for part in re.split(r"\+ (?:ROUTED|FIXED)|\bNEW\b", text)[1:]:
        match = re.match(r"\s*(\S+)\s+(.*)", part)
        if not match:
            continue
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", match.group(2)):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        paths.append((match.group(1), points))
    return name, {"pins": pins, "rule": rule.group(1) if rule else None,
                  "clock": "+ USE CLOCK" in text, "paths": paths}


def read_def(path):
    """Units, placed components, non-default rules and nets of a DEF."""
    units = None
    components = {}
    rules = {}
    nets = {}
    section = None
    rule = None
    text = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NONDEFAULTRULES"):
            section = "rules"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            if section == "nets" and text:
                nets.update([net_entry(" ".join(text))])
            section = None
        elif section == "components":
            match = re.match(r"\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                components[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif section == "rules":
            words = line.split()
            if words[:1] == ["-"]:
                rule = rules.setdefault(words[1], {})
            elif words[:2] == ["+", "LAYER"] and rule is not None:
                rule[words[2]] = float(words[4])
        elif section == "nets":
            if line.startswith("    - ") and text:
                nets.update([net_entry(" ".join(text))])
                text = []
            text.append(line.strip())
    if units is None or not nets or not components:
        raise DefError(f"{path} has no units, components or nets")
    return units, components, rules, nets
