#!/usr/bin/env python3
"""Puts the timing groups of each pin of a Liberty file in a fixed order.

write_timing_model gives a pin's arcs in an order that can change between two
sessions on the same database, so each pin's timing groups are sorted by
related pin and timing type, and the file is rewritten in place.
"""
import sys


def depth_change(line):
    return line.count("{") - line.count("}")


def sort_pin(lines):
    """lines: the body of one pin group, without its first and last line."""
    head, groups, tail = [], [], []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.strip().startswith("timing()"):
            depth = depth_change(line)
            group = [line]
            index += 1
            while depth > 0:
                group.append(lines[index])
                depth += depth_change(lines[index])
                index += 1
            groups.append(group)
            continue
        (tail if groups else head).append(line)
        index += 1
    if not groups:
        return lines

    def key(group):
        fields = {}
        for line in group:
            words = line.strip().rstrip(";").split(":")
            if len(words) == 2:
                fields.setdefault(words[0].strip(), words[1].strip())
        return (fields.get("related_pin", ""), fields.get("timing_type", ""),
                fields.get("timing_sense", ""))

    ordered = sorted(groups, key=key)
    return head + [line for group in ordered for line in group] + tail


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: liberty_arc_order.py FILE.lib")
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().split("\n")
    result = []
    index = 0
    pins = 0
    while index < len(lines):
        line = lines[index]
        if line.strip().startswith("pin(") and line.rstrip().endswith("{"):
            depth = depth_change(line)
            body = []
            index += 1
            while True:
                depth += depth_change(lines[index])
                if depth == 0:
                    break
                body.append(lines[index])
                index += 1
            result.append(line)
            result.extend(sort_pin(body))
            result.append(lines[index])
            index += 1
            pins += 1
            continue
        result.append(line)
        index += 1
    if pins == 0:
        sys.exit(f"liberty_arc_order: no pin group in {path}")
    with open(path, "w") as handle:
        handle.write("\n".join(result))


if __name__ == "__main__":
    main()
