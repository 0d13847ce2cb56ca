#!/usr/bin/env python3
# ============================================================================
# handoff_tables.py  Integration tables generated from the hand-off views
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_check import (DESIGN, ReadbackError, read_arrivals, read_lef_macro, side_of,  # noqa: E402
                           summary)
from scan_chains import (CHAIN_COUNT, ChainError, clock_root, read_netlist, trace)  # noqa: E402

BEGIN = re.compile(r"^\.\. generated table: (\w+)$")
END = ".. end of generated table"
# Tables that scripts/configuration_table.py writes
OTHER_GENERATED = ("configurations", "configuration_changes")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def pin_runs(names):
    """Consecutive bits of one bus joined, as ch_data[8:7]."""
    runs = []
    for name in names:
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        last = runs[-1] if runs else None
        if last and last[0] == base and bit is not None and last[2] is not None and abs(bit - last[2]) == 1 \
                and last[3] in (0, bit - last[2]):
            last[3] = bit - last[2]
            last[2] = bit
        else:
            runs.append([base, bit, bit, 0])
    shown = []
    for base, first, last, _ in runs:
        if first is None:
            shown.append(f"``{base}``")
        elif first == last:
            shown.append(f"``{base}[{first}]``")
        else:
            shown.append(f"``{base}[{first}:{last}]``")
    return ", ".join(shown)


def buses_in_bit_order(pins, width, height):
    """Whether every bus of more than one bit rises or falls along its edge with its bit index."""
    buses = {}
    for name, pin in pins.items():
        match = BIT.match(name)
        if not match or pin["use"] in ("POWER", "GROUND"):
            continue
        side = side_of(pin["shapes"], width, height)
        along = 2 if side in ("west", "east") else 1
        centre = (min(shape[along] for shape in pin["shapes"]) + max(shape[along + 2] for shape in pin["shapes"])) / 2
        buses.setdefault(match.group(1), []).append((int(match.group(2)), centre))
    for bits in buses.values():
        steps = [high[1] - low[1] for low, high in zip(sorted(bits), sorted(bits)[1:])]
        if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            return False
    return True


def pin_table(lef):
    (width, height), pins = read_lef_macro(lef)
    ports = {}
    edges = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = side_of(pin["shapes"], width, height)
        along = 2 if side in ("west", "east") else 1
        centre = (min(shape[along] for shape in pin["shapes"]) + max(shape[along + 2] for shape in pin["shapes"])) / 2
        layers = {shape[0] for shape in pin["shapes"]}
        match = BIT.match(name)
        base = match.group(1) if match else name
        ports.setdefault(base, []).append((centre, side, layers))
        edges.setdefault(side, []).append((centre, name, layers))
    order_key = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows = []
    for base, bits in ports.items():
        sides = {side for _, side, _ in bits}
        if len(sides) != 1:
            raise ReadbackError(f"port {base} spans the sides {sorted(sides)}")
        side = sides.pop()
        centres = sorted(centre for centre, _, _ in bits)
        layers = set().union(*(layer for _, _, layer in bits))
        rows.append((order_key[side], centres[0], [f"``{base}``", side, "/".join(sorted(layers)), str(len(bits)),
                                                   f"{centres[0]:.3f} to {centres[-1]:.3f}"]))
    rows.sort(key=lambda row: (row[0], row[1]))
    depths = set()
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            for _, x1, y1, x2, y2 in pin["shapes"]:
                depths.add(round(x2 - x1 if side_of([("", x1, y1, x2, y2)], width, height) in ("west", "east")
                                 else y2 - y1, 3))
    lines = ["The ports are listed in the table below, by edge. Positions are pin centres",
             "along the edge, in um from the die's south-west corner. Every pin reaches",
             f"{'/'.join(f'{depth:g}' for depth in sorted(depths))} um into the die from its edge."] + [""]
    lines += list_table(["Port", "Edge", "Layer", "Pins", "Position (um)"], [row[2] for row in rows],
                        [20, 10, 10, 10, 30])
    order_rows = []
    for side in sorted(edges, key=lambda side: order_key[side]):
        found = sorted(edges[side])
        layers = set().union(*(layer for _, _, layer in found))
        start = "south" if side in ("west", "east") else "west"
        order_rows.append([side, "/".join(sorted(layers)), str(len(found)),
                           f"from the {start} end: " + pin_runs([name for _, name, _ in found])])
    if buses_in_bit_order(pins, width, height):
        lines += ["", "The order of the pins along each edge is given in the table below. Each bus",
                  "is placed in bit order along its edge, and a run such as ``ch_data[0:127]``",
                  "lists adjacent pins."] + [""]
    else:
        lines += ["", "The order of the pins along each edge is given in the table below. The pin",
                  "placer put each pin near the logic that it serves, so buses are",
                  "not in bit order, and a run such as ``ch_data[8:7]`` lists adjacent pins."] + [""]
    lines += list_table(["Edge", "Layer", "Pins", "Order"], order_rows, [8, 8, 8, 76])
    return lines


