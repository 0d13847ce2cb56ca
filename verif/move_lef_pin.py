#!/usr/bin/env python3
# ============================================================================
# move_lef_pin.py  Copy of an abstract with one pin moved
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF with every shape of one pin moved in y.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dy", type=float, required=True, help="shift in um")
    args = parser.parse_args()

    inside = False
    moved = 0
    lines = []
    with open(args.input) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["PIN", args.pin]:
                inside = True
            elif words[:2] == ["END", args.pin]:
                inside = False
            elif inside and words[:1] == ["RECT"] and words[-1] == ";" and len(words) == 6:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                indent = line[:len(line) - len(line.lstrip())]
                line = f"{indent}RECT  {x1:g} {y1 + args.dy:.4f} {x2:g} {y2 + args.dy:.4f} ;\n"
                moved += 1
            lines.append(line)

    # A copy with nothing moved would let the comparison pass on a good file.
    if not moved:
        print(f"no RECT of pin {args.pin} in {args.input}")
        return 1
    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"pin {args.pin}: {moved} shapes moved by {args.dy:+g} um in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
