#!/usr/bin/env python3
# ============================================================================
# power_hierarchy.py  Window power by block, clock tree and Vt
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

SUM_TOLERANCE = 0.005
CLOCK_PORTS   = ("clk", "ctl_clk")
GATE_INPUT    = "CLK"
GATE_OUTPUT   = "GCLK"
FLAVOURS      = (("_L", "LVT"), ("_R", "RVT"), ("_SL", "SLVT"))
CLASSES       = ("registers", "clock cells", "other logic")
HEADER_KEYS   = ("design", "parasitics", "activity", "corner", "conditions")
TSV_HEADER    = re.compile(r"^#\s+(design|parasitics|activity|corner|conditions|instances|total|end)\s+(.*)$")
REPORT_HEADER = re.compile(r"^(design|parasitics|activity|corner|conditions|instances)\s+(.*)$")
GROUP_LINE    = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%\s*$")
STATEMENT     = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN           = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION   = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*$")
KEYWORDS      = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
UNIT_KEY      = re.compile(r"^(gen_unit\[\d+\]\.u_unit)\.")
LANE_KEY      = re.compile(r"^(u_sequencer\.g_unit\[\d+\])\.")

# Row order and titles of the blocks. A block that is not listed here gets a
# row of its own after them, so that a new block is never dropped.
BLOCKS = (
    ("u_input_buffer",  "Input buffer"),
    ("u_sequencer",     "Sequencer"),
    ("u_dispatch",      "Dispatch"),
    ("u_result_bus",    "Result bus"),
    ("u_output_banks",  "Output banks"),
    ("u_output_reader", "Output reader"),
    ("u_reg_port",      "Register port"),
    ("u_reg_file",      "Register port"),
    ("u_compute_reset", "Resets"),
    ("u_control_reset", "Resets"),
    ("gen_unit",        "Givens units"),
)
FREE_TREE  = "clock tree above the gates"
SPARES     = "spare cells"
SHARED     = "shared by several blocks"
PORT_ONLY  = "drives output ports only"
NO_LOAD    = "drives no load"
LEFT_OVER  = (FREE_TREE, SPARES, SHARED, PORT_ONLY, NO_LOAD)
SPARE_KEY  = re.compile(r"^spare_\d+_")


class HierarchyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_instances(path):
    header = {}
    rows = {}
    columns = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            match = TSV_HEADER.match(line)
            if match:
                header[match.group(1)] = match.group(2).strip()
                continue
            if columns is None:
                columns = line.split("\t")
                if columns != ["instance", "master", "internal", "switching", "leakage"]:
                    raise HierarchyError(f"{path}:{number}: unexpected column line '{line}'")
                continue
            if "end" in header:
                raise HierarchyError(f"{path}:{number}: line after the end line")
            fields = line.split("\t")
            if len(fields) != 5:
                raise HierarchyError(f"{path}:{number}: {len(fields)} fields, expected 5")
            name, master = fields[0], fields[1]
            try:
                power = tuple(1000.0 * float(value) for value in fields[2:])
            except ValueError:
                raise HierarchyError(f"{path}:{number}: power is not a number in '{line}'")
            if name in rows:
                raise HierarchyError(f"{path}:{number}: instance {name} listed twice")
            rows[name] = (master, power)
    for key in HEADER_KEYS + ("instances", "total", "end"):
        if key not in header:
            raise HierarchyError(f"{path}: no {key} line")
    for key in ("instances", "end"):
        if int(header[key]) != len(rows):
            raise HierarchyError(f"{path}: {key} line gives {header[key]} instances, {len(rows)} listed")
    return header, rows


def read_masters(path):
    masters = {}
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0].split("\t") != ["master", "kind", "outputs"]:
        raise HierarchyError(f"{path}: no column line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("macro", "clock_gate", "register", "buffer",
                                                 "inverter", "logic"):
            raise HierarchyError(f"{path}:{number}: cannot parse '{line}'")
        masters[fields[0]] = {"kind": fields[1], "outputs": set(filter(None, fields[2].split(",")))}
    return masters


