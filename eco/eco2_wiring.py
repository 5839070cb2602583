#!/usr/bin/env python3
# ======================================================================
# eco2_wiring.py  Nets whose wiring an ECO changed
# ======================================================================

import argparse
import sys


def nets(path):
    entries = {}
    name = None
    lines = []
    section = False
    for line in open(path):
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        if line.startswith("    - "):
            if name is not None:
                entries[name] = "".join(lines)
            name = line.split()[1]
            lines = []
        lines.append(line)
    if name is not None:
        entries[name] = "".join(lines)
    if not entries:
        raise ValueError(f"{path} has no NETS section")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()

    start = nets(args.start)
    eco = nets(args.eco)
    changed = {line.split()[0] for line in open(args.changed) if line.strip()}
    if not changed:
        raise ValueError(f"{args.changed} lists no net")

    new = sorted(set(eco) - set(start))
    gone = sorted(set(start) - set(eco))
    differ = sorted(name for name in set(start) & set(eco) if start[name] != eco[name])
    unexpected = [name for name in new + gone + differ if name not in changed]
    untouched = sorted(changed - set(new) - set(differ))

    print(f"nets: {len(start)} at the start, {len(eco)} after the ECO")
    print(f"new nets: {len(new)}; nets removed: {len(gone)}; nets with new pins or wiring: {len(differ)}")
    print(f"changed list: {len(changed)} nets, of which {len(untouched)} kept their wiring"
          + (f" ({', '.join(untouched)})" if untouched else ""))
    print(f"nets outside the changed list whose wiring changed: {len(unexpected)}")
    for name in unexpected[:20]:
        print(f"  {name}")
    if gone or unexpected:
        print("eco2_wiring: FAIL")
        return 1
    print("eco2_wiring: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"eco2_wiring: {error}")
        print("eco2_wiring: FAIL")
        sys.exit(1)
