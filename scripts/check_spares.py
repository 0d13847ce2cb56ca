#!/usr/bin/env python3
# ============================================================================
# check_spares.py  Spare cell groups held to the layout settings
# ============================================================================

import argparse
import collections
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (TIE, CheckError, Report, box_of, read_def, read_kit,  # noqa: E402
                             read_open_items, read_settings, spare_usage)

GATE_REACH  = 10.0    # um from a clock gate or the register port to its group
SAMPLE_STEP = 0.5     # um between row points
SHARE_AIM   = 1.0     # % of the placed cells
PHYSICAL    = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL  = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def find_groups(design, prefix):
    """Spare components by group number, and those whose name fits no group."""
    pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_(\w+)$")
    groups = collections.defaultdict(dict)
    strays = []
    for name, component in design["components"].items():
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
        else:
            strays.append(name)
    return groups, strays


def box_distance(x, y, box):
    dx = max(0, box[0] - x, x - box[2])
    dy = max(0, box[1] - y, y - box[3])
    return math.hypot(dx, dy)


def nearest_group(x, y, boxes):
    return min(((box_distance(x, y, box), number) for number, box in boxes.items()), default=(math.inf, None))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_groups(report, design, macros, settings):
    prefix = settings["spare_prefix"]
    mix = settings["spare_mix"].split()
    if len(mix) % 2 or not mix:
        raise CheckError("spare_mix is not a list of suffix and master pairs")
    expected = dict(zip(mix[0::2], mix[1::2]))
    expected["tie"] = settings["spare_tie"]
    components = design["components"]
    groups, strays = find_groups(design, prefix)

    # Count and share
    cells = sum(len(members) for members in groups.values()) + len(strays)
    placed_cells = [name for name, component in components.items()
                    if macros[component["master"]]["class"] == "CORE" and not PHYSICAL.match(component["master"])]
    share = 100.0 * cells / len(placed_cells) if placed_cells else 0.0
    numbers = sorted(groups)
    gapless = numbers == list(range(len(numbers)))
    least = int(settings["spare_gate_count"]) + 1
    report.check("spare groups", gapless and len(numbers) >= least and not strays,
                 f"{len(numbers)} groups numbered {prefix}00 to {prefix}{len(numbers) - 1:02d}"
                 f"{'' if gapless else ' with gaps'}, {cells} cells"
                 + (f", {len(strays)} cells in no group, first {strays[0]}" if strays else ""))
    print(f"      spare share of the placed cells  {cells} of {len(placed_cells)} = {share:.2f} % "
          f"(aim about {SHARE_AIM:.0f} %)")

    # Mix of every group
    wrong = []
    for number in numbers:
        members = groups[number]
        missing = sorted(set(expected) - set(members))
        extra = sorted(set(members) - set(expected))
        masters = sorted(suffix for suffix in set(expected) & set(members)
                         if components[members[suffix]]["master"] != expected[suffix])
        if missing or extra or masters:
            wrong.append(f"{prefix}{number:02d}"
                         + (f" lacks {' '.join(missing)}" if missing else "")
                         + (f" has extra {' '.join(extra)}" if extra else "")
                         + (f" has other masters on {' '.join(masters)}" if masters else ""))
    report.check("spare mix", not wrong,
                 f"{len(numbers) - len(wrong)} of {len(numbers)} groups hold exactly the tie cell and "
                 f"the {len(expected) - 1} cells of the mix"
                 + (f"; {len(wrong)} differ, first {wrong[0]}" if wrong else ""))

    # One row each, abutted and fixed
    row_starts = {row["y"] for row in design["rows"]}
    boxes = {}
    scattered = []
    for number in numbers:
        members = [components[name] for name in groups[number].values()]
        unplaced = [m for m in members if m["place"] is None or m["place"][0] not in ("FIXED", "FIRM")]
        if unplaced:
            scattered.append(f"{prefix}{number:02d} not fixed")
            continue
        spans = sorted(box_of(m, macros) for m in members)
        boxes[number] = (spans[0][0], spans[0][1], spans[-1][2], spans[0][3])
        if len({box[1] for box in spans}) != 1 or spans[0][1] not in row_starts:
            scattered.append(f"{prefix}{number:02d} over several rows")
        elif any(a[2] != b[0] for a, b in zip(spans, spans[1:])):
            scattered.append(f"{prefix}{number:02d} not abutted")
    report.check("spare placement", not scattered,
                 f"{len(numbers) - len(scattered)} of {len(numbers)} groups fixed and abutted in one row"
                 + (f"; first {scattered[0]}" if scattered else ""))

    # Tie-off of every spare
    states = spare_usage(design, macros, prefix)
    counts = collections.Counter(state if state in ("unused", "used") else "fault" for state in states.values())
    faults = sorted(f"{name}: {state}" for name, state in states.items() if state not in ("unused", "used"))
    ties = [name for name in components if name.startswith(prefix) and TIE.match(components[name]["master"])]
    report.check("spare tie-off", not faults,
                 f"{counts['unused']} unused with every input on a tie net and every output open, "
                 f"{counts['used']} used, {len(ties)} tie cells"
                 + (f"; {len(faults)} faults, first {faults[0]}" if faults else ""))
    return boxes


