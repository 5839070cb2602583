#!/usr/bin/env python3
# ======================================================================
# arrival_change.py  Clock arrival change against an earlier layout
# ======================================================================

import argparse
import os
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


def main():
    parser = argparse.ArgumentParser(description="largest clock arrival change at the start's clock pins")
    parser.add_argument("--reference", default=os.environ.get("CLOCK_REFERENCE", ""))
    parser.add_argument("--layout", default=os.environ.get("CHECK_DIR", "build/checks"))
    parser.add_argument("--corner", default=os.environ.get("ARRIVAL_CORNER", "slow"))
    parser.add_argument("--limit-ps", type=float, default=float(os.environ.get("ARRIVAL_LIMIT_PS", "10")))
    options = parser.parse_args()

    name = f"clock_arrivals_{options.corner}.tsv"
    before = arrivals(os.path.join(options.reference, name))
    after = arrivals(os.path.join(options.layout, name))
    common = [pin for pin in before if pin in after]
    if not common:
        fail("no clock pin in common with the reference")
    changes = sorted(((after[pin] - before[pin]) * 1000.0, pin) for pin in common)
    mean = sum(change for change, _ in changes) / len(changes)
    largest, pin = max(changes, key=lambda item: abs(item[0]))
    over = sum(1 for change, _ in changes if abs(change) > options.limit_ps)

    print(f"  reference    {os.path.join(options.reference, name)}")
    print(f"  layout       {os.path.join(options.layout, name)}")
    print(f"  clock pins   {len(common)} in both, {len(after) - len(common)} new")
    print(f"  change       mean {mean:+.1f} ps, from {changes[0][0]:+.1f} to {changes[-1][0]:+.1f} ps")
    print(f"  largest      {largest:+.1f} ps at {pin}")
    print(f"  over limit   {over} pins over {options.limit_ps:g} ps")
    print(f"FIGURE clock_arrival_change_{options.corner}_ps {abs(largest):.1f}")
    if abs(largest) > options.limit_ps:
        fail(f"change of {abs(largest):.1f} ps is over the limit of {options.limit_ps:g} ps")
    print(f"{CHECK}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
