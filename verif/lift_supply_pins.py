#!/usr/bin/env python3
# ============================================================================
# lift_supply_pins.py  Copy of an abstract with supply pins on another layer
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--layer", required=True, help="layer that the supply pins' shapes move to")
    parser.add_argument("--obstruct", help="layer to cover with one obstruction over the outline")
    args = parser.parse_args()

    with open(args.input) as text:
        lines = text.readlines()
    size = None
    supply = False
    moved = 0
    output = []
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"] and size is None and len(words) == 5:
            size = (words[1], words[3])
        if words[:1] in (["PIN"], ["END"], ["OBS"]):
            supply = False
        elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supply = True
        elif supply and words[:1] == ["LAYER"]:
            line = line.replace(f"LAYER {words[1]}", f"LAYER {args.layer}")
            moved += 1
        if words[:1] == ["OBS"] and args.obstruct:
            if size is None:
                print("no SIZE ahead of OBS", file=sys.stderr)
                return 1
            indent = line[:len(line) - len(line.lstrip())]
            output.append(line)
            output.append(f"{indent}  LAYER {args.obstruct} ;\n")
            output.append(f"{indent}    RECT 0 0 {size[0]} {size[1]} ;\n")
            continue
        output.append(line)
    if not moved:
        print("no supply pin layer found", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"wrote {args.output}: {moved} supply pin layers moved to {args.layer}"
          f"{f', an obstruction on {args.obstruct}' if args.obstruct else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
