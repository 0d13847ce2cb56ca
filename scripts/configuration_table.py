#!/usr/bin/env python3
# ============================================================================
# configuration_table.py  Configurations side by side from release outputs
# ============================================================================

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_lef import LefError, SUPPLY_USES, compare, compare_sides, pin_sides, read_macro  # noqa: E402

DESIGN = "katabatic_qrd"
TABLE = "configurations"
CHANGES = "configuration_changes"
BEGIN = re.compile(r"^\.\. generated table: (\w+)$")
END = ".. end of generated table"
MACRO_CELLS = ("fakeram_256x128", "fakeram7_64x256")


class TableError(Exception):
    pass


def required(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise TableError(f"{path} is missing or empty")
    return path


def same_folder(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def grouped(value, digits=0):
    return f"{value:,.{digits}f}"


# ----------------------------------------------------------------------------
# Sign-off folder
# ----------------------------------------------------------------------------
SIGNOFF_FIGURES = ("die_width_um", "die_height_um", "die_area_um2", "placed_cells", "cell_area_um2",
                   "macro_area_um2", "ir_drop_pct", "ir_drop_mv")


def read_signoff(signoff_dir):
    path = required(os.path.join(signoff_dir, "report.json"))
    with open(path) as text:
        report = json.load(text)
    figures = {}
    for name in SIGNOFF_FIGURES:
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise TableError(f"{path}: no figure {name}")
        figures[name] = float(value)
    for key in ("name", "verdict", "release"):
        if key not in report:
            raise TableError(f"{path}: no {key}")
    return report, figures


# The testbench's workload run prints its figures as FIGURE NAME VALUE.
BENCH_FIGURES = ("cycles_per_subcarrier", "latency_cycles")


def read_bench(signoff_dir):
    path = required(os.path.join(signoff_dir, "bench", "run.test=workload.log"))
    figures = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.startswith("FIGURE"):
                continue
            match = re.match(r"^FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)$", line.rstrip("\n"))
            if not match:
                raise TableError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            if match.group(1) in figures:
                raise TableError(f"{path}:{number}: FIGURE {match.group(1)} is given twice")
            figures[match.group(1)] = float(match.group(2))
    for name in BENCH_FIGURES:
        if name not in figures:
            raise TableError(f"{path}: no FIGURE {name}")
    return figures


# ----------------------------------------------------------------------------
# Power check
# ----------------------------------------------------------------------------
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
POWER_LINES = (
    ("header", re.compile(r"^(commit|sign-off|source|simulated)\s+(\S.*)$")),
    ("columns", re.compile(r"^Corner\s+Window\s+Clock\s+Registers\s+Logic\s+Leakage\s+Cells\s+SRAM\s+Annotated\s+\(mW\)$")),
    ("row", re.compile(rf"^(TT|SS|FF)\s+(idle|full load)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+"
                      rf"({NUMBER})\s+({NUMBER})\s+({NUMBER})%$")),
    ("corner", re.compile(rf"^(TT|SS|FF)\s+{NUMBER} V, {NUMBER} C\s+parasitics read from \S+\s+ratio\s+{NUMBER}%\s+"
                         r"(binding|reported)$")),
    ("ratio", re.compile(rf"^idle to full standard-cell power at SS ({NUMBER})% \(limit ({NUMBER})%\)$")),
    ("budget", re.compile(rf"^(\S.*?)\s+({NUMBER}) (mW|%)\s+\((?:at most {NUMBER} (?:mW|%)|no bound given)\) "
                          r"(met|reported|missed)$")),
    ("verdict", re.compile(r"^POWER (RATIO|BUDGET) (PASS|FAIL)$")),
    ("window", re.compile(r"^(idle|full load)\s{2,}\S.*$")),
)


def read_power(path, signoff_dir):
    required(path)
    headers = {}
    rows = {}
    verdicts = {}
    budgets = {}
    ratio = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            for kind, pattern in POWER_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise TableError(f"{path}:{number}: unparsed line '{line}'")
            if kind == "header":
                headers[match.group(1)] = match.group(2).strip()
            elif kind == "row":
                rows[(match.group(1), match.group(2))] = [float(value) for value in match.groups()[2:]]
            elif kind == "ratio":
                ratio = float(match.group(1))
            elif kind == "budget":
                budgets[match.group(1)] = float(match.group(2))
            elif kind == "verdict":
                verdicts[match.group(1)] = match.group(2)
    for key in ("commit", "sign-off"):
        if key not in headers:
            raise TableError(f"{path}: no {key} line")

    # The figures must come from the same sign-off run as the others.
    if not same_folder(headers["sign-off"], signoff_dir):
        raise TableError(f"{path} was measured on {headers['sign-off']}, not on {signoff_dir}")
    for window in ("idle", "full load"):
        if ("SS", window) not in rows:
            raise TableError(f"{path}: no SS {window} row")
    if ratio is None or "RATIO" not in verdicts:
        raise TableError(f"{path}: no idle ratio at SS or no ratio verdict")
    leakage = {}
    for window in ("idle", "full-load"):
        name = f"leakage at SS, {window} window"
        if name not in budgets:
            raise TableError(f"{path}: no line '{name}'")
        leakage[window] = budgets[name]
    return {"commit": headers["commit"], "idle": rows[("SS", "idle")][4], "full": rows[("SS", "full load")][4],
            "ratio": ratio, "leakage": leakage, "verdicts": verdicts}


# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
def read_readback(handoff_dir):
    path = required(os.path.join(handoff_dir, "readback.rpt"))
    with open(path) as text:
        lines = text.read().rstrip().split("\n")
    if lines[-1] not in ("HANDOFF CHECK PASS", "HANDOFF CHECK OPEN"):
        raise TableError(f"{path} ends in '{lines[-1]}', not in a passed read-back")
    match = re.match(r"^Sign-off run (\S+): verdict (\w+)$", lines[0])
    if not match:
        raise TableError(f"{path}:1: unparsed line '{lines[0]}'")
    return match.group(1), lines[-1].split()[-1]


def read_period(handoff_dir):
    path = required(os.path.join(handoff_dir, f"{DESIGN}_func_ss.sdc"))
    with open(path) as text:
        for line in text:
            if line.startswith("create_clock -name clk "):
                match = re.match(rf"^create_clock -name clk -period ({NUMBER}) \[get_ports \{{clk\}}\]$", line.strip())
                if not match:
                    raise TableError(f"{path}: unparsed line '{line.strip()}'")
                return float(match.group(1)) / 1000.0
    raise TableError(f"{path}: no create_clock of clk")


def read_netlist(handoff_dir):
    """SRAM instances by macro and the Givens unit count of the hand-off netlist."""
    path = required(os.path.join(handoff_dir, f"{DESIGN}.v"))
    macros = {cell: 0 for cell in MACRO_CELLS}
    units = set()
    cell_line = re.compile(rf"^\s*({'|'.join(MACRO_CELLS)})\s+\S")
    with open(path) as text:
        for line in text:
            match = cell_line.match(line)
            if match:
                macros[match.group(1)] += 1
            units.update(re.findall(r"gen_unit\[(\d+)\]", line))
    if not units:
        raise TableError(f"{path}: no instance under gen_unit")
    return macros, len(units)


def supply_straps(macro):
    found = {}
    for name, pin in macro["pins"].items():
        if pin["use"] not in SUPPLY_USES:
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        layers = sorted({shape[0] for shape in shapes})
        lefts = sorted(min(shape[3][0::2]) for shape in shapes)
        widths = sorted({max(shape[3][0::2]) - min(shape[3][0::2]) for shape in shapes})
        pitches = sorted({b - a for a, b in zip(lefts, lefts[1:])})
        found[name] = (len(shapes), layers, widths, pitches)
    if sorted(found) != ["VDD", "VSS"]:
        raise TableError(f"supply pins {sorted(found)}, expected VDD and VSS")
    return found


def pin_summary(macro):
    differences = []
    sides = pin_sides("abstract", macro, differences)
    if differences:
        raise TableError(f"pins without one side: {differences[:3]}")
    counts = {}
    layers = {}
    for name, (side, _) in sides.items():
        if macro["pins"][name]["use"] in SUPPLY_USES:
            continue
        counts[side] = counts.get(side, 0) + 1
        layers.setdefault(side, set()).update(shape[0] for port in macro["pins"][name]["ports"] for shape in port)
    return counts, layers


# ----------------------------------------------------------------------------
# One configuration
# ----------------------------------------------------------------------------
def read_configuration(name, title, build):
    signoff_dir = os.path.join(build, "signoff", "full")
    handoff_dir = os.path.join(build, "handoff")
    report, signoff = read_signoff(signoff_dir)
    if report["name"] != name:
        raise TableError(f"{signoff_dir} is a sign-off run of {report['name']}, not of {name}")
    readback_signoff, readback = read_readback(handoff_dir)
    if not same_folder(readback_signoff, signoff_dir):
        raise TableError(f"the views in {handoff_dir} were read back against {readback_signoff}, not {signoff_dir}")
    lef_path = required(os.path.join(handoff_dir, f"{DESIGN}.lef"))
    try:
        _, macro = read_macro(lef_path, DESIGN)
    except LefError as error:
        raise TableError(str(error))
    width, height = (value / 10000.0 for value in macro["size"])
    if abs(width - signoff["die_width_um"]) > 0.0005 or abs(height - signoff["die_height_um"]) > 0.0005:
        raise TableError(f"{lef_path} is {width:g} x {height:g} um, sign-off read a die of "
                         f"{signoff['die_width_um']:g} x {signoff['die_height_um']:g} um")
    macros, units = read_netlist(handoff_dir)
    counts, layers = pin_summary(macro)
    return {
        "name": name, "title": title, "build": build, "signoff_dir": signoff_dir, "report": report,
        "signoff": signoff, "bench": read_bench(signoff_dir), "readback": readback,
        "power": read_power(os.path.join(build, "checks", "power_ratio.txt"), signoff_dir),
        "period_ns": read_period(handoff_dir), "macro": macro, "lef": lef_path, "size": (width, height),
        "macros": macros, "units": units, "pin_counts": counts, "pin_layers": layers,
        "supplies": supply_straps(macro),
    }


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
EDGES = ("west", "east", "south", "north")


def slot_cell(config, args):
    """Carriers that fit the window, and the time that one more would take."""
    interval_us = config["bench"]["cycles_per_subcarrier"] * config["period_ns"] / 1000.0
    carriers = math.floor(args.window_us / (interval_us * args.carrier_subcarriers))
    if carriers < 1:
        raise TableError(f"{config['name']}: one carrier takes "
                         f"{interval_us * args.carrier_subcarriers:.0f} us, past the {args.window_us:g} us window")
    used = carriers * args.carrier_subcarriers * interval_us
    more = (carriers + 1) * args.carrier_subcarriers * interval_us
    config["carriers"] = carriers
    return (f"{carriers} ({grouped(carriers * args.carrier_subcarriers)} subcarriers in {used:.0f} us), "
            f"{carriers + 1} would take {more:.0f} us")


def pin_match(config, reference):
    if config is reference:
        return "reference"
    differences, _ = compare(reference["macro"], config["macro"])
    if not differences:
        return "the same abstract: outline, pins, layers and places"
    side_differences, _, _ = compare_sides(reference["macro"], config["macro"], False)
    if side_differences:
        return f"{len(side_differences)} differences in names, directions, use, layers or sides"
    return "the same names, directions, use, layers and sides, other places"


def run_cell(config):
    report = config["report"]
    bars = "under the release bars" if report["release"] else "outside the release bars"
    return (f"sign-off {report['verdict']} {bars}, own checks of commit {config['power']['commit']}, "
            f"read-back {config['readback']}")


def supply_cell(config):
    supplies = config["supplies"]
    straps = " and ".join(f"{supplies[name][0]} ``{name}``" for name in ("VDD", "VSS"))
    shapes = {tuple(tuple(values) for values in supplies[name][1:]) for name in ("VDD", "VSS")}
    if len(shapes) != 1:
        return "; ".join(f"{count} ``{name}`` straps on {'/'.join(layers)}, "
                         f"{'/'.join(f'{w / 10000:g}' for w in widths)} um wide, "
                         f"{'/'.join(f'{p / 10000:g}' for p in pitches)} um pitch"
                         for name, (count, layers, widths, pitches) in sorted(supplies.items()))
    layers, widths, pitches = shapes.pop()
    return (f"{straps} straps on {'/'.join(layers)}, {'/'.join(f'{w / 10000:g}' for w in widths)} um wide, "
            f"{'/'.join(f'{p / 10000:g}' for p in pitches)} um pitch")


def table_rows(configs, args):
    reference = configs[0]
    rows = [
        ("Sign-off configuration", lambda c: f"``{c['name']}``"),
        ("Run", run_cell),
        ("Givens units", lambda c: str(c["units"])),
        ("``clk`` period", lambda c: f"{c['period_ns']:.3f} ns"),
        ("Subcarrier interval", lambda c: f"{c['bench']['cycles_per_subcarrier']:g} cycles, "
                                         f"{c['bench']['cycles_per_subcarrier'] * c['period_ns']:.1f} ns"),
        ("Latency, one subcarrier", lambda c: f"{c['bench']['latency_cycles']:g} cycles, "
                                             f"{c['bench']['latency_cycles'] * c['period_ns']:.0f} ns"),
        (f"20 MHz carriers in {args.window_us:g} us of the {args.slot_us:g} us slot", lambda c: slot_cell(c, args)),
        ("Outline", lambda c: f"{c['size'][0]:.3f} x {c['size'][1]:.3f} um"),
        ("Die area", lambda c: f"{grouped(c['signoff']['die_area_um2'])} um2"),
        ("Placed cells, taps and fill out", lambda c: grouped(c["signoff"]["placed_cells"])),
        ("Routed standard-cell area", lambda c: f"{grouped(c['signoff']['cell_area_um2'], 1)} um2"),
        ("SRAMs", lambda c: ", ".join(f"{count} ``{cell}``" for cell, count in c["macros"].items())
                            + f", {grouped(c['signoff']['macro_area_um2'], 1)} um2"),
        ("Signal pins", lambda c: f"{sum(c['pin_counts'].values())}: "
                                  + ", ".join(f"{c['pin_counts'][edge]} {edge} on {'/'.join(sorted(c['pin_layers'][edge]))}"
                                              for edge in EDGES if edge in c["pin_counts"])),
        ("Pins against the first column", lambda c: pin_match(c, reference)),
        ("Supply pins", supply_cell),
        ("Static drop, worst rail", lambda c: f"{c['signoff']['ir_drop_pct']:.2f}% "
                                              f"({c['signoff']['ir_drop_mv']:.1f} mV)"),
        ("Full-load standard-cell power, SS", lambda c: f"{c['power']['full']:.3f} mW"),
        ("Idle standard-cell power, SS", lambda c: f"{c['power']['idle']:.3f} mW ({c['power']['ratio']:.2f}%)"),
        ("Leakage at SS, idle and full-load windows",
         lambda c: f"{c['power']['leakage']['idle']:.3f} and {c['power']['leakage']['full-load']:.3f} mW"),
    ]
    return [[label] + [cell(config) for config in configs] for label, cell in rows]


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def table_lines(configs, args):
    rows = table_rows(configs, args)
    sources = ", ".join(f"{config['title']} from {config['build']}" for config in configs)
    lines = [f".. Written by scripts/configuration_table.py from the release outputs of each configuration",
             f".. ({sources}).", "",
             "The configurations are compared in the table below. Outline, pins and supply",
             "straps come from each hand-off abstract, cells and area from its sign-off",
             "run, the cycle figures from that run's workload simulation, and power from",
             "its own power check on the routed netlist with extracted parasitics.",
             "Power is that of the standard cells without the SRAMs. The run row names",
             "each configuration's sign-off run and the commit of its own checks.", ""]
    width = max(14, 72 // len(configs))
    lines += list_table(["Figure"] + [config["title"] for config in configs], rows,
                        [100 - width * len(configs)] + [width] * len(configs))
    return lines


# ----------------------------------------------------------------------------
# What the chip changes against the reference
# ----------------------------------------------------------------------------
def signed(value, unit, digits):
    return f"{value:+,.{digits}f} {unit}"


def floorplan_change(config, reference):
    if config is reference:
        return "reference"
    (width, height), (ref_width, ref_height) = config["size"], reference["size"]
    area, ref_area = config["signoff"]["die_area_um2"], reference["signoff"]["die_area_um2"]
    differences, _ = compare(reference["macro"], config["macro"])
    if not differences:
        return "none: the same outline, pins, layers and pin places"
    outline = ("the same outline" if (width, height) == (ref_width, ref_height) else
               f"the outline {signed(width - ref_width, 'um', 3)} in width and {signed(height - ref_height, 'um', 3)} "
               f"in height ({grouped(area)} against {grouped(ref_area)} um2, {100 * (area / ref_area - 1):+.1f}%)")
    return f"{outline}, {pin_match(config, reference)}: the abutment and channels are planned again"


def grid_change(config, reference):
    if config is reference:
        return "reference"
    if config["supplies"] == reference["supplies"]:
        return "none: the same supply straps"
    return f"{supply_cell(config)}, against {supply_cell(reference)}"


def clock_change(config, reference):
    if config is reference:
        return "reference"
    if abs(config["period_ns"] - reference["period_ns"]) < 0.0005:
        return "none"
    return (f"``clk`` at {1.0 / config['period_ns']:.2f} GHz ({config['period_ns']:.3f} ns), "
            f"with the configuration's Liberty models and SDC")


def power_change(config, reference):
    if config is reference:
        return "reference"
    power, ref_power = config["power"], reference["power"]
    return (f"full load {signed(power['full'] - ref_power['full'], 'mW', 3)} "
            f"({100 * (power['full'] / ref_power['full'] - 1):+.1f}%), "
            f"idle {signed(power['idle'] - ref_power['idle'], 'mW', 3)}, "
            f"leakage at full load {signed(power['leakage']['full-load'] - ref_power['leakage']['full-load'], 'mW', 3)}")


def change_lines(configs):
    if len(configs) < 2:
        return None
    reference = configs[0]
    rows = [("Floorplan", floorplan_change), ("Power grid", grid_change), ("Clock", clock_change),
            ("Standard-cell power at SS", power_change)]
    others = configs[1:]
    lines = [f".. Written by scripts/configuration_table.py from the same outputs as the table above.", "",
             f"What the chip's floorplan, power grid, clock and power budget must change for",
             f"each configuration, against the {reference['title']}, is given in the table",
             f"below, from the figures of the table above.", ""]
    width = max(20, 76 // len(others))
    lines += list_table(["Chip item"] + [config["title"] for config in others],
                        [[label] + [cell(config, reference) for config in others] for label, cell in rows],
                        [100 - width * len(others)] + [width] * len(others))
    return lines


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def write_table(doc, lines, table=TABLE):
    with open(doc) as text:
        original = text.read().split("\n")
    written = []
    found = 0
    skipping = False
    for line in original:
        if skipping:
            if line == END:
                skipping = False
                written.append(line)
            continue
        written.append(line)
        match = BEGIN.match(line)
        if match and match.group(1) == table:
            found += 1
            written += lines + [""]
            skipping = True
    if skipping:
        raise TableError(f"{doc}: the table {table} has no end line")
    if found != 1:
        raise TableError(f"{doc}: {found} places for the table {table}, expected one")
    if written != original:
        with open(doc, "w") as output:
            output.write("\n".join(written))
        print(f"{doc}: generated table {table} rewritten")
    else:
        print(f"{doc}: generated table {table} unchanged")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--configuration", nargs=3, action="append", required=True,
                        metavar=("NAME", "TITLE", "BUILD"),
                        help="sign-off configuration, column title and build folder, the reference first")
    parser.add_argument("--window-us", type=float, required=True, help="time of the slot that the block may use")
    parser.add_argument("--slot-us", type=float, required=True)
    parser.add_argument("--carrier-subcarriers", type=int, required=True,
                        help="subcarriers of one 20 MHz carrier in one slot")
    parser.add_argument("--doc", help="document with the table's place, else the table is printed")
    args = parser.parse_args()

    configs = [read_configuration(name, title, build) for name, title, build in args.configuration]
    lines = table_lines(configs, args)
    for config in configs:
        print(f"{config['name']}: {config['signoff_dir']} verdict {config['report']['verdict']}, "
              f"{config['carriers']} carriers, read-back {config['readback']}")
    changes = change_lines(configs)
    if changes is None:
        print(f"one configuration only: the table {CHANGES} is not written")
    if args.doc:
        write_table(args.doc, lines)
        if changes is not None:
            write_table(args.doc, changes, CHANGES)
    else:
        print("\n".join(lines + ([""] + changes if changes else [])))
    print("CONFIGURATION TABLE PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TableError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("CONFIGURATION TABLE FAIL")
        sys.exit(1)