def read_report(path):
    header = {}
    groups = {}
    with open(path) as text:
        for line in text:
            match = REPORT_HEADER.match(line)
            if match:
                header[match.group(1)] = match.group(2).strip()
                continue
            match = GROUP_LINE.match(line)
            if match:
                groups[match.group(1)] = [1000.0 * float(value) for value in match.groups()[1:]]
    for name in ("Total", "Macro"):
        if name not in groups:
            raise HierarchyError(f"{path}: no {name} line")
    for name in HEADER_KEYS:
        if name not in header:
            raise HierarchyError(f"{path}: no {name} line")
    header["parasitics"] = re.sub(r"^read from\s+", "", header["parasitics"])
    cells = [total - macro for total, macro in zip(groups["Total"], groups["Macro"])]
    return header, groups, cells


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise HierarchyError(f"netlist: unclosed concatenation '{expression[:60]}'")
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = part.strip()
        if not part or "'" in part:
            continue
        names.append(part[1:].strip() if part.startswith("\\") else part)
    return names


def read_netlist(path, masters):
    with open(path) as text:
        source = re.sub(r"//[^\n]*", "", text.read())
    modules = source.count("endmodule")
    if modules != 1:
        raise HierarchyError(f"{path}: {modules} modules, expected one flat module")
    body = source[source.index(";") + 1:source.index("endmodule")]

    ports = {}
    instances = {}
    for statement in body.split(";"):
        if not statement.strip() or statement.split()[0] == "wire":
            continue
        match = DECLARATION.match(statement)
        if match:
            direction, high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            raise HierarchyError(f"{path}: cannot parse statement '{statement.strip()[:80]}'")
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        if master not in masters:
            raise HierarchyError(f"{path}: master {master} of {name} is not in the master table")
        pins = [(pin, nets) for pin, nets in
                ((pin, net_names(expression)) for pin, expression in PIN.findall(connections)) if nets]
        instances[name] = (master, pins)

    drivers = {}
    loads = {}
    port_loads = set()
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = None
        elif direction == "output":
            port_loads.add(port)
    for name, (master, pins) in instances.items():
        outputs = masters[master]["outputs"]
        for pin, nets in pins:
            for net in nets:
                if pin in outputs:
                    if net in drivers:
                        raise HierarchyError(f"{path}: net {net} has two drivers")
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads, port_loads


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
def block_of(name):
    if "." not in name:
        return None
    for pattern in (UNIT_KEY, LANE_KEY):
        match = pattern.match(name)
        if match:
            return match.group(1)
    return name.split(".")[0]


def block_order(key):
    top = key.split(".")[0].split("[")[0]
    for position, (prefix, _) in enumerate(BLOCKS):
        if top == prefix:
            index = re.findall(r"\[(\d+)\]", key)
            return (position, key.count("."), int(index[0]) if index else -1, key)
    if key in LEFT_OVER:
        return (len(BLOCKS) + 1 + LEFT_OVER.index(key), 0, 0, key)
    return (len(BLOCKS), 0, 0, key)


def block_title(key):
    top = key.split(".")[0].split("[")[0]
    for prefix, title in BLOCKS:
        if top == prefix:
            return title
    if key in LEFT_OVER:
        return "Not in one block"
    return "Other"


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
def output_nets(instance, netlist, masters):
    master, pins = netlist["instances"][instance]
    outputs = masters[master]["outputs"]
    return [net for pin, nets in pins if pin in outputs for net in nets]


