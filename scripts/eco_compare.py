#!/usr/bin/env python3
"""Release 1.1's final DEF against the ECO's: only the ECO's nets may differ."""
import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    sections = {name: {} for name in SECTIONS}
    current = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in SECTIONS and len(words) > 1 and words[-1] == ";":
                current = sections[words[0]]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in SECTIONS:
                current = None
                continue
            if current is None:
                continue
            if line.startswith("    - "):
                name = words[1]
                current[name] = []
            if name is not None:
                current[name].append(line.rstrip("\n"))
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("touched")
    parser.add_argument("--max-nets", type=int, required=True)
    args = parser.parse_args()

    touched = set(open(args.touched).read().split())
    start = read_def(args.start)
    eco = read_def(args.eco)
    failed = False
    for section in SECTIONS:
        if not start[section] or not eco[section]:
            print(f"eco_compare: FAIL, no {section} in one of the DEFs")
            return 1

    # cells, pins and supply wiring stand as they were
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        changed = sorted(name for name in set(start[section]) | set(eco[section])
                         if start[section].get(name) != eco[section].get(name))
        print(f"{section.lower()} changed: {len(changed)} of {len(start[section])}")
        for name in changed[:10]:
            print(f"  {name}")
        if changed:
            failed = True

    # signal nets: connections and wiring
    changed = sorted(name for name in set(start["NETS"]) | set(eco["NETS"])
                     if start["NETS"].get(name) != eco["NETS"].get(name))
    added = sorted(set(eco["NETS"]) - set(start["NETS"]))
    removed = sorted(set(start["NETS"]) - set(eco["NETS"]))
    outside = [name for name in changed if name not in touched]
    clocks = [name for name in changed
              if any("+ USE CLOCK" in line for line in start["NETS"].get(name, []))]
    print(f"nets changed: {len(changed)} of {len(start['NETS'])}, {len(added)} added, "
          f"{len(removed)} removed, bound {args.max_nets}")
    for name in changed:
        print(f"  {name}{'' if name in touched else '  (not an ECO net)'}")
    if outside:
        print(f"eco_compare: {len(outside)} changed nets are not the ECO's")
        failed = True
    if clocks:
        print(f"eco_compare: clock nets changed: {' '.join(clocks)}")
        failed = True
    if removed:
        print("eco_compare: nets removed")
        failed = True
    if len(changed) > args.max_nets:
        print("eco_compare: more nets changed than the bound")
        failed = True
    unchanged = sorted(touched - set(changed))
    if unchanged:
        print(f"eco_compare: ECO nets left as they were: {' '.join(unchanged)}")
        failed = True

    print("eco_compare: FAIL" if failed else "eco_compare: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
