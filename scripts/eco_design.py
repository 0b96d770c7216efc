#!/usr/bin/env python3
"""Design description of the patched tree, its paths from the project's root.

With --rtl-from-root the RTL stays the release's own, so that the patched bench
can be run against it. The bench reads its cases from tests/cases under the
folder it runs in, so a copy of it in --bench-dir reads the tree's cases.
"""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree")
    parser.add_argument("--rtl-from-root", action="store_true")
    parser.add_argument("--bench-dir", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.tree, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(args.tree, path)

    if not args.rtl_from_root:
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    os.makedirs(args.bench_dir, exist_ok=True)
    files = []
    for path in bench["files"]:
        with open(moved(path)) as handle:
            text = handle.read()
        if '"tests/cases/"' not in text:
            raise SystemExit(f"eco_design: {path} names no tests/cases/ folder")
        text = text.replace('"tests/cases/"', f'"{moved("tests/cases")}/"')
        copy = os.path.join(args.bench_dir, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(f"// Copy of {moved(path)} that reads the patched tree's cases, written by scripts/eco_design.py\n")
            handle.write(text)
        files.append(copy)
    bench["files"] = files
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    print(json.dumps(design, indent=1))


if __name__ == "__main__":
    main()
