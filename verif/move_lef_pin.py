#!/usr/bin/env python3
# ============================================================================
# move_lef_pin.py  Copy of an abstract with one pin moved
# ============================================================================

import argparse
import sys

EDGES = ("west", "east", "south", "north")


def read_rects(path, pin):
    """Die size and the rectangles of one pin, as line number and corners."""
    size = None
    inside = False
    rects = []
    with open(path) as text:
        lines = text.readlines()
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"] and size is None and len(words) == 5 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["RECT"] and words[-1] == ";" and len(words) == 6:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            rects.append((number, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return lines, size, rects


def edge_of(box, size):
    touched = [edge for edge, touches in zip(EDGES, (box[0] <= 0, box[2] >= size[0], box[1] <= 0, box[3] >= size[1]))
               if touches]
    return touched[0] if len(touched) == 1 else None


def to_edge_frame(x, y, edge, size):
    """Depth into the die and position along the edge."""
    width, height = size
    return {"west": (x, y), "east": (width - x, y), "south": (y, x), "north": (height - y, x)}[edge]


def from_edge_frame(depth, along, edge, size):
    width, height = size
    return {"west": (depth, along), "east": (width - depth, along),
            "south": (along, depth), "north": (along, height - depth)}[edge]


def edge_length(edge, size):
    return size[1] if edge in ("west", "east") else size[0]


def moved_to_edge(rects, size, target):
    box = (min(r[0] for _, r in rects), min(r[1] for _, r in rects),
           max(r[2] for _, r in rects), max(r[3] for _, r in rects))
    source = edge_of(box, size)
    if source is None:
        raise ValueError(f"the pin does not touch exactly one edge of the {size[0]:g} x {size[1]:g} um outline")
    if source == target:
        raise ValueError(f"the pin is on the {target} edge already")

    # The pin keeps its depth and shape and takes the same share of the
    # target edge's length as it had of its own.
    _, centre = to_edge_frame((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, source, size)
    shift = centre * edge_length(target, size) / edge_length(source, size) - centre
    moved = []
    for number, (x1, y1, x2, y2) in rects:
        corners = []
        for x, y in ((x1, y1), (x2, y2)):
            depth, along = to_edge_frame(x, y, source, size)
            corners.append(from_edge_frame(depth, along + shift, target, size))
        (a, b), (c, d) = corners
        moved.append((number, (min(a, c), min(b, d), max(a, c), max(b, d))))
    return source, moved


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF with every shape of one pin moved.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", required=True)
    move = parser.add_mutually_exclusive_group(required=True)
    move.add_argument("--dy", type=float, help="shift in um")
    move.add_argument("--to-edge", choices=EDGES, help="edge of the outline to move the pin to")
    args = parser.parse_args()

    lines, size, rects = read_rects(args.input, args.pin)

    # A copy with nothing moved would let the comparison pass on a good file.
    if not rects:
        print(f"no RECT of pin {args.pin} in {args.input}")
        return 1

    if args.to_edge:
        if size is None:
            print(f"no SIZE in {args.input}")
            return 1
        try:
            source, moved = moved_to_edge(rects, size, args.to_edge)
        except ValueError as error:
            print(f"pin {args.pin}: {error}")
            return 1
        change = f"from the {source} to the {args.to_edge} edge"
    else:
        moved = [(number, (x1, y1 + args.dy, x2, y2 + args.dy)) for number, (x1, y1, x2, y2) in rects]
        change = f"by {args.dy:+g} um"

    for number, box in moved:
        line = lines[number]
        indent = line[:len(line) - len(line.lstrip())]
        lines[number] = f"{indent}RECT  {' '.join(f'{value:.3f}'.rstrip('0').rstrip('.') for value in box)} ;\n"
    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"pin {args.pin}: {len(moved)} shapes moved {change} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
