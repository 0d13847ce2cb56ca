#!/usr/bin/env python3
# ============================================================================
# power_ratio.py  Idle-to-full standard-cell power ratio and its windows
# ============================================================================

import argparse
import re
import sys

LIMIT_PCT       = 15.0
MIN_ANNOTATED   = 0.95
CELL_GROUPS     = ("Sequential", "Combinational", "Clock")
ALL_GROUPS      = CELL_GROUPS + ("Macro", "Pad")
FIGURE          = re.compile(r"^FIGURE (\w+) (\S+)\s*$")
WINDOW_END      = re.compile(r"^ACTIVITY WINDOW END (\S+)\s*$")
GROUP_LINE      = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$")
HEADER_LINE     = re.compile(r"^(design|parasitics|activity|corner|instances)\s+(.*)$")
INSTANCE_LINE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(")
KEYWORDS        = {"module", "input", "output", "inout", "wire", "assign", "reg"}
ANNOTATION_LINE = re.compile(r"^(saif|vcd|unannotated)\s+(\d+)\s*$")


class PowerError(Exception):
    pass


# ----------------------------------------------------------------------------
# Bench logs
# ----------------------------------------------------------------------------
def read_figures(path):
    figures = {}
    passed = False
    with open(path) as text:
        for line in text:
            match = FIGURE.match(line)
            if match:
                if match.group(1) in figures:
                    raise PowerError(f"{path}: FIGURE {match.group(1)} printed twice")
                figures[match.group(1)] = float(match.group(2))
            if line.strip() == "BENCH PASS":
                passed = True
            if "BENCH FAIL" in line:
                raise PowerError(f"{path}: the bench run failed")
    return figures, passed


def window(args):
    figures, passed = read_figures(args.log)
    if not passed:
        raise PowerError(f"{args.log}: no BENCH PASS, so its window is not taken")
    for name in (args.start, args.end):
        if name not in figures:
            raise PowerError(f"{args.log}: no FIGURE {name}")
    start, end = figures[args.start], figures[args.end]
    if end <= start:
        raise PowerError(f"{args.log}: window {start} to {end} ns is empty")
    # The simulator takes the start in picoseconds and the end module in ns.
    print(f"{round(start * 1000)} {end}")


def check_window(args):
    figures, _ = read_figures(args.log)
    reference, passed = read_figures(args.reference)
    if not passed:
        raise PowerError(f"{args.reference}: no BENCH PASS")
    if figures.get(args.start) != reference.get(args.start):
        raise PowerError(f"{args.log}: {args.start} {figures.get(args.start)} differs from "
                         f"{reference.get(args.start)} of the full run")
    ends = []
    with open(args.log) as text:
        for line in text:
            match = WINDOW_END.match(line)
            if match:
                ends.append(float(match.group(1)))
            if line.startswith("ERROR") or "BENCH FAIL" in line:
                raise PowerError(f"{args.log}: {line.strip()}")
    if ends != [reference[args.end]]:
        raise PowerError(f"{args.log}: window ends at {ends}, expected {reference[args.end]}")
    print(f"window {reference[args.start]} to {reference[args.end]} ns checked in {args.log}")


# ----------------------------------------------------------------------------
# Power reports
# ----------------------------------------------------------------------------
def read_report(path):
    header = {}
    groups = {}
    annotation = {}
    with open(path) as text:
        for line in text:
            match = HEADER_LINE.match(line)
            if match:
                header[match.group(1)] = match.group(2).strip()
                continue
            match = ANNOTATION_LINE.match(line)
            if match:
                annotation[match.group(1)] = int(match.group(2))
                continue
            match = GROUP_LINE.match(line)
            if match and match.group(1) in ALL_GROUPS + ("Total",):
                groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = [name for name in ALL_GROUPS + ("Total",) if name not in groups]
    if missing:
        raise PowerError(f"{path}: no power line for {', '.join(missing)}")
    if "unannotated" not in annotation or len(annotation) < 2:
        raise PowerError(f"{path}: no activity annotation counts")
    annotated = sum(value for key, value in annotation.items() if key != "unannotated")
    share = annotated / float(annotated + annotation["unannotated"])
    if share < MIN_ANNOTATED:
        raise PowerError(f"{path}: activity on {100 * share:.1f}% of pins, under {100 * MIN_ANNOTATED:.0f}%")
    for name in ("design", "parasitics", "corner", "instances"):
        if name not in header:
            raise PowerError(f"{path}: no {name} line")
    cell_mw = 1000.0 * sum(groups[name][3] for name in CELL_GROUPS)
    total_mw = 1000.0 * groups["Total"][3]
    parts = 1000.0 * sum(groups[name][3] for name in ALL_GROUPS)
    if abs(parts - total_mw) > 0.01 * max(total_mw, 1e-6):
        raise PowerError(f"{path}: groups add to {parts:.4f} mW against a total of {total_mw:.4f}")
    return {"header": header, "groups": groups, "cell_mw": cell_mw, "share": share,
            "leakage_mw": 1000.0 * sum(groups[name][2] for name in CELL_GROUPS),
            "clock_mw": 1000.0 * groups["Clock"][3], "macro_mw": 1000.0 * groups["Macro"][3]}


def window_text(log, names):
    figures, passed = read_figures(log)
    start, end = names.split(",")
    if not passed or start not in figures or end not in figures:
        raise PowerError(f"{log}: no passing run with {start} and {end}")
    return f"{start} {figures[start]:.1f} to {end} {figures[end]:.1f} ({figures[end] - figures[start]:.1f} ns)"


def count_instances(path):
    count = 0
    with open(path) as text:
        for line in text:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in KEYWORDS:
                count += 1
    return count


def ratio(args):
    idle = read_report(args.idle)
    full = read_report(args.workload)

    # The analysed design must be the simulated netlist, instance for instance.
    simulated = count_instances(args.netlist)
    for item in (idle, full):
        if int(item["header"]["instances"]) != simulated:
            raise PowerError(f"{item['header']['design']} holds {item['header']['instances']} instances, "
                             f"the simulated netlist {simulated}")
    idle_window = window_text(args.idle_log, args.idle_window)
    full_window = window_text(args.workload_log, args.workload_window)
    for name in ("design", "parasitics", "corner", "instances"):
        if idle["header"][name] != full["header"][name]:
            raise PowerError(f"{name} differs: {idle['header'][name]} against {full['header'][name]}")
    if full["cell_mw"] <= 0.0:
        raise PowerError("full-load standard-cell power is not positive")
    percent = 100.0 * idle["cell_mw"] / full["cell_mw"]
    verdict = "PASS" if percent <= args.limit else "FAIL"

    lines = [
        f"source       {args.source}",
        f"simulated    {args.netlist}, {simulated} instances",
        f"analysed     {full['header']['design']}",
        f"parasitics   {full['header']['parasitics']}",
        f"corner       {full['header']['corner']}",
        f"idle         {idle_window}, run {args.idle_log}",
        f"full load    {full_window}, run {args.workload_log}",
        "",
        f"{'Window':<10}  {'Cells (mW)':>10}  {'Clock (mW)':>10}  {'Leakage (mW)':>12}  "
        f"{'Macros (mW)':>11}  {'Annotated':>9}",
    ]
    for name, item in (("idle", idle), ("full load", full)):
        lines.append(f"{name:<10}  {item['cell_mw']:>10.3f}  {item['clock_mw']:>10.3f}  "
                     f"{item['leakage_mw']:>12.4f}  {item['macro_mw']:>11.3f}  "
                     f"{100 * item['share']:>8.1f}%")
    lines += ["", f"idle to full standard-cell power {percent:.2f}% (limit {args.limit:g}%)",
              f"POWER RATIO {verdict}"]
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="window of a passing bench run, start in ps and end in ns")
    command.add_argument("log")
    command.add_argument("start")
    command.add_argument("end")

    command = commands.add_parser("check-window", help="an activity run against its full run")
    command.add_argument("log")
    command.add_argument("reference")
    command.add_argument("start")
    command.add_argument("end")

    command = commands.add_parser("ratio")
    command.add_argument("--idle", required=True)
    command.add_argument("--workload", required=True)
    command.add_argument("--idle-log", required=True)
    command.add_argument("--idle-window", required=True, help="START,END figure names")
    command.add_argument("--workload-log", required=True)
    command.add_argument("--workload-window", required=True, help="START,END figure names")
    command.add_argument("--limit", type=float, default=LIMIT_PCT)
    command.add_argument("--netlist", required=True, help="the netlist that was simulated")
    command.add_argument("--source", required=True, help="the files that the copies were taken from")
    command.add_argument("--output", required=True)

    args = parser.parse_args()
    if args.command == "window":
        window(args)
    elif args.command == "check-window":
        check_window(args)
    else:
        return ratio(args)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
