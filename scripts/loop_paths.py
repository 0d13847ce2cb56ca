#!/usr/bin/env python3
# ============================================================================
# loop_paths.py  Verdict on the micro-rotation loop path report
# ============================================================================

import argparse
import re
import sys

UNIT_NAME    = "gen_unit[{index}].u_unit"
HEADER_KEYS  = ("commit", "sign-off", "database", "corner", "parasitics")
HEADER_LINE  = re.compile(r"^#\s+(commit|sign-off|database|corner|parasitics)\s+(\S.*)$")
UNIT_LINE    = re.compile(r"^unit\s+(\S+)\s+(\d+)\s+(\d+)\s+([+-]\d+\.\d)\s+(\d+)\s*$")
PATH_LINE    = re.compile(r"^path\s+(\S+)\s+([+-]\d+\.\d)\s+(\S+)\s+(\S+)\s*$")
SLACK_ROUND  = 0.051


def read_report(path):
    header = {}
    units = {}
    paths = {}
    errors = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            match = HEADER_LINE.match(line)
            if match:
                header[match.group(1)] = match.group(2).strip()
                continue
            if not line.strip() or line.startswith("#"):
                continue
            match = UNIT_LINE.match(line)
            if match:
                name = match.group(1)
                if name in units:
                    errors.append(f"line {number}: unit {name} summarized twice")
                units[name] = {"registers": int(match.group(2)), "endpoints": int(match.group(3)),
                               "worst": float(match.group(4)), "failing": int(match.group(5))}
                continue
            match = PATH_LINE.match(line)
            if match:
                paths.setdefault(match.group(1), []).append(
                    (float(match.group(2)), match.group(3), match.group(4), number))
                continue
            errors.append(f"line {number}: cannot parse '{line}'")
    return header, units, paths, errors


def check(args):
    header, units, paths, errors = read_report(args.report)

    for key in HEADER_KEYS:
        if key not in header:
            errors.append(f"header has no {key} line")
    if not header.get("corner", "").startswith("SS"):
        errors.append(f"corner is '{header.get('corner')}', not SS")

    expected = [UNIT_NAME.format(index=index) for index in range(args.units)]
    for name in expected:
        if name not in units:
            errors.append(f"unit {name} has no summary line")
        if name not in paths:
            errors.append(f"unit {name} has no path lines")
    for name in sorted(set(units) | set(paths)):
        if name not in expected:
            errors.append(f"unit {name} is not one of the {args.units} units")

    for name in expected:
        if name not in units or name not in paths:
            continue
        summary = units[name]
        slacks = [slack for slack, _, _, _ in paths[name]]
        endpoints = [endpoint for _, _, endpoint, _ in paths[name]]
        if len(set(endpoints)) != len(endpoints):
            errors.append(f"{name}: an endpoint is listed twice")
        if not summary["registers"] == summary["endpoints"] == len(slacks):
            errors.append(f"{name}: {summary['registers']} registers, {summary['endpoints']} endpoints "
                          f"in the summary and {len(slacks)} path lines")
        if abs(summary["worst"] - min(slacks)) > SLACK_ROUND:
            errors.append(f"{name}: summary worst {summary['worst']:+.1f} ps, paths worst {min(slacks):+.1f} ps")
        failing = [item for item in paths[name] if item[0] < 0.0]
        if summary["failing"] != len(failing):
            errors.append(f"{name}: summary has {summary['failing']} failing, the paths {len(failing)}")
        for slack, start, end, number in failing:
            errors.append(f"line {number}: {name} fails by {slack:+.1f} ps, {start} to {end}")

    total = sum(len(items) for items in paths.values())
    worst = min((slack for items in paths.values() for slack, _, _, _ in items), default=None)
    print(f"report     {args.report}")
    for key in HEADER_KEYS:
        print(f"{key:<10} {header.get(key, 'missing')}")
    for name in expected:
        if name in units:
            summary = units[name]
            print(f"{name:<22} {summary['endpoints']:>5} endpoints  worst {summary['worst']:+7.1f} ps  "
                  f"{summary['failing']:>4} failing")
    for error in errors:
        print(f"error: {error}")
    if worst is not None:
        print(f"{total} loop paths in {len(paths)} units, worst {worst:+.1f} ps")
    verdict = "FAIL" if errors else "PASS"
    print(f"LOOP PATHS {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--units", type=int, required=True, help="number of Givens units")
    args = parser.parse_args()
    if args.units < 1:
        raise ValueError("--units must be at least 1")
    return check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("LOOP PATHS FAIL")
        sys.exit(1)
