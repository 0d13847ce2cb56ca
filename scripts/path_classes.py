#!/usr/bin/env python3
# ============================================================================
# path_classes.py  Verdict on the path class report
# ============================================================================

import argparse
import re
import sys

CLASSES = {
    "loop":          "Micro-rotation loop",
    "sequencer":     "Sequencer lane control",
    "channel":       "Channel input handshake",
    "sram_input":    "SRAM inputs",
    "sram_output":   "SRAM outputs",
    "result_output": "Result bus and output reader",
    "detector":      "Detector output",
    "register_port": "Register port and ctl_clk side",
    "clock_gate":    "Clock gate enables",
    "other":         "Everything else",
}
HEADER_KEYS  = ("commit", "run", "database", "sdc", "clocks", "corner", "parasitics")
HEADER_LINE  = re.compile(r"^#\s+(commit|run|database|sdc|clocks|corner|parasitics|endpoints)\s+(\S.*)$")
SLACK        = r"([+-]\d+\.\d|-)"
ROW_FIGURES  = rf"\s+(\d+)\s+{SLACK}\s+(\d+)\s+(-?\d+\.\d)\s+(\d+)\s+{SLACK}\s+(\d+)\s*$"
CLASS_LINE   = re.compile(r"^class\s+(\S.*?)" + ROW_FIGURES)
TOTAL_LINE   = re.compile(r"^total\s+(\S.*?)" + ROW_FIGURES)
LOOP_LINE    = re.compile(r"^loop\s+(\S+)\s+(\d+)\s+([+-]\d+\.\d)\s+(\d+)\s*$")
WORST_LINE   = re.compile(r"^# (\S.*): worst setup path, slack ([+-]\d+\.\d) ps$")
SLACK_ROUND  = 0.051


def figures(match):
    values = match.groups()[1:]
    return {
        "setup_count": int(values[0]), "setup_worst": None if values[1] == "-" else float(values[1]),
        "setup_failing": int(values[2]), "setup_tns": float(values[3]),
        "hold_count": int(values[4]), "hold_worst": None if values[5] == "-" else float(values[5]),
        "hold_failing": int(values[6]),
    }


def read_report(path):
    header = {}
    rows = {}
    order = []
    total = None
    loops = {}
    worst_sections = {}
    errors = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            match = HEADER_LINE.match(line)
            if match:
                header.setdefault(match.group(1), []).append(match.group(2).strip())
                continue
            match = WORST_LINE.match(line)
            if match:
                worst_sections[match.group(1)] = float(match.group(2))
                continue
            for prefix in ("class ", "total ", "loop "):
                if line.startswith(prefix):
                    break
            else:
                continue
            match = CLASS_LINE.match(line)
            if match:
                title = match.group(1)
                if title in rows:
                    errors.append(f"line {number}: class '{title}' listed twice")
                rows[title] = figures(match)
                order.append(title)
                continue
            match = TOTAL_LINE.match(line)
            if match:
                if total is not None:
                    errors.append(f"line {number}: a second total row")
                total = figures(match)
                continue
            match = LOOP_LINE.match(line)
            if match:
                loops[match.group(1)] = (int(match.group(2)), float(match.group(3)), int(match.group(4)))
                continue
            errors.append(f"line {number}: cannot parse '{line}'")
    return header, rows, order, total, loops, worst_sections, errors


def read_endpoints(path, errors):
    found = {"setup": {}, "hold": {}}
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split("\t") != ["check", "class", "slack_ps", "startpoint", "endpoint"]:
        errors.append(f"{path}: header is not check, class, slack_ps, startpoint, endpoint")
        return found
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            errors.append(f"{path} line {number}: {len(fields)} fields")
            continue
        check, name, slack, _, endpoint = fields
        if check not in found:
            errors.append(f"{path} line {number}: check '{check}'")
            continue
        if name not in CLASSES:
            errors.append(f"{path} line {number}: {check} endpoint {endpoint} lands in no class")
            continue
        if endpoint in found[check]:
            errors.append(f"{path} line {number}: {check} endpoint {endpoint} listed twice")
            continue
        try:
            found[check][endpoint] = (name, float(slack))
        except ValueError:
            errors.append(f"{path} line {number}: slack '{slack}'")
    return found


