#!/usr/bin/env python3
# ======================================================================
# arrival_change.py  Clock arrival change against an earlier layout
# ======================================================================

import argparse
import os
import re
import sys

CHECK = "arrival_check"


def fail(message):
    print(f"{CHECK}: {message}")
    print(f"{CHECK}: FAIL")
    sys.exit(1)


def arrivals(path):
    if not os.path.isfile(path):
        fail(f"no arrivals at {path}")
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            try:
                table[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                fail(f"{path}:{number} is not 'pin<TAB>arrival': {line!r}")
    if not table:
        fail(f"{path} holds no arrival")
    return table


# Clock pins on a net of the DEF, named as in the clock report
def net_sinks(path, net):
    if not path or not os.path.isfile(path):
        fail(f"no DEF at {path or '(not given)'} to read the sinks of {net} from")
    names = {net, net.replace("[", "\\[").replace("]", "\\]")}
    statement = None
    in_nets = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not in_nets:
                in_nets = bool(words) and words[0] == "NETS"
                continue
            if words and words[0] == "END":
                break
            if statement is None and len(words) > 1 and words[0] == "-" and words[1] in names:
                statement = []
            if statement is not None:
                statement.append(line)
                if "+" in words or line.rstrip().endswith(";"):
                    break
    if statement is None:
        fail(f"no net {net} in {path}")
    head = " ".join(statement).split(" + ")[0]
    sinks = set()
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        if inst != "PIN":
            sinks.add(inst.replace("\\", "") + "/" + pin)
    return sinks


def main():
    parser = argparse.ArgumentParser(description="largest clock arrival change at the start's clock pins")
    parser.add_argument("--reference", default=os.environ.get("CLOCK_REFERENCE", ""))
    parser.add_argument("--layout", default=os.environ.get("CHECK_DIR", "build/checks"))
    parser.add_argument("--corner", default=os.environ.get("ARRIVAL_CORNER", "slow"))
    parser.add_argument("--limit-ps", type=float, default=float(os.environ.get("ARRIVAL_LIMIT_PS", "10")))
    parser.add_argument("--exclude-net", default=os.environ.get("ARRIVAL_EXCLUDE_NET", ""))
    parser.add_argument("--def", dest="def_file", default=os.environ.get("DEF", ""))
    options = parser.parse_args()

    name = f"clock_arrivals_{options.corner}.tsv"
    before = arrivals(os.path.join(options.reference, name))
    after = arrivals(os.path.join(options.layout, name))

    # The sinks of the leaf named are held to no limit.
    excluded = []
    if options.exclude_net:
        sinks = net_sinks(options.def_file, options.exclude_net)
        excluded = sorted(pin for pin in sinks if pin in after)
        if not excluded:
            fail(f"{options.exclude_net} reaches no clock pin of {os.path.join(options.layout, name)}")
    common = [pin for pin in before if pin in after and pin not in excluded]
    new = [pin for pin in after if pin not in before]
    if not common:
        fail("no clock pin in common with the reference")
    changes = sorted(((after[pin] - before[pin]) * 1000.0, pin) for pin in common)
    mean = sum(change for change, _ in changes) / len(changes)
    largest, pin = max(changes, key=lambda item: abs(item[0]))
    over = sum(1 for change, _ in changes if abs(change) > options.limit_ps)

    print(f"  reference    {os.path.join(options.reference, name)}")
    print(f"  layout       {os.path.join(options.layout, name)}")
    left_out = f", {len(excluded)} on the leaf left out" if options.exclude_net else ""
    print(f"  clock pins   {len(common)} in both, {len(new)} new{left_out}")
    print(f"  change       mean {mean:+.1f} ps, from {changes[0][0]:+.1f} to {changes[-1][0]:+.1f} ps")
    print(f"  largest      {largest:+.1f} ps at {pin}")
    print(f"  over limit   {over} pins over {options.limit_ps:g} ps")
    if options.exclude_net:
        print(f"  left out     the sinks of {options.exclude_net}, held to no limit")
        print(f"    {'clock pin':<48} {'before':>8} {'after':>8} {'change':>10}")
        for sink in excluded:
            if sink in before:
                shown = f"{before[sink]:>8.4f} {after[sink]:>8.4f} {(after[sink] - before[sink]) * 1000.0:>+7.1f} ps"
            else:
                shown = f"{'-':>8} {after[sink]:>8.4f} {'new':>10}"
            print(f"    {sink:<48} {shown}")
        elsewhere = [sink for sink in new if sink not in excluded]
        if elsewhere:
            print(f"  new pins off the leaf: {len(elsewhere)} {' '.join(elsewhere[:3])}")
    print(f"FIGURE clock_arrival_change_{options.corner}_ps {abs(largest):.1f}")
    if abs(largest) > options.limit_ps:
        fail(f"change of {abs(largest):.1f} ps is over the limit of {options.limit_ps:g} ps")
    print(f"{CHECK}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
