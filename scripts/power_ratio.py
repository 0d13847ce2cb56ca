#!/usr/bin/env python3
# ============================================================================
# power_ratio.py  Idle-to-full standard-cell power ratio and its windows
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

LIMIT_PCT       = 15.0
MIN_ANNOTATED   = 0.95
CELL_GROUPS     = ("Sequential", "Combinational", "Clock")
ALL_GROUPS      = CELL_GROUPS + ("Macro", "Pad")
RUNS            = ("idle", "workload")
RUN_TITLES      = {"idle": "idle", "workload": "full load"}
RUN_ACTIVITY    = {"idle": "clocks running, dispatch on, nothing pending",
                   "workload": "input every cycle, detector always ready"}
FIGURE          = re.compile(r"^FIGURE (\w+) (\S+)\s*$")
WINDOW_END      = re.compile(r"^ACTIVITY WINDOW END (\S+)\s*$")
WINDOW_TRAFFIC  = re.compile(r"^ACTIVITY WINDOW TRAFFIC input_beats (\d+) output_beats (\d+) "
                             r"register_requests (\d+)\s*$")
GROUP_LINE      = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$")
HEADER_LINE     = re.compile(r"^(design|parasitics|activity|corner|conditions|instances)\s+(.*)$")
INSTANCE_LINE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(")
KEYWORDS        = {"module", "input", "output", "inout", "wire", "assign", "reg"}
ANNOTATION_LINE = re.compile(r"^(saif|vcd|unannotated)\s+(\d+)\s*$")
INPUT_BEATS     = 3
OUTPUT_BEATS    = 6
CLOCK_PORT      = "clk"
CLOCK_TOLERANCE = 0.01
TIME_UNITS      = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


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
    # The simulator takes the start of its record in ps, the bench in ns.
    print(f"{round(start * 1000)} {start} {end}")


def read_traffic(path):
    ends = []
    traffic = []
    with open(path) as text:
        for line in text:
            match = WINDOW_END.match(line)
            if match:
                ends.append(float(match.group(1)))
            match = WINDOW_TRAFFIC.match(line)
            if match:
                traffic.append(tuple(int(value) for value in match.groups()))
            if line.startswith("ERROR") or "BENCH FAIL" in line:
                raise PowerError(f"{path}: {line.strip()}")
    if len(traffic) != 1:
        raise PowerError(f"{path}: {len(traffic)} traffic lines, expected one")
    return ends, traffic[0]


def check_window(args):
    figures, _ = read_figures(args.log)
    reference, passed = read_figures(args.reference)
    if not passed:
        raise PowerError(f"{args.reference}: no BENCH PASS")
    if figures.get(args.start) != reference.get(args.start):
        raise PowerError(f"{args.log}: {args.start} {figures.get(args.start)} differs from "
                         f"{reference.get(args.start)} of the full run")
    ends, (inputs, outputs, requests) = read_traffic(args.log)
    if ends != [reference[args.end]]:
        raise PowerError(f"{args.log}: window ends at {ends}, expected {reference[args.end]}")

    # The window must hold exactly the stated number of whole subcarriers,
    # and an idle window no traffic at all.
    wanted = (INPUT_BEATS * args.subcarriers, OUTPUT_BEATS * args.subcarriers)
    if (inputs, outputs) != wanted:
        raise PowerError(f"{args.log}: {inputs} input and {outputs} output beats in the window, "
                         f"expected {wanted[0]} and {wanted[1]} for {args.subcarriers} subcarriers")
    if args.subcarriers == 0 and requests != 0:
        raise PowerError(f"{args.log}: register requests in an idle window: {requests}")
    print(f"window {reference[args.start]} to {reference[args.end]} ns checked in {args.log}: "
          f"{inputs} input beats, {outputs} output beats, {requests} register requests")


# ----------------------------------------------------------------------------
# Clock of the activity record
# ----------------------------------------------------------------------------
def saif_clock(path, scope):
    """Toggle count of the clock port in the scope of a SAIF file, with the
    file's duration in ns."""
    duration = None
    unit = None
    stack = []
    found = None
    target = ["SAIFILE"] + scope
    with open(path) as text:
        for number, line in enumerate(text, 1):
            depth = line.count("(") - line.count(")")
            words = line.replace("(", " ").replace(")", " ").split()
            head = line.lstrip().startswith("(")
            if head and words[:1] == ["DURATION"]:
                duration = float(words[1])
            elif head and words[:1] == ["TIMESCALE"]:
                unit = "".join(words[1:])
            elif head and words[:1] in (["NET"], ["PORT"]) and stack == target:
                stack.append(words[0])
                continue
            elif head and depth == 0 and words[:1] == [CLOCK_PORT] and stack[:-1] == target \
                    and stack[-1:] in (["NET"], ["PORT"]):
                values = dict(zip(words[1::2], words[2::2]))
                try:
                    found = {key: int(values[key]) for key in ("T0", "T1", "TX", "TC")}
                except (KeyError, ValueError):
                    raise PowerError(f"{path}:{number}: unparsed line for {CLOCK_PORT}: {line.strip()}")
            if depth > 1:
                raise PowerError(f"{path}:{number}: unparsed line: {line.strip()}")
            if depth == 1:
                stack.append(words[1] if words[:1] == ["INSTANCE"] and len(words) > 1 else words[0])
            elif depth < 0:
                del stack[depth:]
    if stack:
        raise PowerError(f"{path}: {len(stack)} blocks left open at the end, last {stack[-1]}")
    match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", unit or "")
    if duration is None or not match:
        raise PowerError(f"{path}: no DURATION or TIMESCALE")
    if found is None:
        raise PowerError(f"{path}: no {CLOCK_PORT} in {'/'.join(scope)}")
    length = duration * int(match.group(1)) * TIME_UNITS[match.group(2)]
    return found, length


# The bench's compute clock must run at the grade's period, or the power of
# both windows belongs to another clock. Each edge of the clock port counts
# one toggle, so a window holds about twice as many toggles as periods.
def check_clock(args):
    scope = [name for name in re.split(r"[./]", args.scope) if name]
    lines = []
    for run in RUNS:
        path = os.path.join(args.run_dir, f"{run}.saif")
        counts, length = saif_clock(path, scope)
        if counts["TX"] or counts["TC"] < 2:
            raise PowerError(f"{path}: {CLOCK_PORT} has {counts['TC']} toggles and {counts['TX']} unknown "
                             f"time in {length:.1f} ns")
        period = 2.0 * length / counts["TC"]
        text = (f"{RUN_TITLES[run]} window: {CLOCK_PORT} period {period:.4f} ns, {counts['TC']} toggles of "
                f"{'/'.join(scope)}/{CLOCK_PORT} in {length:.1f} ns of {path}")
        if abs(period - args.period_ns) > CLOCK_TOLERANCE * args.period_ns:
            raise PowerError(f"{text}, but the grade asks {args.period_ns:g} ns: the bench clock is more than "
                             f"{100 * CLOCK_TOLERANCE:g}% off the grade period")
        lines.append(f"{RUN_TITLES[run]:<12} {CLOCK_PORT} period {period:.4f} ns from {counts['TC']} toggles in "
                     f"{length:.1f} ns, grade {args.period_ns:.3f} ns")
    return lines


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
    for name in ("design", "parasitics", "corner", "conditions", "instances"):
        if name not in header:
            raise PowerError(f"{path}: no {name} line")
    total_mw = 1000.0 * groups["Total"][3]
    parts = 1000.0 * sum(groups[name][3] for name in ALL_GROUPS)
    if abs(parts - total_mw) > 0.01 * max(total_mw, 1e-6):
        raise PowerError(f"{path}: groups add to {parts:.4f} mW against a total of {total_mw:.4f}")

    # Dynamic power by group, and the leakage of every standard cell
    def dynamic(name):
        return 1000.0 * (groups[name][0] + groups[name][1])

    split = {"clock": dynamic("Clock"), "registers": dynamic("Sequential"),
             "logic": dynamic("Combinational"),
             "leakage": 1000.0 * sum(groups[name][2] for name in CELL_GROUPS)}
    cell_mw = 1000.0 * sum(groups[name][3] for name in CELL_GROUPS)
    if abs(sum(split.values()) - cell_mw) > 0.002 * max(cell_mw, 1e-6):
        raise PowerError(f"{path}: the split adds to {sum(split.values()):.4f} mW, the cells to {cell_mw:.4f}")
    return {"header": header, "split": split, "cell_mw": cell_mw, "share": share,
            "macro_mw": 1000.0 * groups["Macro"][3]}


def count_instances(path):
    count = 0
    with open(path) as text:
        for line in text:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in KEYWORDS:
                count += 1
    return count


def run_window(folder, run, names):
    log = os.path.join(folder, f"{run}.full.log")
    figures, passed = read_figures(log)
    start, end = names.split(",")
    if not passed or start not in figures or end not in figures:
        raise PowerError(f"{log}: no passing run with {start} and {end}")
    _, traffic = read_traffic(os.path.join(folder, f"{run}.window.log"))
    return {"log": log, "start": figures[start], "end": figures[end], "traffic": traffic}


# ----------------------------------------------------------------------------
# Ratio at every corner
# ----------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def traffic_text(run, traffic):
    inputs, outputs, requests = traffic
    if run == "idle":
        return f"no beat in or out, {requests} register requests"
    return (f"{inputs // INPUT_BEATS} subcarriers in ({inputs} beats), "
            f"{outputs // OUTPUT_BEATS} out ({outputs} beats)")


def write_figures(path, args, windows, reports, ratios, budget):
    binding = args.binding
    corner_text = ", ".join(f"{corner} ({reports[corner]['idle']['header']['conditions']})"
                            for corner in args.corners)
    share = min(item[run]["share"] for item in reports.values() for run in RUNS)
    provenance = (f"These figures were made at commit {args.commit} from the sign-off run in "
                  f"``{args.signoff_dir}``, on its routed netlist of {windows['instances']:,} instances "
                  f"with each corner's extracted parasitics, at {corner_text}. Activity from the "
                  f"gate-level runs covers {100 * share:.1f}% of the pins in every window.")
    lines = [
        ".. " + "=" * 76,
        f".. {os.path.basename(path)}  Idle and full-load power by corner",
        ".. " + "=" * 76,
        ".. Generated by scripts/power_ratio.py in make check_power. Do not edit.",
        "",
    ]
    # Figures and their units stay on one line.
    lines += [line.replace("\0", " ") for line in
              textwrap.wrap(re.sub(r"(\d) ([VC]\b)", "\\1\0\\2", provenance), 78,
                                break_on_hyphens=False)]
    lines += [""] + textwrap.wrap("The two windows and the port traffic counted in them are given in "
                                  "the table below.", 78) + [""]
    rows = []
    for run in RUNS:
        item = windows[run]
        inputs, outputs, requests = item["traffic"]
        rows.append([RUN_TITLES[run], f"+test={run}", f"{item['start']:.1f}", f"{item['end']:.1f}",
                     f"{item['end'] - item['start']:.1f}", RUN_ACTIVITY[run],
                     str(inputs), str(outputs), str(requests)])
    lines += rst_table(["Window", "Run", "Start (ns)", "End (ns)", "Length (ns)", "Activity",
                        "Beats in", "Beats out", "Requests"], rows)
    lines += [""]
    lines += textwrap.wrap("The power of each window is split in the table below, in mW. Clock tree, "
                           "registers and logic are dynamic power. The SRAM figure comes from the "
                           "typical-only abstract SRAM views at every corner, so it is an estimate, "
                           "and it is not part of the ratio.", 78, break_on_hyphens=False)
    lines += [""]
    rows = []
    for corner in args.corners:
        for run in RUNS:
            item = reports[corner][run]
            split = item["split"]
            rows.append([corner, RUN_TITLES[run], f"{split['clock']:.3f}", f"{split['registers']:.3f}",
                         f"{split['logic']:.3f}", f"{split['leakage']:.3f}", f"{item['cell_mw']:.3f}",
                         f"{item['macro_mw']:.3f}"])
    lines += rst_table(["Corner", "Window", "Clock tree", "Registers", "Logic", "Leakage",
                        "Standard cells", "SRAM estimate"], rows)
    lines += [""] + textwrap.wrap(f"The ratio at each corner is given in the table below. The verdict "
                                  f"is taken at {binding}.", 78) + [""]
    rows = []
    for corner in args.corners:
        percent = ratios[corner]
        idle = reports[corner]["idle"]
        state = "within" if percent <= args.limit else "over"
        rows.append([corner, idle["header"]["conditions"], f"{idle['cell_mw']:.3f}",
                     f"{100 * idle['split']['leakage'] / idle['cell_mw']:.1f}%",
                     f"{reports[corner]['workload']['cell_mw']:.3f}", f"{percent:.2f}%",
                     f"{state} {args.limit:g}%", "binding" if corner == binding else "reported"])
    lines += rst_table(["Corner", "Conditions", "Idle (mW)", "Idle leakage share", "Full load (mW)", "Ratio",
                        "Limit", "Use"], rows)
    margin = args.limit - ratios[binding]
    lines += [""] + textwrap.wrap(f"The ratio at {binding} is {ratios[binding]:.2f}%, "
                                  f"{abs(margin):.2f} points {'under' if margin >= 0 else 'over'} "
                                  f"the limit of {args.limit:g}%.", 78, break_on_hyphens=False)
    lines += [""] + textwrap.wrap(f"The power budget of the release is checked at {binding} in the table "
                                  f"below.", 78) + [""]
    rows = [[name, f"{figure:.3f} {unit}", "none" if bound is None else f"{bound:.2f} {unit}",
             "reported" if bound is None else "met" if met else "missed"]
            for name, figure, bound, unit, met in budget]
    lines += rst_table(["Figure", "Value", "At most", "Result"], rows)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def ratio(args):
    if not args.commit.strip():
        raise PowerError("no commit given, so the figures cannot name their run")
    if args.binding not in args.corners:
        raise PowerError(f"binding corner {args.binding} is not among {args.corners}")
    windows = {run: run_window(args.run_dir, run, names)
               for run, names in (("idle", args.idle_window), ("workload", args.workload_window))}
    clock_lines = check_clock(args)

    # The analysed design must be the simulated netlist, instance for instance.
    simulated = count_instances(args.netlist)
    windows["instances"] = simulated
    reports = {}
    for corner in args.corners:
        reports[corner] = {}
        for run in RUNS:
            path = os.path.join(args.run_dir, f"{run}.{corner}.power.rpt")
            if not os.path.exists(path):
                raise PowerError(f"no {corner} power report of the {run} window: {path}")
            item = read_report(path)
            if item["header"]["corner"] != corner:
                raise PowerError(f"{path}: corner {item['header']['corner']}, expected {corner}")
            if int(item["header"]["instances"]) != simulated:
                raise PowerError(f"{path}: {item['header']['instances']} instances, "
                                 f"the simulated netlist {simulated}")
            reports[corner][run] = item
        idle, full = reports[corner]["idle"], reports[corner]["workload"]
        for name in ("design", "parasitics", "conditions"):
            if idle["header"][name] != full["header"][name]:
                raise PowerError(f"{corner}: {name} differs: {idle['header'][name]} against {full['header'][name]}")
        if full["cell_mw"] <= 0.0:
            raise PowerError(f"{corner}: full-load standard-cell power is not positive")

    ratios = {corner: 100.0 * reports[corner]["idle"]["cell_mw"] / reports[corner]["workload"]["cell_mw"]
              for corner in args.corners}
    percent = ratios[args.binding]
    verdict = "PASS" if percent <= args.limit else "FAIL"
    budget = budget_rows(args, reports, ratios)
    budget_verdict = "PASS" if all(row[4] is not False for row in budget) else "FAIL"

    lines = [
        f"commit       {args.commit}",
        f"sign-off     {args.signoff_dir}",
        f"source       {args.source}",
        f"simulated    {args.netlist}, {simulated} instances",
    ]
    for run in RUNS:
        item = windows[run]
        lines.append(f"{RUN_TITLES[run]:<12} {item['start']:.1f} to {item['end']:.1f} ns "
                     f"({item['end'] - item['start']:.1f} ns), {traffic_text(run, item['traffic'])}, "
                     f"run {item['log']}")
    lines += clock_lines
    lines += ["", f"{'Corner':<6}  {'Window':<9}  {'Clock':>7}  {'Registers':>9}  {'Logic':>7}  "
                  f"{'Leakage':>7}  {'Cells':>7}  {'SRAM':>7}  {'Annotated':>9}  (mW)"]
    for corner in args.corners:
        for run in RUNS:
            item = reports[corner][run]
            split = item["split"]
            lines.append(f"{corner:<6}  {RUN_TITLES[run]:<9}  {split['clock']:>7.3f}  {split['registers']:>9.3f}  "
                         f"{split['logic']:>7.3f}  {split['leakage']:>7.3f}  {item['cell_mw']:>7.3f}  "
                         f"{item['macro_mw']:>7.3f}  {100 * item['share']:>8.1f}%")
    lines.append("")
    for corner in args.corners:
        role = "binding" if corner == args.binding else "reported"
        lines.append(f"{corner:<6}  {reports[corner]['idle']['header']['conditions']:<14}  "
                     f"parasitics {reports[corner]['idle']['header']['parasitics']}  "
                     f"ratio {ratios[corner]:6.2f}%  {role}")
    lines += ["", f"idle to full standard-cell power at {args.binding} {percent:.2f}% (limit {args.limit:g}%)",
              f"POWER RATIO {verdict}", ""]
    for name, figure, bound, unit, met in budget:
        if bound is None:
            lines.append(f"{name:<44} {figure:>8.3f} {unit:<3} (no bound given) reported")
        else:
            lines.append(f"{name:<44} {figure:>8.3f} {unit:<3} (at most {bound:.2f} {unit}) "
                         f"{'met' if met else 'MISSED'}")
    lines.append(f"POWER BUDGET {budget_verdict}")
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as out:
        out.write(text)
    if args.figures:
        write_figures(args.figures, args, windows, reports, ratios, budget)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" and budget_verdict == "PASS" else 1


# The power budget of the release at the binding corner: each row is a name,
# the figure, its bound, the unit and whether the bound is met. An absolute
# bound that is not given leaves its figure reported only (None).
def budget_rows(args, reports, ratios):
    corner = args.binding
    idle, full = reports[corner]["idle"], reports[corner]["workload"]
    rows = [
        (f"idle standard-cell power at {corner}", idle["cell_mw"], args.idle_max_mw, "mW"),
        (f"idle to full standard-cell power at {corner}", ratios[corner], args.ratio_target, "%"),
        (f"leakage at {corner}, idle window", idle["split"]["leakage"], args.leakage_max_mw, "mW"),
        (f"leakage at {corner}, full-load window", full["split"]["leakage"], args.leakage_max_mw, "mW"),
        (f"full-load standard-cell power at {corner}", full["cell_mw"], args.full_max_mw, "mW"),
    ]
    for name, figure, bound, unit in rows:
        if bound is not None and bound <= 0.0:
            raise PowerError(f"no positive bound for {name}")
    return [(name, figure, bound, unit, None if bound is None else figure <= bound)
            for name, figure, bound, unit in rows]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="window of a passing bench run: start in ps, start and end in ns")
    command.add_argument("log")
    command.add_argument("start")
    command.add_argument("end")

    command = commands.add_parser("check-window", help="an activity run against its full run")
    command.add_argument("log")
    command.add_argument("reference")
    command.add_argument("start")
    command.add_argument("end")
    command.add_argument("--subcarriers", type=int, required=True,
                         help="whole subcarriers in and out of the window")

    command = commands.add_parser("ratio")
    command.add_argument("--run-dir", required=True, help="folder of the run logs and power reports")
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--binding", required=True, help="corner at which the ratio is judged")
    command.add_argument("--idle-window", required=True, help="START,END figure names")
    command.add_argument("--workload-window", required=True, help="START,END figure names")
    command.add_argument("--limit", type=float, default=LIMIT_PCT)
    command.add_argument("--period-ns", type=float, required=True,
                         help="clk period of the grade, which the bench must have run at")
    command.add_argument("--scope", default="katabatic_qrd_tb.dut",
                         help="instance of the design in the activity files")
    command.add_argument("--idle-max-mw", type=float,
                         help="idle standard-cell power at the binding corner, at most (else reported)")
    command.add_argument("--ratio-target", type=float, required=True,
                         help="idle to full ratio of the release at the binding corner, in percent, at most")
    command.add_argument("--leakage-max-mw", type=float,
                         help="leakage at the binding corner in either window, at most (else reported)")
    command.add_argument("--full-max-mw", type=float,
                         help="full-load standard-cell power at the binding corner, at most (else reported)")
    command.add_argument("--netlist", required=True, help="the netlist that was simulated")
    command.add_argument("--source", required=True, help="the files that the copies were taken from")
    command.add_argument("--signoff-dir", required=True)
    command.add_argument("--commit", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--figures", help="reStructuredText tables of the figures")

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
