#!/usr/bin/env python3
"""Bad input for the ECO's splice read-back (make eco-splice-bad).

Copies the router's DEF of the touched nets and rewrites one point of the
first touched net (by name) that has a point with a repeated x, '( * Y )',
as '( X Y )' with X written out. The geometry stays the same, but the text
is no longer what the DEF writer gives, so the copy into the database reads
back as '( * Y )' and the splice's read-back must report the net.

usage: corrupt_route.py ROUTE_DEF TOUCHED_NETS OUT_DEF
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    route_def, touched_path, out_def = sys.argv[1:]
    with open(touched_path) as handle:
        touched = sorted(line.strip() for line in handle if line.strip())
    if not touched:
        sys.exit("corrupt_route: no touched nets")
    with open(route_def) as handle:
        lines = handle.read().split("\n")

    # the entries of the NETS section, by net name
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        sys.exit("corrupt_route: no NETS section")
    entries = {}
    current = None
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("END NETS"):
            break
        match = re.match(r"^    - (\S+)", line)
        if match:
            current = match.group(1)
        if current is not None:
            entries.setdefault(current, []).append(index)

    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)( -?\d+)? \)")
    for name in touched:
        x = None
        for index in entries.get(name, []):
            line = lines[index]
            if "NEW" in line.split():
                x = None
            for match in point.finditer(line):
                px, py = match.group(1), match.group(2)
                if px == "*" and py != "*" and x is not None:
                    new = "( %s %s%s )" % (x, py, match.group(3) or "")
                    lines[index] = line[:match.start()] + new + line[match.end():]
                    with open(out_def, "w") as handle:
                        handle.write("\n".join(lines))
                    print("corrupt_route: net %s, line %d: %s -> %s"
                          % (name, index + 1, match.group(0), new))
                    return
                if px != "*":
                    x = px
    sys.exit("corrupt_route: no touched net has a point with a repeated x")


if __name__ == "__main__":
    main()
