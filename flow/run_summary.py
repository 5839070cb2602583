#!/usr/bin/env python3
# ======================================================================
# run_summary.py  Figures of a sign-off run for its run record
# ======================================================================

import json
import os
import re
import sys

RUN = os.environ.get("RUN_DIR", "build/signoff/lfva")
CHECKS = os.environ.get("CHECK_LOGS", "build/checks")
OUT = os.environ.get("SUMMARY", os.path.join(CHECKS, "summary.txt"))

PATHS = [
    ("setup", "func", "slow_1p08V_125C"),
    ("setup", "shift", "slow_1p08V_125C"),
    ("hold", "func", "fast_1p32V_m40C"),
    ("hold", "shift", "fast_1p32V_m40C"),
]

problems = []
lines = []


def say(text=""):
    lines.append(text)


def read(path):
    if not os.path.exists(path):
        problems.append(f"missing {path}")
        return None
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------
# Sign-off verdict and check lines
# ----------------------------------------------------------------------

text = read(os.path.join(RUN, "report.json"))
report = json.loads(text) if text else {}
say(f"Sign-off run in {RUN}")
say(f"  verdict  {report.get('verdict', 'none')}")
for name, check in report.get("checks", {}).items():
    say(f"  {check.get('status', '?'):<8} {name:<12} {check.get('summary', '')}".rstrip())
if not report:
    problems.append("no sign-off report")

signoff_log = read(os.path.join(CHECKS, "signoff.log"))
if signoff_log:
    say()
    say("Sign-off report lines")
    for line in signoff_log.splitlines():
        if re.match(r"^(PASS|FAIL|N/A|SKIP|SIGNOFF)\b", line):
            say("  " + line)

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

def path_blocks(rpt):
    block = []
    for line in rpt.splitlines():
        if line.startswith("Startpoint:") and block:
            yield block
            block = []
        block.append(line)
    if block:
        yield block


def describe(block):
    start = end = group = ""
    slack = None
    cells = 0
    launch = capture = arrival = required = None
    edge_times = []
    setup_time = uncertainty = None
    data_part = False
    for line in block:
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            slack = float(line.split()[0])
        elif "data arrival time" in line and arrival is None:
            arrival = float(line.split()[0])
            data_part = False
        elif "data required time" in line and required is None:
            required = float(line.split()[0])
        elif "clock uncertainty" in line:
            uncertainty = float(line.split()[0])
        elif "library setup time" in line or "library hold time" in line:
            setup_time = float(line.split()[0])
        elif (match := re.search(r"(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((sg13g2_|RM_IHPSG13)", line)):
            if data_part:
                cells += 1
            if match.group(2).endswith("CLK"):
                edge_times.append((arrival is None, float(match.group(1))))
                data_part = arrival is None
    if slack is None:
        return None
    launch = next((time for early, time in edge_times if early), None)
    capture = next((time for early, time in edge_times if not early), None)
    return dict(start=start, end=end, group=group, slack=slack, cells=cells,
                launch=launch, capture=capture, arrival=arrival,
                required=required, uncertainty=uncertainty, library=setup_time)


say()
say("Worst paths (from the sign-off run's timing reports)")
for kind, mode, corner in PATHS:
    rpt = read(os.path.join(RUN, "timing", mode, corner, f"{kind}.rpt"))
    if rpt is None:
        continue
    paths = [p for p in (describe(b) for b in path_blocks(rpt)) if p]
    paths = [p for p in paths if p["group"] not in ("asynchronous",)]
    if not paths:
        problems.append(f"no path in {mode}/{corner}/{kind}.rpt")
        continue
    worst = min(paths, key=lambda p: p["slack"])
    say(f"  {kind} {mode} {corner}: slack {worst['slack']:+.3f} ns, group {worst['group']}")
    say(f"    from {worst['start']}")
    say(f"    to   {worst['end']}")
    say(f"    clock at launch {worst['launch']}, data arrival {worst['arrival']}, "
        f"clock at capture {worst['capture']}, uncertainty {worst['uncertainty']}, "
        f"library {worst['library']}, {worst['cells']} cells after the launch clock pin")

# ----------------------------------------------------------------------
# Own checks and reports
# ----------------------------------------------------------------------

sections = [
    ("checks.log", "Own checks", r"^(\S+_check|\S+): (PASS|FAIL)|^  (lane\d|clone|stage)|latency"),
    ("equivalence-final.log", "Equivalence of the final netlist", r"Verdict|EQUIVALENT|NOT EQUIVALENT|exit"),
]
for name, title, pattern in sections:
    log = read(os.path.join(CHECKS, name))
    if log is None:
        continue
    say()
    say(title)
    for line in log.splitlines():
        if re.search(pattern, line):
            say("  " + line.strip()[:240])

say()
if problems:
    say("Not found: " + "; ".join(problems))

os.makedirs(os.path.dirname(OUT) or ".", exist_ok=True)
with open(OUT, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