def supply_table(lef):
    (width, height), pins = read_lef_macro(lef)
    rows = []
    for name in ("VDD", "VSS"):
        shapes = sorted(pins[name]["shapes"], key=lambda shape: shape[1])
        layers = "/".join(sorted({shape[0] for shape in shapes}))
        widths = {round(shape[3] - shape[1], 3) for shape in shapes}
        lefts = [shape[1] for shape in shapes]
        pitches = {round(b - a, 3) for a, b in zip(lefts, lefts[1:])}
        extent = f"{min(shape[2] for shape in shapes):.3f} to {max(shape[4] for shape in shapes):.3f}"
        rows.append([f"``{name}``", pins[name]["use"].lower(), layers, str(len(shapes)),
                     "/".join(f"{value:.3f}" for value in sorted(widths)),
                     f"{lefts[0]:.3f} to {lefts[-1]:.3f}", "/".join(f"{value:.3f}" for value in sorted(pitches)),
                     extent])
    lines = ["The supply pins are listed in the table below. Each is a set of vertical",
             "straps, with x of the left edge of each strap and y of their extent, in um."] + [""]
    lines += list_table(["Net", "Use", "Layer", "Straps", "Width (um)", "Left edges x (um)", "Pitch (um)",
                         "Extent y (um)"], rows, [8, 8, 8, 8, 10, 22, 10, 18])
    return lines


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
def clock_tree_paths(lib):
    with open(lib) as text:
        body = text.read()
    templates = dict(re.findall(r'lu_table_template\((\w+)\) \{\s*variable_1 : \w+;\s*index_1\("([^"]*)"\)', body))
    found = {}
    for clock in ("clk", "ctl_clk"):
        pin = re.search(rf'pin\("{clock}"\) \{{(.*?)\n    \}}', body, re.S)
        if not pin:
            raise ReadbackError(f"{lib}: no pin {clock}")
        for kind in ("min", "max"):
            group = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\) \{{\s*"
                              rf'values\("([^"]*)"\)', pin.group(1))
            if not group:
                raise ReadbackError(f"{lib}: no {kind} clock tree path on {clock}")
            index = float(templates[group.group(1)].split(",")[0])
            found[(clock, kind)] = (float(group.group(2).split(",")[0]), index)
    return found


def clock_table(views):
    rows = []
    for corner, suffix in (("SS", "ss"), ("FF", "ff")):
        arrivals = read_arrivals(os.path.join(views, f"clock_arrival_func_{suffix}.tsv"))
        paths = clock_tree_paths(os.path.join(views, f"{DESIGN}_{suffix}.lib"))
        for clock in ("clk", "ctl_clk"):
            low, mean, high, count = summary(arrivals[clock].values())
            rows.append([f"``{clock}``", corner, str(count), f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}",
                         f"{paths[(clock, 'min')][0]:.1f} / {paths[(clock, 'max')][0]:.1f}"])
    lines = ["The insertion delay of each clock is given in the table below, in ps. It is",
             "measured from the clock pin to the clock pin of every edge-triggered",
             "register, midway between the early and the late arrival, on the sign-off",
             "parasitics with the pin driven by ``BUFx4_ASAP7_75t_L``. SRAMs, clock gates",
             "and the lockup latch are left out. The last column gives the models' early",
             "and late clock tree paths for a clock edge of no slew at the pin, without",
             "the driver."] + [""]
    lines += list_table(["Clock", "Corner", "Registers", "Min", "Mean", "Max", "Model early / late"],
                        rows, [10, 8, 10, 10, 10, 10, 20])
    return lines


# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*"
                   r"-reference_pin \[get_pins \{([^}]*)\}\] \[get_ports \{([^}]*)\}\]$")


