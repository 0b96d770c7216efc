#!/usr/bin/env python3
"""Design description of the patched tree, its paths from the project's root.

With --rtl-from-root the RTL stays the release's own, so that the patched bench
can be run against it.
"""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree")
    parser.add_argument("--rtl-from-root", action="store_true")
    args = parser.parse_args()

    with open(os.path.join(args.tree, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(args.tree, path)

    if not args.rtl_from_root:
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    print(json.dumps(design, indent=1))


if __name__ == "__main__":
    main()
