#!/usr/bin/env python3
# ============================================================================
# override_power.py  Idle power with CG_DISABLE at 1 against full load
# ============================================================================

import argparse
import filecmp
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratio import PowerError, count_instances, read_figures, read_report, run_window  # noqa: E402

READBACK = "clock_ctrl_readback"
SOURCES  = (("override", "idle"), ("reference", "idle"), ("reference", "workload"))
TITLES   = {("override", "idle"): "idle, CG_DISABLE 1", ("reference", "idle"): "idle, CG_DISABLE 0",
            ("reference", "workload"): "full load"}


def header_file(item, name, path):
    value = item["header"][name]
    if name == "parasitics":
        if not value.startswith("read from "):
            raise PowerError(f"{path}: parasitics line '{value}' names no file")
        value = value[len("read from "):]
    if not os.path.isfile(value):
        raise PowerError(f"{path}: {name} file {value} is gone")
    return value


def read_corner(args, corner):
    folders = {"override": args.override_dir, "reference": args.reference_dir}
    reports = {}
    for source, run in SOURCES:
        path = os.path.join(folders[source], f"{run}.{corner}.power.rpt")
        if not os.path.exists(path):
            raise PowerError(f"no {corner} power report of the {TITLES[(source, run)]} window: {path}")
        item = read_report(path)
        item["path"] = path
        if item["header"]["corner"] != corner:
            raise PowerError(f"{path}: corner {item['header']['corner']}, expected {corner}")
        reports[(source, run)] = item

    # All three windows must come from one netlist and one extraction, file
    # for file, since the runs copy their inputs into folders of their own.
    first = reports[SOURCES[0]]
    for key in SOURCES[1:]:
        item = reports[key]
        for name in ("conditions", "instances"):
            if item["header"][name] != first["header"][name]:
                raise PowerError(f"{corner}: {name} of {item['path']} is {item['header'][name]}, "
                                 f"of {first['path']} {first['header'][name]}")
        for name in ("design", "parasitics"):
            mine = header_file(first, name, first["path"])
            theirs = header_file(item, name, item["path"])
            if not filecmp.cmp(mine, theirs, shallow=False):
                raise PowerError(f"{corner}: {name} {theirs} of {item['path']} differs from {mine}")

    # The override must add clock-tree power in idle, else the window did not
    # have the covered gates open.
    opened = reports[("override", "idle")]["split"]["clock"]
    closed = reports[("reference", "idle")]["split"]["clock"]
    if opened <= closed:
        raise PowerError(f"{corner}: idle clock-tree power {opened:.4f} mW with CG_DISABLE at 1 is not "
                         f"above {closed:.4f} mW at 0")
    if reports[("reference", "workload")]["cell_mw"] <= 0.0:
        raise PowerError(f"{corner}: full-load standard-cell power is not positive")
    return reports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--override-dir", required=True, help="folder of the idle run with CG_DISABLE at 1")
    parser.add_argument("--reference-dir", required=True,
                        help="folder of the ordinary idle and workload runs of the same netlist")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--binding", required=True, help="corner of the summary lines")
    parser.add_argument("--idle-window", required=True, help="START,END figure names")
    parser.add_argument("--workload-window", required=True, help="START,END figure names")
    parser.add_argument("--source", required=True, help="the files that the copies were taken from")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not args.commit.strip():
        raise PowerError("no commit given, so the figures cannot name their run")
    if args.binding not in args.corners:
        raise PowerError(f"summary corner {args.binding} is not among {args.corners}")

    windows = {
        ("override", "idle"): run_window(args.override_dir, "idle", args.idle_window),
        ("reference", "idle"): run_window(args.reference_dir, "idle", args.idle_window),
        ("reference", "workload"): run_window(args.reference_dir, "workload", args.workload_window),
    }
    figures, _ = read_figures(windows[("override", "idle")]["log"])
    if figures.get(READBACK) != 1.0:
        raise PowerError(f"{windows[('override', 'idle')]['log']}: CLOCK_CTRL read back "
                         f"{figures.get(READBACK)}, expected 1")
    figures, _ = read_figures(windows[("reference", "idle")]["log"])
    if READBACK in figures:
        raise PowerError(f"{windows[('reference', 'idle')]['log']}: the ordinary idle run wrote CLOCK_CTRL")

    reports = {corner: read_corner(args, corner) for corner in args.corners}
    design = header_file(reports[args.corners[0]][SOURCES[0]], "design", args.override_dir)
    simulated = count_instances(design)
    for corner in args.corners:
        listed = int(reports[corner][SOURCES[0]]["header"]["instances"])
        if listed != simulated:
            raise PowerError(f"{corner}: {listed} instances analysed, the simulated netlist {simulated}")

    lines = [
        f"commit        {args.commit}",
        f"source        {args.source}",
        f"simulated     {design}, {simulated} instances",
    ]
    for key in SOURCES:
        item = windows[key]
        lines.append(f"{TITLES[key]:<19} {item['start']:.1f} to {item['end']:.1f} ns "
                     f"({item['end'] - item['start']:.1f} ns), run {item['log']}")

    lines += ["", f"{'Corner':<6}  {'Window':<19}  {'Clock':>7}  {'Registers':>9}  {'Logic':>7}  "
                  f"{'Leakage':>7}  {'Cells':>7}  {'SRAM':>7}  (mW)"]
    for corner in args.corners:
        for key in SOURCES:
            item = reports[corner][key]
            split = item["split"]
            lines.append(f"{corner:<6}  {TITLES[key]:<19}  {split['clock']:>7.3f}  {split['registers']:>9.3f}  "
                         f"{split['logic']:>7.3f}  {split['leakage']:>7.3f}  {item['cell_mw']:>7.3f}  "
                         f"{item['macro_mw']:>7.3f}")

    lines += ["", f"{'Corner':<6}  {'Conditions':<14}  {'Ratio, CG_DISABLE 0':>19}  {'Ratio, CG_DISABLE 1':>19}"]
    ratios = {}
    for corner in args.corners:
        full = reports[corner][("reference", "workload")]["cell_mw"]
        ratios[corner] = {key: 100.0 * reports[corner][key]["cell_mw"] / full for key in SOURCES[:2]}
        lines.append(f"{corner:<6}  {reports[corner][SOURCES[0]]['header']['conditions']:<14}  "
                     f"{ratios[corner][('reference', 'idle')]:>18.2f}%  {ratios[corner][('override', 'idle')]:>18.2f}%")

    corner = args.binding
    opened = reports[corner][("override", "idle")]["cell_mw"]
    closed = reports[corner][("reference", "idle")]["cell_mw"]
    lines += [
        "",
        f"idle standard-cell power at {corner} with CG_DISABLE at 1   {opened:.3f} mW "
        f"({closed:.3f} mW at 0, {opened - closed:+.3f} mW)",
        f"idle to full standard-cell power at {corner} with CG_DISABLE at 1   "
        f"{ratios[corner][('override', 'idle')]:.2f}% ({ratios[corner][('reference', 'idle')]:.2f}% at 0)",
        "The idle power limit applies with CG_DISABLE at 0, so these figures are reported, not judged.",
        "OVERRIDE POWER MEASURED",
    ]
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