def budget_table(views):
    groups = {}
    references = {}
    with open(os.path.join(views, f"{DESIGN}_func_ss.sdc")) as text:
        for line in text:
            match = DELAY.match(line.strip())
            if not match:
                continue
            direction, value, clock, side, reference, port = match.groups()
            prefix = port.split("_")[0] + "_"
            if port in ("scan_en",) or port.startswith("scan_in"):
                prefix = "scan_in, scan_en" if not port.startswith("scan_in[0]") else "scan_in[0]"
            elif port.startswith("scan_out"):
                prefix = "scan_out"
            key = (prefix, clock)
            groups.setdefault(key, {}).setdefault((direction, side), set()).add(float(value))
            references[clock] = reference
    if not groups:
        raise ReadbackError("no port delay with a reference pin in the functional SDC")
    rows = []
    for (prefix, clock), values in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        def shown(direction, side):
            found = values.get((direction, side))
            return "/".join(f"{value:g}" for value in sorted(found)) if found else "-"
        rows.append([f"``{prefix}``" if "," not in prefix else prefix, f"``{clock}``",
                     shown("input", "max"), shown("input", "min"), shown("output", "max"), shown("output", "min")])
    lines = ["The budgets of the functional SDC are listed in the table below, in ps from",
             "the clock arrival at the reference register of each clock, which is the",
             "register nearest the mean arrival at SS:"] + [""]
    lines += [f"* ``{clock}``: ``{references[clock]}``" for clock in sorted(references)] + [""]
    lines += list_table(["Ports", "Clock", "Input max", "Input min", "Output max", "Output min"],
                        rows, [22, 12, 12, 12, 12, 12])
    return lines


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def scan_table(views):
    instances, drivers, aliases = read_netlist(os.path.join(views, f"{DESIGN}.v"))
    rows = []
    lengths = []
    for chain in range(CHAIN_COUNT):
        elements, inversions = trace(instances, drivers, aliases, chain)
        flops = [name for kind, name, _ in elements if kind == "flop"]
        roots = [clock_root(instances[name]["pins"]["CLK"], instances, drivers, aliases) for name in flops]
        latches = [index for index, (kind, _, _) in enumerate(elements) if kind == "latch"]
        control = roots.count("ctl_clk")
        lockup = "-"
        if latches:
            lockup = f"after flop {sum(1 for kind, _, _ in elements[:latches[0]] if kind == 'flop')}"
        lengths.append(len(flops))
        rows.append([str(chain), f"``{roots[0]}``", str(len(flops)), str(control), lockup,
                     "inverted" if inversions % 2 else "true"])
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) / mean for length in lengths) * 100
    lines = [f"The chains are listed in the table below, traced in the hand-off netlist from",
             f"``scan_in[i]`` to ``scan_out[i]``. The mean length is {mean:.1f} flip-flops, and",
             f"the longest departure from it is {spread:.1f}%. The clock column names the",
             "clock of the first flip-flop, on which the chain's ``scan_in`` is timed."] + [""]
    lines += list_table(["Chain", "Clock at scan_in", "Flip-flops", "ctl_clk flip-flops", "Lockup latch",
                         "scan_out against scan_in"], rows, [8, 16, 12, 16, 16, 20])
    return lines


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--readback", required=True, help="read-back report, which must have passed")
    parser.add_argument("--run", required=True, help="the run that the figures come from")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--suffix", default="", help="ending of the grade's table names, empty for the 1.0 GHz grade")
    parser.add_argument("--tables", default="pins,supplies,clocks,budgets,scan",
                        help="the tables of this grade, by comma")
    args = parser.parse_args()

    with open(args.readback) as text:
        last = text.read().rstrip()
        if not (last.endswith("HANDOFF CHECK PASS") or last.endswith("HANDOFF CHECK OPEN")):
            raise ReadbackError(f"{args.readback} did not pass, so no table is generated")
    lef = os.path.join(args.views, f"{DESIGN}.lef")
    generators = {"pins": lambda: pin_table(lef), "supplies": lambda: supply_table(lef),
                  "clocks": lambda: clock_table(args.views), "budgets": lambda: budget_table(args.views),
                  "scan": lambda: scan_table(args.views)}
    chosen = args.tables.split(",")
    unknown = sorted(set(chosen) - set(generators))
    if unknown:
        raise ReadbackError(f"no generator for the tables {unknown}")
    tables = {name + args.suffix: generators[name]() for name in chosen}

    with open(args.doc) as text:
        lines = text.read().split("\n")
    written = []
    found = set()
    skipping = False
    for line in lines:
        if skipping:
            if line == END:
                skipping = False
                written.append(line)
            continue
        written.append(line)
        match = BEGIN.match(line)
        if match:
            name = match.group(1)
            if name not in tables:
                # A table of another configuration stays as it is, and so
                # does the configuration table, which has a generator of its
                # own.
                if any(name.startswith(base) for base in generators) or name in OTHER_GENERATED:
                    continue
                raise ReadbackError(f"{args.doc}: no generator for the table {name}")
            found.add(name)
            written += [f".. Written by scripts/handoff_tables.py from {args.run}.", ""]
            written += tables[name] + [""]
            skipping = True
    if skipping:
        raise ReadbackError(f"{args.doc}: a generated table has no end line")
    missing = sorted(set(tables) - found)
    if missing:
        raise ReadbackError(f"{args.doc}: no place for the tables {missing}")
    text = "\n".join(written)
    if text != "\n".join(lines):
        with open(args.doc, "w") as output:
            output.write(text)
        print(f"{args.doc}: generated tables {', '.join(sorted(found))} rewritten")
    else:
        print(f"{args.doc}: generated tables unchanged")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadbackError, ChainError, OSError, KeyError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