def near(first, second):
    return first is not None and second is not None and abs(first - second) <= SLACK_ROUND


def check(args):
    header, rows, order, total, loops, worst_sections, errors = read_report(args.report)
    endpoints = read_endpoints(args.endpoints, errors)

    for key in HEADER_KEYS:
        if key not in header:
            errors.append(f"header has no {key} line")
    if not header.get("corner", [""])[0].startswith("SS"):
        errors.append(f"corner is '{header.get('corner')}', not SS")
    if [title for title in order] != list(CLASSES.values()):
        errors.append(f"class rows {order}, expected {list(CLASSES.values())}")
    if total is None:
        errors.append("no total row")
    if len(loops) != args.units:
        errors.append(f"{len(loops)} units in the loop figures, {args.units} expected")

    for key, title in CLASSES.items():
        if title not in rows:
            continue
        row = rows[title]
        for side in ("setup", "hold"):
            slacks = [slack for name, slack in endpoints[side].values() if name == key]
            failing = sum(1 for slack in slacks if slack < 0)
            if row[f"{side}_count"] != len(slacks):
                errors.append(f"{title}: {row[f'{side}_count']} {side} endpoints in the report, "
                              f"{len(slacks)} in the endpoint table")
            if row[f"{side}_failing"] != failing:
                errors.append(f"{title}: {row[f'{side}_failing']} failing {side} endpoints in the report, "
                              f"{failing} in the endpoint table")
            if slacks and not near(row[f"{side}_worst"], min(slacks)):
                errors.append(f"{title}: worst {side} {row[f'{side}_worst']} ps in the report, "
                              f"{min(slacks):+.1f} ps in the endpoint table")
        if row["setup_count"] and not near(worst_sections.get(title), row["setup_worst"]):
            errors.append(f"{title}: no worst path section with slack {row['setup_worst']} ps")

    if total is not None:
        for side in ("setup", "hold"):
            count = sum(row[f"{side}_count"] for row in rows.values())
            failing = sum(row[f"{side}_failing"] for row in rows.values())
            if total[f"{side}_count"] != count or count != len(endpoints[side]):
                errors.append(f"{side}: total row {total[f'{side}_count']} endpoints, classes {count}, "
                              f"endpoint table {len(endpoints[side])}")
            if total[f"{side}_failing"] != failing:
                errors.append(f"{side}: total row {total[f'{side}_failing']} failing, classes {failing}")
        if not endpoints["setup"]:
            errors.append("no timed setup endpoint")

    if errors:
        print("\n".join(errors))
        print(f"PATH CLASS REPORT FAIL: {len(errors)} errors in {args.report}")
        return 1
    print(f"{'Class':32} {'Setup end':>9} {'Worst (ps)':>10} {'Failing':>8} {'Hold end':>9} {'Worst (ps)':>10} "
          f"{'Failing':>8}")
    for title in order:
        row = rows[title]
        setup_worst = "-" if row["setup_worst"] is None else f"{row['setup_worst']:+.1f}"
        hold_worst = "-" if row["hold_worst"] is None else f"{row['hold_worst']:+.1f}"
        print(f"{title:32} {row['setup_count']:9d} {setup_worst:>10} {row['setup_failing']:8d} "
              f"{row['hold_count']:9d} {hold_worst:>10} {row['hold_failing']:8d}")
    print(f"PATH CLASS REPORT COMPLETE: {total['setup_count']} setup and {total['hold_count']} hold endpoints in "
          f"{len(rows)} classes, {total['setup_failing']} and {total['hold_failing']} failing, "
          f"{header['sdc'][0]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the path class report against its endpoint table.")
    parser.add_argument("report")
    parser.add_argument("--endpoints", required=True, help="endpoint table of the same run")
    parser.add_argument("--units", type=int, required=True, help="number of Givens units")
    sys.exit(check(parser.parse_args()))


if __name__ == "__main__":
    main()