def check_coverage(report, design, settings, boxes):
    dbu = design["dbu"]
    limit = float(settings["spare_max_distance"])
    half_row = round(float(settings["row_height"]) * dbu) / 2
    if not design["rows"]:
        raise CheckError(f"{design['path']} has no rows")
    if not boxes:
        report.check("spare coverage", False, "no placed spare group")
        return

    # Groups are taken nearest in y first, so that most points stop early.
    farthest = (0.0, None, None)
    points = 0
    for row in design["rows"]:
        y = row["y"] + half_row
        x1 = row["x"]
        x2 = row["x"] + row["count"] * row["step"]
        steps = max(1, math.ceil((x2 - x1) / (SAMPLE_STEP * dbu)))
        ordered = sorted((max(0, box[1] - y, y - box[3]), box) for box in boxes.values())
        for index in range(steps + 1):
            x = x1 + (x2 - x1) * index / steps
            best = math.inf
            for dy, box in ordered:
                if dy >= best:
                    break
                best = min(best, box_distance(x, y, box))
            points += 1
            if best > farthest[0]:
                farthest = (best, x, y)
    distance = farthest[0] / dbu
    report.check("spare coverage", distance <= limit,
                 f"farthest of {points} row points ({len(design['rows'])} rows, at most {SAMPLE_STEP} um apart) "
                 f"{distance:.2f} um from a group, at ({farthest[1] / dbu:.2f} {farthest[2] / dbu:.2f}) "
                 f"(limit {limit:.0f} um)")


def centre(component, macros):
    box = box_of(component, macros)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_port(report, design, macros, settings, boxes):
    dbu = design["dbu"]
    flops = [centre(c, macros) for name, c in design["components"].items()
             if fnmatch.fnmatchcase(name, settings["spare_port_pattern"]) and SEQUENTIAL.match(c["master"])]
    if not flops:
        raise CheckError(f"no register port flops match {settings['spare_port_pattern']}")
    x = sum(point[0] for point in flops) / len(flops)
    y = sum(point[1] for point in flops) / len(flops)
    distance, number = nearest_group(x, y, boxes)
    report.check("spare at register port", distance <= GATE_REACH * dbu,
                 f"group {settings['spare_prefix']}{number:02d} {distance / dbu:.2f} um from the centroid of "
                 f"{len(flops)} port registers at ({x / dbu:.2f} {y / dbu:.2f}) (limit {GATE_REACH:.0f} um)"
                 if number is not None else "no group")


def check_gates(report, design, macros, settings, boxes):
    dbu = design["dbu"]
    components = design["components"]
    gates = sorted(name for name in components
                   if re.search(settings["spare_gate_pattern"], name)
                   and not re.search(settings["unit_gate_pattern"], name))
    count = int(settings["spare_gate_count"])
    far = []
    worst = (-1.0, "")
    for gate in gates:
        distance, _ = nearest_group(*centre(components[gate], macros), boxes)
        worst = max(worst, (distance, gate))
        if distance > GATE_REACH * dbu:
            far.append(f"{gate} {distance / dbu:.1f} um")
    report.check("spares at clock gates", len(gates) == count and not far,
                 f"{len(gates) - len(far)} of {len(gates)} gates (expected {count}) have a group within "
                 f"{GATE_REACH:.0f} um of their centre, farthest {worst[0] / dbu:.2f} um at {worst[1]}"
                 + (f"; {len(far)} farther, first {far[0]}" if far else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a placed or routed layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--placed", action="store_true", help="layout of the placement stage")
    parser.add_argument("--grade", required=True, help="speed grade, the prefix of its pending rows")
    args = parser.parse_args()

    try:
        report = Report(args.grade, read_open_items(args.pending, args.grade))
        settings = read_settings(args.settings)
        macros = read_kit(args.flow_home, settings)
        design = read_def(args.def_file)
        print(f"Spare cells of {args.def_file}" + (", placement stage" if args.placed else ""))
        print(f"Grade {args.grade}, pending rows {' '.join(sorted(report.open_items)) or 'none'}")
        boxes = check_groups(report, design, macros, settings)
        check_coverage(report, design, settings, boxes)
        check_port(report, design, macros, settings, boxes)
        check_gates(report, design, macros, settings, boxes)
    except (OSError, KeyError, ValueError, IndexError, TypeError, CheckError) as error:
        print(f"FAIL  cannot read the layout or the settings: {type(error).__name__}: {error}")
        return 1
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