def trace_clocks(netlist, masters):
    """Free tree by level from each clock port, the gates that hang on it and
    the tree below each of those gates."""
    loads = netlist["loads"]
    kind = {name: masters[master]["kind"] for name, (master, _) in netlist["instances"].items()}
    free = {}
    first_gates = {}
    ungated = {}
    others = []
    for port in CLOCK_PORTS:
        if port not in netlist["drivers"]:
            raise HierarchyError(f"netlist: no clock port {port}")
        frontier = [port]
        level = 0
        while frontier:
            following = []
            for net in frontier:
                for instance, pin in loads.get(net, []):
                    if kind[instance] in ("buffer", "inverter"):
                        free[instance] = (port, level)
                        following += output_nets(instance, netlist, masters)
                    elif kind[instance] == "clock_gate" and pin == GATE_INPUT:
                        first_gates[instance] = (port, level)
                    elif kind[instance] == "register":
                        ungated[(port, level)] = ungated.get((port, level), 0) + 1
                    elif kind[instance] == "macro":
                        continue
                    else:
                        others.append((instance, pin, net))
            frontier = following
            level += 1

    below = {}
    for gate in first_gates:
        buffers, nested, registers = [], [], 0
        stack = output_nets(gate, netlist, masters)
        while stack:
            net = stack.pop()
            for instance, pin in loads.get(net, []):
                if kind[instance] in ("buffer", "inverter"):
                    buffers.append(instance)
                    stack += output_nets(instance, netlist, masters)
                elif kind[instance] == "clock_gate" and pin == GATE_INPUT:
                    nested.append(instance)
                    stack += output_nets(instance, netlist, masters)
                elif kind[instance] == "register":
                    registers += 1
                elif kind[instance] != "macro":
                    others.append((instance, pin, net))
        below[gate] = {"buffers": buffers, "nested": nested, "registers": registers}

    # A buffer whose every load is an SRAM pin is the SRAM's own clock buffer,
    # reported apart from the tree that it hangs on.
    sram = {}
    candidates = list(free) + [buffer for item in below.values() for buffer in item["buffers"]]
    for instance in candidates:
        nets = output_nets(instance, netlist, masters)
        sinks = [load for net in nets for load in loads.get(net, [])]
        if sinks and all(kind[load] == "macro" for load, _ in sinks):
            source = free[instance] if instance in free else None
            if source is not None:
                where = f"{source[0]} tree, level {source[1]}"
            else:
                where = next(f"below {gate}" for gate, item in below.items() if instance in item["buffers"])
            sram[instance] = {"where": where, "macros": sorted({load for load, _ in sinks})}
    for instance in sram:
        free.pop(instance, None)
    for item in below.values():
        item["buffers"] = [buffer for buffer in item["buffers"] if buffer not in sram]
    return {"free": free, "gates": first_gates, "below": below, "sram": sram, "ungated": ungated,
            "others": others}


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
def attribute(netlist, clocks, masters):
    """Block of every instance. A cell with no block in its name takes the
    blocks of the nearest named instances that its outputs reach."""
    instances = netlist["instances"]
    drivers = netlist["drivers"]
    owner = {}
    reached = {}
    frontier = []
    for name in instances:
        block = block_of(name)
        if block is not None:
            owner[name] = {block}
            reached[name] = 0
            frontier.append(name)
    for name in clocks["free"]:
        owner[name] = {FREE_TREE}
        reached[name] = 0

    # Spare groups keep their own row, used or not, and pass it to no driver
    for name in instances:
        if SPARE_KEY.match(name):
            owner[name] = {SPARES}
            reached[name] = 0

    level = 0
    while frontier:
        level += 1
        found = {}
        for load in frontier:
            _, pins = instances[load]
            outputs = masters[instances[load][0]]["outputs"]
            for pin, nets in pins:
                if pin in outputs:
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    if driver is None:
                        continue
                    source = driver[0]
                    if source in reached and reached[source] < level:
                        continue
                    found.setdefault(source, set()).update(owner[load])
        for source, blocks in found.items():
            owner[source] = blocks
            reached[source] = level
        frontier = list(found)

    # Cells that reach no named instance drive ports, or nothing.
    loads = netlist["loads"]
    port_loads = netlist["port_loads"]
    left = [name for name in instances if name not in owner]
    reaches_port = {}
    for name in left:
        stack, seen, found = [name], {name}, False
        while stack and not found:
            cell = stack.pop()
            for net in output_nets(cell, netlist, masters):
                if net in port_loads:
                    found = True
                for load, _ in loads.get(net, []):
                    if load not in seen and load not in owner:
                        seen.add(load)
                        stack.append(load)
        reaches_port[name] = found
    rows = {}
    for name in instances:
        if name in owner:
            blocks = owner[name]
            rows[name] = next(iter(blocks)) if len(blocks) == 1 else SHARED
        else:
            rows[name] = PORT_ONLY if reaches_port[name] else NO_LOAD
    return rows, owner


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def flavour_of(master):
    for suffix, name in sorted(FLAVOURS, key=lambda item: -len(item[0])):
        if master.endswith(suffix):
            return name
    raise HierarchyError(f"master {master} has no Vt suffix")


def add(total, power):
    return [a + b for a, b in zip(total, power)]


