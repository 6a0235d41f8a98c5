#!/usr/bin/env python3
# Patched copy of the frozen tree

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["design.json", "rtl", "tb", "model", "tests/cases", "doc/interface.rst"]


def relocate(path, tree):
    return os.path.join(tree, path)


def main():
    parser = argparse.ArgumentParser(description="Copies the frozen sources under build/ and applies the ECO patches.")
    parser.add_argument("--tree", required=True, help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--design", required=True, help="design file to write for the copy")
    parser.add_argument("patches", nargs="*", help="patches for patch -p1, in order")
    args = parser.parse_args()

    # Copy the frozen sources
    if os.path.exists(args.tree):
        shutil.rmtree(args.tree)
    for item in COPIED:
        target = os.path.join(args.tree, item)
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        if os.path.isdir(item):
            shutil.copytree(item, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(item, target)
    print(f"ECO tree: copied {', '.join(COPIED)} to {args.tree}")

    # Apply the patches
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", args.tree,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        for line in result.stdout.splitlines():
            print(f"ECO tree: {os.path.basename(patch)}: {line}")
        if result.returncode != 0:
            print(result.stderr, end="")
            print(f"ECO tree: {patch} does not apply")
            return 1

    # Point the copy's design file at the copy
    # The bench runs from the project's root, so every run is told where the
    # copy's vectors are.
    with open(os.path.join(args.tree, "design.json")) as handle:
        design = json.load(handle)
    design["files"] = [relocate(path, args.tree) for path in design["files"]]
    design["model"] = relocate(design["model"], args.tree)
    bench = design["bench"]
    bench["files"] = [relocate(path, args.tree) for path in bench["files"]]
    bench["data"] = [relocate(path, args.tree) for path in bench["data"]]
    cases = relocate("tests/cases", args.tree) + "/"
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"ECO tree: wrote {args.design} with {len(design['files'])} RTL files and "
          f"{len(bench['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
