#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design description of the patched source copy
# ============================================================================

import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/")


def moved(path, root):
    if not path.startswith(COPIED):
        return path
    target = os.path.join(root, path)
    if not os.path.isfile(target):
        sys.exit(f"eco_design: {path} has no copy at {target}")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the frozen sources")
    parser.add_argument("--root", required=True, help="copy of rtl/ and tb/, relative to the project root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    # Sources and bench files move into the copy. Bench data, the
    # specification, the model and the flow settings stay where they are.
    count = 0
    for entry in (design, design["bench"]):
        for key in ("files", "inc"):
            count += sum(path.startswith(COPIED) for path in entry[key])
            entry[key] = [moved(path, args.root) for path in entry[key]]
    if count == 0:
        sys.exit(f"eco_design: no path of {args.design} starts with {' or '.join(COPIED)}")

    with open(args.output + ".new", "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    os.replace(args.output + ".new", args.output)
    print(f"eco_design: {count} paths moved into {args.root}, written to {args.output}")


if __name__ == "__main__":
    main()
