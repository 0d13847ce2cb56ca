#!/usr/bin/env python3
# ============================================================================
# supply_tie.py  Supply pins held to the chip's strap tie
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402

DESIGN = "katabatic_qrd"
TOLERANCE = 0.0005


class TieError(Exception):
    pass


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_abstract(path):
    with open(path) as text:
        body = text.read()
    macro = re.search(rf"\nMACRO {DESIGN}\n(.*?)\nEND {DESIGN}", body, re.S)
    if not macro:
        raise TieError(f"no MACRO {DESIGN} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    if not size:
        raise TieError(f"no SIZE in MACRO {DESIGN} of {path}")
    pins = {}
    for name, pin_body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": layer_rects(pin_body, f"pin {name}")}
    obstructions = []
    for obstruction_body in re.findall(r"\n  OBS\n(.*?)\n  END\b", body, re.S):
        obstructions += layer_rects(obstruction_body, "OBS")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def layer_rects(body, owner):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) != 5:
                raise TieError(f"{owner}: unparsed line '{line.strip()}'")
            shapes.append((layer,) + tuple(float(value) for value in words[1:5]))
        elif words[:1] == ["POLYGON"]:
            shapes.append((layer, None, None, None, None))
    return shapes


# ----------------------------------------------------------------------------
# Tie check
# ----------------------------------------------------------------------------
def check_tie(lef, settings):
    values = read_settings(settings)
    try:
        tie_layer = values["supply_pin_layer"]
        free_layers = values["chip_strap_layers"].split()
        strap_pitch = float(dict(zip(*[iter(values["m7_strap"].split())] * 2))["pitch"])
        core_margin = float(values["core_margin_y"])
    except (KeyError, ValueError) as error:
        raise TieError(f"setting missing or unreadable in {settings}: {error}")
    (width, height), pins, obstructions = read_abstract(lef)
    print(f"Abstract {lef}: {width} x {height} um, tie layer {tie_layer}, "
          f"layers kept free {' '.join(free_layers)}, strap pitch {strap_pitch} um")

    faults = []
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if sorted(supplies) != ["VDD", "VSS"]:
        faults.append(f"supply pins {sorted(supplies)}, expected VDD and VSS")

    # Each supply pin is a set of straps on the tie layer that run over the
    # rows from south to north, so that a strap of the chip's crosses each
    # one at any height.
    bottom = core_margin + TOLERANCE
    top = height - core_margin - TOLERANCE
    for name in sorted(supplies):
        shapes = supplies[name]["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        if layers != [tie_layer]:
            faults.append(f"supply pin {name} on {layers}, expected {tie_layer} alone")
        straps = [shape for shape in shapes if shape[0] == tie_layer and shape[1] is not None
                  and shape[2] <= bottom and shape[4] >= top]
        short = [shape for shape in shapes if shape[0] == tie_layer and shape not in straps]
        if short:
            faults.append(f"supply pin {name}: {len(short)} shapes on {tie_layer} do not run from "
                          f"{core_margin} to {height - core_margin} um, first {short[0][1:]}")
        centres = sorted((shape[1] + shape[3]) / 2 for shape in straps)
        if not centres:
            faults.append(f"supply pin {name}: no strap over the rows on {tie_layer}")
            continue
        gaps = [centres[0], width - centres[-1]] + [b - a for a, b in zip(centres, centres[1:])]
        widest = max(gaps)
        print(f"  {name}: {len(straps)} straps on {tie_layer}, x {centres[0]:.3f} to {centres[-1]:.3f} um, "
              f"widest gap {widest:.3f} um")
        if widest > strap_pitch + TOLERANCE:
            faults.append(f"supply pin {name}: a gap of {widest:.3f} um between straps or to an edge, "
                          f"over the pitch of {strap_pitch} um")

    # The chip's straps and their vias need the layers above free.
    for owner, shapes in [("OBS", obstructions)] + [(f"pin {name}", pin["shapes"]) for name, pin in pins.items()]:
        taken = sorted({shape[0] for shape in shapes if shape[0] in free_layers})
        if taken:
            faults.append(f"{owner} has shapes on {' '.join(taken)}, which the chip's straps need free")
    return faults


# ----------------------------------------------------------------------------
# Feed points of the static drop
# ----------------------------------------------------------------------------
def read_supply_straps(def_file, layer):
    with open(def_file) as text:
        body = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))
    section = body[body.index("\nPINS "):body.index("\nEND PINS")]
    straps = {}
    for entry in section.split("\n    - ")[1:]:
        if not re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        ports = entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]
        for port in ports:
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) N\b", port)
            if not place:
                raise TieError(f"DEF supply pin of {net}: unparsed placement")
            x, y = int(place.group(1)), int(place.group(2))
            for shape_layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if shape_layer == layer:
                    straps.setdefault(net, []).append(
                        ((x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units))
    return straps


def feed_points(straps, pitch, strap_width, nets):
    points = {}
    for index, net in enumerate(nets):
        offset = pitch * (0.25 + 0.5 * index)
        rows = []
        for x1, y1, x2, y2 in sorted(straps.get(net, [])):
            y = offset
            while y + strap_width / 2 <= y2:
                if y - strap_width / 2 >= y1:
                    rows.append((round((x1 + x2) / 2, 3), round(y, 3)))
                y += pitch
        if not rows:
            raise TieError(f"no strap of {net} in the DEF")
        points[net] = rows
    return points


def write_sources(points, layer, output, name, command, pitch, strap_width):
    lines = [
        "# " + "=" * 76,
        f"# {name}  Feed points of the static drop",
        "# " + "=" * 76,
        f"# Generated by scripts/supply_tie.py ({command}); not edited by hand.",
        f"# One feed point where each of the chip's M8 straps crosses a supply pin of",
        f"# its own net on {layer}. The straps are {strap_width:g} um wide, each net's every",
        f"# {pitch:g} um, with VDD and VSS {pitch / 2:g} um apart.",
        "",
        "[power]",
    ]
    for net, rows in points.items():
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for x, y in rows]
        lines.append("]")
    with open(output + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(output + ".new", output)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="an abstract's supply pins against the chip's tie")
    check.add_argument("--lef", required=True)
    check.add_argument("--settings", required=True)
    sources = commands.add_parser("sources", help="feed points where the chip's M8 straps cross the pins")
    sources.add_argument("--def", dest="def_file", required=True)
    sources.add_argument("--settings", required=True)
    sources.add_argument("--pitch", type=float, required=True, help="pitch of the chip's M8 straps of one net, um")
    sources.add_argument("--strap-width", type=float, required=True, help="width of the chip's M8 straps, um")
    sources.add_argument("--output", required=True)
    sources.add_argument("--compare", action="store_true", help="compare with the file instead of writing it")
    args = parser.parse_args()

    if args.command == "check":
        faults = check_tie(args.lef, args.settings)
        for fault in faults:
            print(f"fault: {fault}")
        print(f"SUPPLY TIE {'FAIL' if faults else 'PASS'}")
        return 1 if faults else 0

    layer = read_settings(args.settings)["supply_pin_layer"]
    points = feed_points(read_supply_straps(args.def_file, layer), args.pitch, args.strap_width, ["VDD", "VSS"])
    command = f"sources --pitch {args.pitch:g} --strap-width {args.strap_width:g}"
    target = args.output + ".fresh" if args.compare else args.output
    write_sources(points, layer, target, os.path.basename(args.output), command, args.pitch, args.strap_width)
    if args.compare:
        with open(target) as fresh, open(args.output) as committed:
            same = fresh.read() == committed.read()
        os.remove(target)
        print(f"SUPPLY SOURCES {'PASS' if same else 'FAIL'}  {args.output} "
              f"{'equals' if same else 'differs from'} the points of {args.def_file}")
        return 0 if same else 1
    print(f"wrote {args.output}: " + ", ".join(f"{len(rows)} points of {net}" for net, rows in points.items()))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TieError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("SUPPLY TIE FAIL")
        sys.exit(1)