def analyse(instance_path, master_path, report_path, netlist_path):
    header, power = read_instances(instance_path)
    masters = read_masters(master_path)
    report_header, groups, report_cells = read_report(report_path)
    for key in HEADER_KEYS:
        if header[key] != report_header[key]:
            raise HierarchyError(f"{key} differs: {header[key]} in {instance_path}, "
                                 f"{report_header[key]} in {report_path}")

    instances, drivers, loads, port_loads = read_netlist(netlist_path, masters)
    missing = sorted(set(instances) - set(power))
    extra = sorted(set(power) - set(instances))
    if missing or extra:
        raise HierarchyError(f"{len(missing)} netlist instances without power (first {missing[:3]}), "
                             f"{len(extra)} powered instances not in the netlist (first {extra[:3]})")
    for name, (master, _) in instances.items():
        if power[name][0] != master:
            raise HierarchyError(f"{name}: master {master} in the netlist, {power[name][0]} in {instance_path}")

    netlist = {"instances": instances, "drivers": drivers, "loads": loads, "port_loads": port_loads}
    clocks = trace_clocks(netlist, masters)
    rows, owner = attribute(netlist, clocks, masters)
    kind = {name: masters[master]["kind"] for name, (master, _) in instances.items()}
    cells = [name for name in instances if kind[name] != "macro"]

    # Zero leakage on a master that leaks elsewhere in the same window
    leaking = {power[name][0] for name in cells if power[name][1][2] > 0.0}
    silent = {name for name in cells if power[name][1][2] == 0.0 and power[name][0] in leaking}

    blocks = {SPARES: {"cells": 0, "registers": 0, "attributed": 0, "silent": 0, "power": [0.0, 0.0, 0.0]}}
    for name in cells:
        row = blocks.setdefault(rows[name], {"cells": 0, "registers": 0, "attributed": 0, "silent": 0,
                                             "power": [0.0, 0.0, 0.0]})
        row["cells"] += 1
        row["registers"] += kind[name] == "register"
        row["attributed"] += block_of(name) is None and rows[name] not in LEFT_OVER
        row["silent"] += name in silent
        row["power"] = add(row["power"], power[name][1])

    clock_cells = set(clocks["free"]) | set(clocks["gates"]) | set(clocks["sram"])
    for item in clocks["below"].values():
        clock_cells |= set(item["buffers"]) | set(item["nested"])
    vt = {}
    for name in cells:
        master = power[name][0]
        group = ("registers" if kind[name] == "register" else
                 "clock cells" if name in clock_cells or kind[name] == "clock_gate" else "other logic")
        row = vt.setdefault((flavour_of(master), group), {"cells": 0, "power": [0.0, 0.0, 0.0]})
        row["cells"] += 1
        row["power"] = add(row["power"], power[name][1])

    # Every table must add up to the report's standard-cell total, and the
    # clock cells to its clock group.
    target = report_cells[3]
    sums = {"by block": (sum(sum(row["power"]) for row in blocks.values()), target),
            "by Vt": (sum(sum(row["power"]) for row in vt.values()), target),
            "instance table": (sum(sum(power[name][1]) for name in cells), target),
            "clock cells": (sum(sum(power[name][1]) for name in clock_cells), groups["Clock"][3])}
    return {"header": header, "report": report_path, "instances": instance_path, "power": power,
            "kind": kind, "rows": rows, "owner": owner, "blocks": blocks, "clocks": clocks, "vt": vt,
            "cells": cells, "silent": silent, "target": target, "groups": groups, "sums": sums,
            "others": clocks["others"]}


def total_of(names, power):
    result = [0.0, 0.0, 0.0]
    for name in names:
        result = add(result, power[name][1])
    return result


