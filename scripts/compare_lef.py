#!/usr/bin/env python3
# ============================================================================
# compare_lef.py  Drop-in or pin-side comparison of two abstracts
# ============================================================================

import argparse
import collections
import re
import sys

SCALE = 10000   # coordinates kept in units of 0.1 nm


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        with open(path) as text:
            body = re.sub(r"#[^\n]*", "", text.read())
        self.path = path
        self.words = body.split()
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise LefError(f"{self.path}: ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def statement(self):
        """Words up to the next semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while self.next() != "END" or self.peek() != name:
            pass
        self.next()


def coordinate(word, path):
    try:
        return round(float(word) * SCALE)
    except ValueError:
        raise LefError(f"{path}: '{word}' is not a number")


def read_geometry(tokens):
    """Shapes of a PORT or OBS block, each keyed by layer, up to its END."""
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = [word] + tokens.statement()
        kind = words[0]
        mask = None
        values = words[1:]
        if values[:1] == ["MASK"]:
            mask = values[1]
            values = values[2:]
        if kind == "LAYER":
            layer = words[1]
        elif kind in ("CLASS", "WIDTH"):
            continue
        elif kind == "RECT" and len(values) == 4:
            x1, y1, x2, y2 = (coordinate(value, tokens.path) for value in values)
            shapes.append((layer, "RECT", mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif kind == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
            shapes.append((layer, "POLYGON", mask, tuple(coordinate(value, tokens.path) for value in values)))
        elif kind == "PATH" and len(values) >= 2 and len(values) % 2 == 0:
            shapes.append((layer, "PATH", mask, tuple(coordinate(value, tokens.path) for value in values)))
        elif kind == "VIA" and len(values) == 3:
            shapes.append((values[2], "VIA", mask, tuple(coordinate(value, tokens.path) for value in values[:2])))
        else:
            raise LefError(f"{tokens.path}: unparsed geometry statement '{' '.join(words)}'")
        if layer is None and kind != "VIA":
            raise LefError(f"{tokens.path}: {kind} before any LAYER")


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shape": None, "ports": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise LefError(f"{tokens.path}: pin {name} is not closed by END {name}")
            return pin
        if word == "PORT":
            pin["ports"].append(read_geometry(tokens))
            continue
        words = [word] + tokens.statement()
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin[word.lower()] = " ".join(words[1:])


def read_macro(path, wanted):
    tokens = Tokens(path)
    macros = {}
    while tokens.peek() is not None:
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro_body(tokens, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE",
                      "SPACING"):
            block = tokens.next() if word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") else word
            tokens.skip_block(block)
        elif word == "END":
            tokens.next()
        else:
            tokens.statement()
    if wanted:
        if wanted not in macros:
            names = sorted(macros)
            raise LefError(f"{path}: no MACRO {wanted} among its {len(names)} macros, "
                           f"first {' '.join(names[:3]) or 'none'}")
        return wanted, macros[wanted]
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, name one with --macro")
    return next(iter(macros.items()))


def read_macro_body(tokens, name):
    macro = {"outline": {}, "pins": {}, "obstructions": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise LefError(f"{tokens.path}: macro {name} is not closed by END {name}")
            if "SIZE" not in macro["outline"]:
                raise LefError(f"{tokens.path}: macro {name} has no SIZE")
            return macro
        if word == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                raise LefError(f"{tokens.path}: pin {pin} is given twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            macro["obstructions"] += read_geometry(tokens)
        elif word == "DENSITY":
            while tokens.next() != "END":
                pass
        else:
            words = [word] + tokens.statement()
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{tokens.path}: unparsed SIZE '{' '.join(words)}'")
                macro["outline"]["SIZE"] = f"{words[1]} BY {words[3]}"
                macro["size"] = (coordinate(words[1], tokens.path), coordinate(words[3], tokens.path))
            elif word == "ORIGIN":
                macro["outline"]["ORIGIN"] = tuple(coordinate(value, tokens.path) for value in words[1:3])
            elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                macro["outline"][word] = " ".join(words[1:])


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def microns(values):
    return " ".join(f"{value / SCALE:g}" for value in values)


def shape_text(shape):
    layer, kind, mask, values = shape
    return f"{layer} {kind}{f' MASK {mask}' if mask else ''} {microns(values)}"


def shape_difference(label, reference, candidate):
    ours = collections.Counter(reference)
    theirs = collections.Counter(candidate)
    only_reference = sorted((ours - theirs).elements())
    only_candidate = sorted((theirs - ours).elements())
    if not only_reference and not only_candidate:
        return None
    parts = []
    if only_reference:
        parts.append(f"only in the reference {'; '.join(shape_text(s) for s in only_reference[:3])}"
                     + (f" and {len(only_reference) - 3} more" if len(only_reference) > 3 else ""))
    if only_candidate:
        parts.append(f"only in the candidate {'; '.join(shape_text(s) for s in only_candidate[:3])}"
                     + (f" and {len(only_candidate) - 3} more" if len(only_candidate) > 3 else ""))
    return f"{label}: shapes differ, {', '.join(parts)}"


def compare(reference, candidate):
    differences = []
    counts = collections.Counter()

    # Outline and class
    for key in sorted(set(reference["outline"]) | set(candidate["outline"])):
        ours, theirs = reference["outline"].get(key), candidate["outline"].get(key)
        if key == "SIZE":
            ours, theirs = reference["size"], candidate["size"]
        counts["outline"] += 1
        if ours != theirs:
            show = {"SIZE": lambda size: f"{size[0] / SCALE:g} x {size[1] / SCALE:g} um",
                    "ORIGIN": microns}.get(key, str)
            differences.append(f"macro {key}: {show(ours) if ours else 'none'} in the reference, "
                               f"{show(theirs) if theirs else 'none'} in the candidate")

    # Pin names
    pins, other = reference["pins"], candidate["pins"]
    for name in sorted(set(pins) - set(other)):
        differences.append(f"pin {name}: only in the reference")
    for name in sorted(set(other) - set(pins)):
        differences.append(f"pin {name}: only in the candidate")
    common = sorted(set(pins) & set(other))
    counts["pins"] = len(common)

    # Direction, use, layers and shapes of each pin
    for name in common:
        ours, theirs = pins[name], other[name]
        for key in ("direction", "use", "shape"):
            if ours[key] != theirs[key]:
                differences.append(f"pin {name}: {key} {ours[key]} in the reference, {theirs[key]} in the candidate")
        if len(ours["ports"]) != len(theirs["ports"]):
            differences.append(f"pin {name}: {len(ours['ports'])} ports in the reference, "
                               f"{len(theirs['ports'])} in the candidate")
        our_shapes = [shape for port in ours["ports"] for shape in port]
        their_shapes = [shape for port in theirs["ports"] for shape in port]
        if not our_shapes or not their_shapes:
            differences.append(f"pin {name}: no shape in the {'reference' if not our_shapes else 'candidate'}")
        our_layers = sorted({shape[0] for shape in our_shapes})
        their_layers = sorted({shape[0] for shape in their_shapes})
        if our_layers != their_layers:
            differences.append(f"pin {name}: layers {' '.join(our_layers)} in the reference, "
                               f"{' '.join(their_layers) or 'none'} in the candidate")
        difference = shape_difference(f"pin {name}", our_shapes, their_shapes)
        if difference:
            differences.append(difference)
        counts["pin shapes"] += len(our_shapes)

    # Obstructions, layer by layer
    difference = shape_difference("obstructions", reference["obstructions"], candidate["obstructions"])
    if difference:
        differences.append(difference)
    counts["obstruction shapes"] = len(reference["obstructions"])
    return differences, counts


# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------
SUPPLY_USES = ("POWER", "GROUND")
EDGE_ORDER = ("west", "east", "south", "north")


def outline_box(macro):
    """Lower-left and upper-right corners of the outline in shape coordinates."""
    origin_x, origin_y = macro["outline"].get("ORIGIN", (0, 0))
    width, height = macro["size"]
    return -origin_x, -origin_y, width - origin_x, height - origin_y


def pin_box(pin):
    """Bounding box of every shape of a pin, or the first shape kind without a known extent."""
    boxes = []
    for port in pin["ports"]:
        for layer, kind, mask, values in port:
            if kind not in ("RECT", "POLYGON"):
                return None, kind
            boxes.append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
    if not boxes:
        return None, None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)), None


def touched_edges(box, outline):
    left, bottom, right, top = outline
    touched = {"west": box[0] <= left, "east": box[2] >= right, "south": box[1] <= bottom, "north": box[3] >= top}
    return [edge for edge in EDGE_ORDER if touched[edge]]


def along_edge(box, edge):
    if edge in ("west", "east"):
        return (box[1] + box[3]) / 2
    return (box[0] + box[2]) / 2


def pin_sides(label, macro, differences):
    """Edge of every signal pin and the touched edges of every supply pin."""
    outline = outline_box(macro)
    sides = {}
    for name, pin in sorted(macro["pins"].items()):
        box, kind = pin_box(pin)
        if kind:
            differences.append(f"pin {name}: a {kind} shape in the {label}, whose extent is not read")
            continue
        if box is None:
            differences.append(f"pin {name}: no shape in the {label}")
            continue
        edges = touched_edges(box, outline)
        if pin["use"] in SUPPLY_USES:
            sides[name] = (tuple(edges), box)
        elif len(edges) != 1:
            differences.append(f"pin {name}: touches {' and '.join(edges) if edges else 'no'} "
                               f"edge{'s' if len(edges) > 1 else ''} of the {label} outline "
                               f"({microns(box)})")
        else:
            sides[name] = (edges[0], box)
    return sides


def bus_order(pins, sides, differences):
    """Each bus of the candidate in bit order along its edge, one entry a bus."""
    buses = collections.defaultdict(list)
    for name, (edge, box) in sides.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and pins[name]["use"] not in SUPPLY_USES:
            buses[match.group(1)].append((int(match.group(2)), edge, along_edge(box, edge)))
    orders = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        edges = sorted({edge for _, edge, _ in bits})
        if len(edges) != 1:
            differences.append(f"bus {bus}: bits on the {' and '.join(edges)} edges of the candidate")
            continue
        if len(bits) < 2:
            continue
        steps = [(high[2] - low[2], low[0], high[0], low[2], high[2]) for low, high in zip(bits, bits[1:])]
        if all(step[0] > 0 for step in steps):
            direction = "rising"
        elif all(step[0] < 0 for step in steps):
            direction = "falling"
        else:
            sign = 1 if steps[0][0] > 0 else -1
            step = next(step for step in steps if step[0] * sign <= 0)
            axis = "y" if edges[0] in ("west", "east") else "x"
            differences.append(f"bus {bus}: bits out of order along the {edges[0]} edge of the candidate, "
                               f"bit {step[1]} at {axis} {step[3] / SCALE:g} and bit {step[2]} at "
                               f"{axis} {step[4] / SCALE:g} um")
            continue
        first, last = bits[0], bits[-1]
        orders.append(f"{bus}[{first[0]}:{last[0]}] {edges[0]} {direction} from {first[2] / SCALE:g} "
                      f"to {last[2] / SCALE:g} um")
    return orders


def compare_sides(reference, candidate, check_order):
    differences = []

    # Pin names
    pins, other = reference["pins"], candidate["pins"]
    for name in sorted(set(pins) - set(other)):
        differences.append(f"pin {name}: only in the reference")
    for name in sorted(set(other) - set(pins)):
        differences.append(f"pin {name}: only in the candidate")
    common = sorted(set(pins) & set(other))

    # Direction, use and layers of each pin
    for name in common:
        ours, theirs = pins[name], other[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                differences.append(f"pin {name}: {key} {ours[key]} in the reference, {theirs[key]} in the candidate")
        our_layers = sorted({shape[0] for port in ours["ports"] for shape in port})
        their_layers = sorted({shape[0] for port in theirs["ports"] for shape in port})
        if our_layers != their_layers:
            differences.append(f"pin {name}: layers {' '.join(our_layers) or 'none'} in the reference, "
                               f"{' '.join(their_layers) or 'none'} in the candidate")

    # Side of each pin, each against its own outline
    our_sides = pin_sides("reference", reference, differences)
    their_sides = pin_sides("candidate", candidate, differences)
    counts = collections.Counter()
    for name in common:
        if name not in our_sides or name not in their_sides:
            continue
        ours, theirs = our_sides[name][0], their_sides[name][0]
        if pins[name]["use"] in SUPPLY_USES:
            counts["supply"] += 1
            ours, theirs = " and ".join(ours) or "no edge", " and ".join(theirs) or "no edge"
        else:
            counts[ours] += 1
        if ours != theirs:
            differences.append(f"pin {name}: side {ours} in the reference, {theirs} in the candidate")

    orders = bus_order(other, their_sides, differences) if check_order else []
    return differences, counts, orders


def size_text(macro):
    return f"{macro['size'][0] / SCALE:g} x {macro['size'][1] / SCALE:g} um"


def main():
    parser = argparse.ArgumentParser(description="Compare a candidate abstract of the block with the reference.")
    parser.add_argument("--reference", required=True, help="LEF that the top level was built with")
    parser.add_argument("--candidate", required=True, help="LEF that must drop in for it")
    parser.add_argument("--macro", help="macro to compare, default the only one in each file")
    parser.add_argument("--sides", action="store_true",
                        help="compare names, direction, use, layers and side only, each against its own outline")
    parser.add_argument("--bus-order", action="store_true",
                        help="with --sides, also hold each bus of the candidate in bit order along its edge")
    args = parser.parse_args()
    if args.bus_order and not args.sides:
        parser.error("--bus-order needs --sides")

    try:
        name, reference = read_macro(args.reference, args.macro)
        candidate_name, candidate = read_macro(args.candidate, args.macro or name)
    except (OSError, LefError) as error:
        print(f"LEF FAIL  cannot read an abstract: {error}")
        return 1
    print(f"Reference {args.reference}, candidate {args.candidate}, macro {name}")
    if args.sides:
        return main_sides(name, reference, candidate, args.bus_order)
    differences, counts = compare(reference, candidate)
    for difference in differences:
        print(f"difference: {difference}")
    layers = sorted({shape[0] for pin in reference["pins"].values() for port in pin["ports"] for shape in port})
    summary = (f"{counts['outline']} outline and class fields, {counts['pins']} pins with direction and use, "
               f"{counts['pin shapes']} pin shapes on {len(layers)} layer{'' if len(layers) == 1 else 's'} "
               f"({' '.join(layers)}), "
               f"{counts['obstruction shapes']} obstruction shapes")
    if differences:
        print(f"LEF FAIL  {len(differences)} differences over {summary}")
        return 1
    print(f"LEF PASS  {name}: {summary} compared, all equal")
    return 0


# Outline, places and obstructions are reported, not compared
def main_sides(name, reference, candidate, check_order):
    print(f"Outline {size_text(reference)} in the reference, {size_text(candidate)} in the candidate, not compared")
    differences, counts, orders = compare_sides(reference, candidate, check_order)
    for order in orders:
        print(f"bus order: {order}")
    for difference in differences:
        print(f"difference: {difference}")
    layers = sorted({shape[0] for pin in reference["pins"].values() for port in pin["ports"] for shape in port})
    edges = ", ".join(f"{counts[edge]} {edge}" for edge in EDGE_ORDER)
    summary = (f"{len(reference['pins'])} pins with direction, use, layers ({' '.join(layers)}) and side "
               f"({edges}, {counts['supply']} supply)")
    if check_order:
        summary += f", {len(orders)} buses of the candidate in bit order"
    if differences:
        print(f"LEF FAIL  {len(differences)} differences over {summary}")
        return 1
    print(f"LEF PASS  {name}: {summary} compared, all equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
