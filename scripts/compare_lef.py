#!/usr/bin/env python3
# ============================================================================
# compare_lef.py  Drop-in comparison of two abstracts of one block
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


def main():
    parser = argparse.ArgumentParser(description="Compare a candidate abstract of the block with the reference.")
    parser.add_argument("--reference", required=True, help="LEF that the top level was built with")
    parser.add_argument("--candidate", required=True, help="LEF that must drop in for it")
    parser.add_argument("--macro", help="macro to compare, default the only one in each file")
    args = parser.parse_args()

    try:
        name, reference = read_macro(args.reference, args.macro)
        candidate_name, candidate = read_macro(args.candidate, args.macro or name)
    except (OSError, LefError) as error:
        print(f"LEF FAIL  cannot read an abstract: {error}")
        return 1
    print(f"Reference {args.reference}, candidate {args.candidate}, macro {name}")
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


if __name__ == "__main__":
    sys.exit(main())