def milliwatts(values):
    return [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"]


def block_rows(result, extra=False):
    rows = []
    for key in sorted(result["blocks"], key=block_order):
        row = result["blocks"][key]
        line = [block_title(key), key, str(row["cells"]), str(row["registers"])]
        if extra:
            line += [str(row["attributed"]), str(row["silent"])]
        rows.append(line + milliwatts(row["power"]))
    total = [0.0, 0.0, 0.0]
    for row in result["blocks"].values():
        total = add(total, row["power"])
    line = ["All", "", str(sum(row["cells"] for row in result["blocks"].values())),
            str(sum(row["registers"] for row in result["blocks"].values()))]
    if extra:
        line += [str(sum(row["attributed"] for row in result["blocks"].values())), str(len(result["silent"]))]
    rows.append(line + milliwatts(total))
    return rows


def level_rows(result):
    power = result["power"]
    levels = {}
    for name, (port, level) in result["clocks"]["free"].items():
        levels.setdefault((port, level), {"cells": [], "gates": 0})["cells"].append(name)
    for name, (port, level) in result["clocks"]["gates"].items():
        levels.setdefault((port, level), {"cells": [], "gates": 0})["gates"] += 1
    for key in result["clocks"]["ungated"]:
        levels.setdefault(key, {"cells": [], "gates": 0})
    rows = []
    for port, level in sorted(levels, key=lambda item: (CLOCK_PORTS.index(item[0]), item[1])):
        item = levels[(port, level)]
        rows.append([port, str(level), str(len(item["cells"]))] + milliwatts(total_of(item["cells"], power))
                    + [str(item["gates"]), str(result["clocks"]["ungated"].get((port, level), 0))])
    return rows


def gate_group(result, gate):
    if "." in gate:
        return gate
    blocks = result["owner"].get(gate, set())
    block = next(iter(blocks)) if len(blocks) == 1 else SHARED
    return f"inferred gates of {block}"


def gate_rows(result, grouped):
    power = result["power"]
    groups = {}
    for gate, (port, level) in result["clocks"]["gates"].items():
        key = gate_group(result, gate) if grouped else gate
        item = groups.setdefault(key, {"port": port, "levels": set(), "gates": [], "buffers": [],
                                       "nested": [], "registers": 0})
        item["levels"].add(level)
        item["gates"].append(gate)
        below = result["clocks"]["below"][gate]
        item["buffers"] += below["buffers"]
        item["nested"] += below["nested"]
        item["registers"] += below["registers"]

    def order(key):
        name = key.replace("inferred gates of ", "")
        return (key.startswith("inferred"), block_order(name if name in result["blocks"] else key))

    rows = []
    for key in sorted(groups, key=order):
        item = groups[key]
        own = sum(total_of(item["gates"], power))
        tree = sum(total_of(item["buffers"] + item["nested"], power))
        levels = ",".join(str(level) for level in sorted(item["levels"]))
        rows.append([key, item["port"], levels, str(len(item["gates"])), str(len(item["buffers"])),
                     str(len(item["nested"])), str(item["registers"]), f"{own:.3f}", f"{tree:.3f}",
                     f"{own + tree:.3f}"])
    return rows


def sram_rows(result):
    power = result["power"]
    rows = []
    for name in sorted(result["clocks"]["sram"]):
        item = result["clocks"]["sram"][name]
        rows.append([name, power[name][0], ", ".join(item["macros"]), item["where"],
                     f"{sum(power[name][1]):.3f}"])
    return rows


def vt_rows(result):
    rows = []
    count = len(result["cells"])
    for _, flavour in FLAVOURS:
        for group in CLASSES:
            row = result["vt"].get((flavour, group), {"cells": 0, "power": [0.0, 0.0, 0.0]})
            rows.append([flavour, group, str(row["cells"]), f"{100.0 * row['cells'] / count:.1f}%",
                         f"{row['power'][2]:.3f}", f"{sum(row['power']):.3f}"])
    leakage = sum(row["power"][2] for row in result["vt"].values())
    total = sum(sum(row["power"]) for row in result["vt"].values())
    rows.append(["All", "", str(count), "100.0%", f"{leakage:.3f}", f"{total:.3f}"])
    return rows


def check_sums(result):
    lines = []
    failed = []
    for name, (value, target) in result["sums"].items():
        share = abs(value - target) / max(target, 1e-9)
        state = "within" if share <= SUM_TOLERANCE else "over"
        against = "the clock group" if name == "clock cells" else "the cells"
        lines.append(f"sum {name:<15} {value:8.4f} mW against {target:8.4f} mW of {against}, "
                     f"{100 * share:.3f}% {state} {100 * SUM_TOLERANCE:.1f}%")
        if share > SUM_TOLERANCE:
            failed.append(name)
    return lines, failed


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def text_table(header, rows, numeric_from):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = []
    for row in [header] + rows:
        cells = [f"{cell:>{width}}" if index >= numeric_from else f"{cell:<{width}}"
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


BLOCK_HEADER = ["Block", "Instance", "Cells", "Registers", "Internal", "Switching", "Leakage", "Total"]
LEVEL_HEADER = ["Clock", "Level", "Cells", "Internal", "Switching", "Leakage", "Total", "Gates",
                "Registers"]
GATE_HEADER  = ["Gate", "Clock", "Level", "Gates", "Buffers below", "Nested gates", "Registers",
                "Gate (mW)", "Below (mW)", "Total (mW)"]
SRAM_HEADER  = ["Buffer", "Master", "SRAM", "Driven from", "Total (mW)"]
VT_HEADER    = ["Flavour", "Class", "Cells", "Share", "Leakage (mW)", "Total (mW)"]


def relative(path):
    path = os.path.normpath(path)
    here = os.getcwd() + os.sep
    return path[len(here):] if path.startswith(here) else path


def full_section(title, result):
    header = result["header"]
    lines = ["=" * 78, title, "=" * 78,
             f"instances   {result['instances']}",
             f"report      {result['report']}",
             f"design      {header['design']}",
             f"parasitics  {header['parasitics']}",
             f"activity    {header['activity']}",
             f"corner      {header['corner']}, {header['conditions']}",
             f"cells       {len(result['cells'])} standard cells, "
             f"{len(result['power']) - len(result['cells'])} macros left out", ""]
    sums, failed = check_sums(result)
    lines += sums + [""]

    lines += ["By block (mW). Attributed counts the cells without a block in their name that take",
              "the block of the nearest named instances that they drive. No leakage counts the cells",
              "with zero leakage on a master that leaks elsewhere in the window.", ""]
    lines += text_table(BLOCK_HEADER[:4] + ["Attributed", "No leakage"] + BLOCK_HEADER[4:],
                        block_rows(result, extra=True), 2)
    lines += [""]

    lines += ["Clock tree above the gates by level (mW)", ""]
    lines += text_table(LEVEL_HEADER, level_rows(result), 1)
    lines += ["", "Gates on the free tree, grouped, with the tree below each", ""]
    lines += text_table(GATE_HEADER, gate_rows(result, grouped=True), 1)
    lines += ["", "Gates on the free tree, one by one", ""]
    lines += text_table(GATE_HEADER, gate_rows(result, grouped=False), 1)
    lines += ["", "SRAM clock buffers", ""]
    lines += text_table(SRAM_HEADER, sram_rows(result), 4)
    others = result["others"]
    lines += ["", f"other loads on clock nets: {len(others)}"]
    lines += [f"  {instance}/{pin} on {net}" for instance, pin, net in others]
    lines += ["", "By Vt flavour", ""]
    lines += text_table(VT_HEADER, vt_rows(result), 2)

    lines += ["", "Cells not in one block", ""]
    spares = sorted(name for name in result["cells"] if result["rows"][name] == SPARES)
    lines.append(f"{SPARES}: {len(spares)} in {len({SPARE_KEY.match(name).group(0) for name in spares})} groups")
    for key in (SHARED, PORT_ONLY, NO_LOAD):
        names = sorted(name for name in result["cells"] if result["rows"][name] == key)
        lines.append(f"{key}: {len(names)}")
        for name in names:
            blocks = result["owner"].get(name)
            detail = f"  {', '.join(sorted(blocks))}" if blocks else ""
            lines.append(f"  {name}  {result['power'][name][0]}  {sum(result['power'][name][1]):.4f} mW{detail}")
    return lines + [""], failed


def wrap(text):
    # Figures and their units stay on one line.
    protected = re.sub(r"(\d) (V|C|mW)\b", "\\1\0\\2", text)
    return [line.replace("\0", " ") for line in textwrap.wrap(protected, 78, break_on_hyphens=False)]


def write_rst(path, args, result):
    header = result["header"]
    sums, _ = check_sums(result)
    target = result["target"]
    worst = max(abs(value - total) / max(total, 1e-9) for value, total in result["sums"].values())
    lines = [
        ".. " + "=" * 76,
        f".. {os.path.basename(path)}  Idle power by block, clock tree and Vt",
        ".. " + "=" * 76,
        ".. Generated by scripts/power_hierarchy.py at every make check_power. Do not edit.",
        "",
    ]
    lines += wrap(f"These tables were made at commit {args.commit} from the sign-off run in "
                  f"``{relative(args.signoff_dir)}``. They give the power of the "
                  f"{len(result['cells']):,} standard cells in the idle window at {header['corner']} "
                  f"({header['conditions']}), computed on the netlist ``{relative(header['design'])}`` "
                  f"with the parasitics ``{relative(header['parasitics'])}`` and the activity "
                  f"``{relative(header['activity'])}``, and leave out the SRAMs. The tables by block "
                  f"and by Vt add up to the standard-cell total of the idle power report at "
                  f"{header['corner']}, {target:.3f} mW, and the clock cells to its clock group, "
                  f"{result['groups']['Clock'][3]:.3f} mW, each within {100 * worst:.2f}%.")
    silent = len(result["silent"])
    lines += [""] + wrap(f"Cells without a block in their name (repair, hold, port buffers and "
                         f"inferred clock gates) are counted in the block of the nearest named "
                         f"instances that they drive. A cell that reaches several blocks at the "
                         f"same depth is counted as shared. The tree above the gates serves every "
                         f"block and has a row of its own, and so have the spare cells "
                         f"(``spare_*``, tie cells included). {silent:,} cells show no leakage, "
                         f"although their masters leak elsewhere in the window.")

    lines += [""] + wrap("The power of each block is given in the table below, in mW.") + [""]
    lines += rst_table(BLOCK_HEADER, block_rows(result))

    lines += [""] + wrap("The clock tree above every gate is given by level in the table below, "
                         "in mW. Level 0 is driven by the clock port and each further level by the "
                         "one before it. The gates and the ungated registers clocked at each level "
                         "are counted beside its buffers and inverters.") + [""]
    lines += rst_table(LEVEL_HEADER, level_rows(result))

    lines += [""] + wrap("Each gate on that tree is given in the table below with the buffers and "
                         "nested gates below it, down to the register clock pins. The inferred "
                         "gates are grouped by the block that they clock.") + [""]
    lines += rst_table(GATE_HEADER, gate_rows(result, grouped=True))

    lines += [""] + wrap("The SRAM clock buffers are given apart in the table below.") + [""]
    lines += rst_table(SRAM_HEADER, sram_rows(result))

    lines += [""] + wrap("The split by Vt flavour is given in the table below. Clock cells are "
                         "the tree buffers and the gates.") + [""]
    lines += rst_table(VT_HEADER, vt_rows(result))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the netlist that was analysed")
    parser.add_argument("--instances", required=True, help="instance table of the idle window")
    parser.add_argument("--masters", required=True, help="master table of the idle window")
    parser.add_argument("--report", required=True, help="idle power report at the same corner")
    parser.add_argument("--workload-instances", help="instance table of the workload window")
    parser.add_argument("--workload-masters")
    parser.add_argument("--workload-report")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--signoff-dir", required=True, help="sign-off run that the inputs come from")
    parser.add_argument("--output", required=True, help="full report")
    parser.add_argument("--tables", required=True, help="reStructuredText tables of the idle window")
    args = parser.parse_args()
    if not args.commit.strip():
        raise HierarchyError("no commit given, so the tables cannot name their run")

    idle = analyse(args.instances, args.masters, args.report, args.netlist)
    lines = [f"commit      {args.commit}", f"sign-off    {args.signoff_dir}",
             f"netlist     {args.netlist}", ""]
    section, failed = full_section("Idle window", idle)
    lines += section
    workload_parts = (args.workload_instances, args.workload_masters, args.workload_report)
    if any(workload_parts):
        if not all(workload_parts):
            raise HierarchyError("the workload window needs its instances, masters and report")
        workload = analyse(*workload_parts, args.netlist)
        section, more = full_section("Workload window", workload)
        lines += section
        failed += [f"workload {name}" for name in more]
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"POWER HIERARCHY {verdict}" + (f" ({', '.join(failed)} off the report total)" if failed else ""))
    with open(args.output + ".run", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(args.output + ".run", args.output)
    if failed:
        print("\n".join(line for line in lines if line.startswith("sum ")), file=sys.stderr)
        raise HierarchyError(f"tables do not add up to the report total: {', '.join(failed)}")
    write_rst(args.tables, args, idle)
    print("\n".join(line for line in lines if line.startswith(("sum ", "POWER HIERARCHY"))))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (HierarchyError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
