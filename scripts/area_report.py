#!/usr/bin/env python3
# ============================================================================
# area_report.py  Cell area by block and by cell class
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_kit, read_settings  # noqa: E402

SUM_TOLERANCE = 1e-6    # um2, between sums of the same cells in another order
LISTED_CELLS  = 40      # unread and loop cells named in the report

# ----------------------------------------------------------------------------
# Cells and pins
# ----------------------------------------------------------------------------
PHYSICAL        = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOORPLAN_SKIP  = re.compile(r"^TAPCELL")
REGISTER        = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE            = re.compile(r"^ICG")
MACRO_CLOCK_PIN = "clk"
GATE_CLOCK      = "CLK"
GATE_OUTPUT     = "GCLK"
SCAN_PINS       = ("SE", "SI")
ESCAPE          = re.compile(r"\\(.)")
FLAVOUR         = re.compile(r"_(R|L|SL)$")

CLASSES = (
    ("Flip-flops and latches",   "Flops",   REGISTER),
    ("Clock gates",              "Gates",   GATE),
    ("Adders",                   "Adders",  re.compile(r"^(FA|HA|MAJ)")),
    ("XOR and XNOR",             "XOR",     re.compile(r"^XN?OR")),
    ("Multiplexers and and-or",  "AND-OR",  re.compile(r"^(AO|OA|A2O1A1|O2A1O1|MUX)")),
    ("Buffers and inverters",    "Buffers", re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")),
    ("Other logic",              "Other",   re.compile(r"")),
)

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
# Unit registers by part, with the source group that the gain correction and
# result word rules read
UNIT_NAME   = re.compile(r"^gen_unit\[(\d+)\]\.u_unit\.(.+)$")
UNIT_GROUPS = (
    (re.compile(r"^u_vector\.x\["),                          "vectoring datapath", "vector x"),
    (re.compile(r"^u_vector\.y\["),                          "vectoring datapath", "vector y"),
    (re.compile(r"^g_rotate\[\d+\]\.u_(real|imag)\.a\["),    "rotation datapaths", "rotation a"),
    (re.compile(r"^g_rotate\[\d+\]\.u_(real|imag)\.b\["),    "rotation datapaths", "rotation b"),
    (re.compile(r"^entry_(re|im)\["),                        "working registers",  "working"),
    (re.compile(r"^direction_slot\["),                       "direction register", "direction"),
    (re.compile(r"^g_slot\[\d+\]\.g_prerotation\."),         "direction register", "direction"),
    (re.compile(r"^u_clock_gate\."),                         "clock gates",        "gate"),
)
RESULT_GROUPS = ("vector x", "rotation a", "rotation b")
UNIT_PARTS    = ("vectoring datapath", "rotation datapaths", "gain correction", "working registers",
                 "direction register", "result word", "clock gates")
UNIT_BLOCK    = "Givens unit {}"

NAMED_BLOCKS = (
    (re.compile(r"^u_sequencer\.g_unit\[(\d+)\]\."), "Sequencer lane {}"),
    (re.compile(r"^u_sequencer\."),                  "Sequencer shared logic"),
    (re.compile(r"^u_input_buffer\."),               "Input buffer logic"),
    (re.compile(r"^u_dispatch\."),                   "Dispatch"),
    (re.compile(r"^u_result_bus\."),                 "Result bus"),
    (re.compile(r"^u_output_banks\."),               "Output bank logic"),
    (re.compile(r"^u_output_reader\."),              "Output reader"),
    (re.compile(r"^u_reg_file\."),                   "Register file"),
    (re.compile(r"^u_reg_port\."),                   "Register port"),
    (re.compile(r"^u_(compute|control)_reset\."),    "Reset synchronizers"),
    (re.compile(r"^scan_lockup_latch$"),             "Scan"),
)

PORT_BLOCKS = (
    (re.compile(r"^det_"),              "Output reader"),
    (re.compile(r"^reg_"),              "Register port"),
    (re.compile(r"^scan_"),             "Scan"),
    (re.compile(r"^ch_"),               "Input buffer logic"),
    (re.compile(r"^(ctl_)?rst_n$"),     "Reset synchronizers"),
    (re.compile(r"^(ctl_)?clk$"),       "Clock tree"),
)

# Cells that the layout names for their job get rows of their own
LAYOUT_ROWS = (
    (re.compile(r"^clkbuf_|_u_macro_clock\d*$|^\w+_root$"), "Clock tree"),
    (re.compile(r"^spare_\d+_"),                            "Spare cells"),
    (re.compile(r"^(input|output)\d+$"),                    "Port buffers"),
)

SHARED_LANES = "Sequencer shared logic"
SCAN         = "Scan"
CLOCK_TREE   = "Clock tree"
UNREAD       = "Unread"
LAYOUT_ONLY  = ("Clock tree", "Spare cells", "Port buffers")

# Endpoint kinds, for the cells that serve the scan pins alone
DATA_PIN, SCAN_PIN, CLOCK_PIN = 1, 2, 4


class AreaError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
def plain(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def read_layout(path):
    """Components, ports and net terminals of a DEF. Routing is skipped."""
    components = {}
    ports = {}
    nets = {}
    counts = {}
    section = None
    statement = []
    net = None
    terminals = None
    ended = False

    def fault(number, line, why):
        return AreaError(f"{path} line {number}: {why}: {line.strip()[:120]}")

    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    counts[section] = int(words[1])
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                continue
            if words[0] == "END":
                if words[1:] != [section] or statement or net is not None:
                    raise fault(number, line, f"{section} section ends inside a statement")
                section = None
                continue

            if section == "NETS":
                if words[0] == "-":
                    if net is not None:
                        raise fault(number, line, f"net {net} has no closing semicolon")
                    if len(words) < 2:
                        raise fault(number, line, "net without a name")
                    net = plain(words[1])
                    terminals = []
                    nets[net] = terminals
                    words = words[2:]
                elif net is None:
                    raise fault(number, line, "text outside a net")
                elif terminals is None:
                    if words[-1] == ";":
                        net = None
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise fault(number, line, f"terminal of net {net} cannot be read")
                        terminals.append((plain(words[index + 1]), plain(words[index + 2])))
                        index += 4
                    elif word == "+":
                        terminals = None
                        break
                    elif word == ";":
                        net = None
                        break
                    else:
                        raise fault(number, line, f"unexpected '{word}' in net {net}")
                if terminals is None and net is not None and words[-1] == ";":
                    net = None
                continue

            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise fault(number, line, f"{section} statement cannot be read")
            if section == "COMPONENTS":
                components[plain(statement[1])] = statement[2]
            else:
                name = plain(statement[1])
                fields = {statement[i]: statement[i + 1] for i in range(2, len(statement) - 1)
                          if statement[i - 1] == "+"}
                if "SPECIAL" not in statement and fields.get("USE") not in ("POWER", "GROUND"):
                    ports[name] = {"net": plain(fields["NET"]) if "NET" in fields else None,
                                   "direction": fields.get("DIRECTION")}
            statement = []

    if section is not None or not ended:
        raise AreaError(f"{path} ends before END DESIGN (truncated file?)")
    found = {"COMPONENTS": len(components), "NETS": len(nets)}
    for key, value in found.items():
        if key not in counts:
            raise AreaError(f"{path} has no {key} section")
        if counts[key] != value:
            raise AreaError(f"{path} declares {counts[key]} {key.lower()} and holds {value}")
    return {"path": path, "components": components, "ports": ports, "nets": nets}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Names to blocks
# ----------------------------------------------------------------------------
def layout_row(name):
    for pattern, row in LAYOUT_ROWS:
        if pattern.search(name):
            return row
    return None


def named_label(name):
    """Block label and source group that an instance name gives, or None."""
    match = UNIT_NAME.match(name)
    if match:
        unit, rest = int(match.group(1)), match.group(2)
        for pattern, part, group in UNIT_GROUPS:
            if pattern.match(rest):
                return (UNIT_BLOCK.format(unit), part), ("unit", unit, group)
        raise AreaError(f"{name} is in unit {unit} but names no part of it")
    for pattern, block in NAMED_BLOCKS:
        match = pattern.match(name)
        if match:
            label = (block.format(*match.groups()), "")
            return label, ("block",) + label
    return None


def port_label(name):
    for pattern, block in PORT_BLOCKS:
        if pattern.match(name):
            return (block, "")
    raise AreaError(f"port {name} belongs to no block")


def unit_of(label):
    match = re.match(r"^Givens unit (\d+)$", label[0])
    return int(match.group(1)) if match else None


def cell_class(master):
    for title, short, pattern in CLASSES:
        if pattern.match(master):
            return title
    raise AreaError(f"{master} fits no cell class")


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------
def build_graph(layout, macros):
    names = []
    masters = []
    kinds = []
    index = {}
    for name, master in layout["components"].items():
        lef = macros.get(master)
        if lef is None:
            raise AreaError(f"{layout['path']}: master {master} of {name} has no LEF")
        if lef["size"] is None or lef["class"] is None:
            raise AreaError(f"{layout['path']}: master {master} has no SIZE or CLASS in its LEF")
        if lef["class"] == "BLOCK":
            kind = "macro"
        elif lef["class"] != "CORE":
            raise AreaError(f"{layout['path']}: {name} is of class {lef['class']}")
        elif PHYSICAL.match(master):
            kind = "physical"
        elif REGISTER.match(master):
            kind = "register"
        elif GATE.match(master):
            kind = "gate"
        else:
            kind = "logic"
        index[name] = len(names)
        names.append(name)
        masters.append(master)
        kinds.append(kind)

    count = len(names)
    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    net_names = []
    drivers = []
    cell_sinks = []
    port_sinks = []
    connected = set()
    for net, terminals in layout["nets"].items():
        number = len(net_names)
        driver = None
        sinks = []
        ports = []
        for component, pin in terminals:
            if component == "PIN":
                port = layout["ports"].get(pin)
                if port is None:
                    continue
                source = ("port", pin) if port["direction"] == "INPUT" else None
                if port["direction"] == "OUTPUT":
                    ports.append(pin)
                elif port["direction"] != "INPUT":
                    raise AreaError(f"port {pin} has direction {port['direction']}")
            else:
                cell = index.get(component)
                if cell is None:
                    raise AreaError(f"net {net} names {component}, which is not a component")
                lef = macros[masters[cell]]
                direction = lef["pins"].get(pin)
                if direction is None:
                    raise AreaError(f"{masters[cell]} has no pin {pin} (net {net})")
                if lef["uses"].get(pin) in ("POWER", "GROUND"):
                    continue
                if (cell, pin) in connected:
                    raise AreaError(f"{component} pin {pin} is on two nets, the second {net}")
                connected.add((cell, pin))
                if direction == "OUTPUT":
                    source = ("cell", cell, pin)
                    outputs[cell].append((pin, number))
                elif direction == "INPUT":
                    source = None
                    sinks.append((cell, pin))
                    inputs[cell].append((pin, number))
                else:
                    raise AreaError(f"{names[cell]} pin {pin} has direction {direction}")
            if source is not None:
                if driver is not None:
                    raise AreaError(f"net {net} has two drivers")
                driver = source
        net_names.append(net)
        drivers.append(driver)
        cell_sinks.append(sinks)
        port_sinks.append(ports)

    clock_pins = {}
    for cell in range(count):
        lef = macros[masters[cell]]
        if kinds[cell] == "macro":
            clock_pins[cell] = {MACRO_CLOCK_PIN}
        else:
            clock_pins[cell] = {pin for pin, use in lef["uses"].items() if use == "CLOCK"}
    return {"names": names, "masters": masters, "kinds": kinds, "index": index,
            "inputs": inputs, "outputs": outputs, "net_names": net_names, "drivers": drivers,
            "cell_sinks": cell_sinks, "port_sinks": port_sinks, "clock_pins": clock_pins}


def logic_order(graph, forward):
    """Logic cells in an order that puts each after the cells it feeds
    (forward) or after the cells that feed it, and the cells left out of
    that order by a combinational loop."""
    kinds = graph["kinds"]
    logic = [cell for cell, kind in enumerate(kinds) if kind == "logic"]
    links = {cell: [] for cell in logic}
    waiting = dict.fromkeys(logic, 0)
    for cell in logic:
        for _, net in graph["outputs"][cell]:
            for sink, _ in graph["cell_sinks"][net]:
                if kinds[sink] == "logic":
                    if forward:
                        links[sink].append(cell)
                        waiting[cell] += 1
                    else:
                        links[cell].append(sink)
                        waiting[sink] += 1
    ready = [cell for cell in logic if waiting[cell] == 0]
    order = []
    while ready:
        cell = ready.pop()
        order.append(cell)
        for other in links[cell]:
            waiting[other] -= 1
            if waiting[other] == 0:
                ready.append(other)
    left = [cell for cell in logic if waiting[cell] > 0]
    return order, left


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
class Sets:
    """Interned frozensets, so that equal label sets share one object."""

    def __init__(self):
        self.known = {}

    def __call__(self, items):
        value = frozenset(items)
        return self.known.setdefault(value, value)


def attribute(layout, macros):
    graph = build_graph(layout, macros)
    names, masters, kinds = graph["names"], graph["masters"], graph["kinds"]
    inputs, outputs = graph["inputs"], graph["outputs"]
    drivers, cell_sinks, port_sinks = graph["drivers"], graph["cell_sinks"], graph["port_sinks"]
    clock_pins = graph["clock_pins"]
    interned = Sets()
    empty = interned(())

    # Registers and macros by name
    labels = {}
    groups = {}
    for cell, name in enumerate(names):
        if kinds[cell] in ("register", "macro"):
            row = layout_row(name)
            if row:
                labels[cell] = (row, "")
                groups[cell] = ("block", row, "")
                continue
            named = named_label(name)
            if named is None:
                raise AreaError(f"{kinds[cell]} {name} names no block")
            labels[cell], groups[cell] = named

    # Clock gates by the registers below them. An inferred gate goes to the
    # part that holds most of its registers, because the lockup latch hangs
    # on a gate of the register port.
    gate_cells = {}
    gate_ends = {}
    gate_registers = {}
    for cell, name in enumerate(names):
        if kinds[cell] != "gate":
            continue
        reached = collections.Counter()
        stack = [net for pin, net in outputs[cell] if pin == GATE_OUTPUT]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in cell_sinks[net]:
                if kinds[sink] in ("register", "macro") and pin in clock_pins[sink]:
                    reached[labels[sink]] += 1
                elif kinds[sink] == "logic" or (kinds[sink] == "gate" and pin == GATE_CLOCK):
                    stack.extend(out for _, out in outputs[sink])
        gate_registers[cell] = reached
        most = max(reached.values(), default=0)
        majority = {label for label, count in reached.items() if count == most}
        row = layout_row(name)
        named = None if row else named_label(name)
        if row:
            own = {(row, "")}
        elif named:
            own = {named[0]}
        else:
            own = {(label[0], "clock gates" if unit_of(label) is not None else "") for label in majority}
        gate_cells[cell] = interned(own or {(UNREAD, "")})
        # The enable of an inferred gate serves the registers that it clocks
        gate_ends[cell] = interned(own if (named or row) else (majority or {(UNREAD, "")}))

    # Forward cones: blocks at the ends of each logic cell's outputs
    ends = {}
    end_kinds = {}
    net_ends = {}

    def sink_ends(net):
        found = set()
        mask = 0
        for port in port_sinks[net]:
            found.add(port_label(port))
            mask |= SCAN_PIN if port.startswith("scan_out") else DATA_PIN
        for sink, pin in cell_sinks[net]:
            kind = kinds[sink]
            if kind == "logic":
                found |= ends.get(sink, empty)
                mask |= end_kinds.get(sink, 0)
            elif pin in clock_pins[sink]:
                found.add((CLOCK_TREE, ""))
                mask |= CLOCK_PIN
            else:
                mask |= SCAN_PIN if pin in SCAN_PINS else DATA_PIN
                if kind == "gate":
                    found |= gate_ends[sink]
                else:
                    found.add(labels[sink])
        return found, mask

    def cell_ends(cell, memo):
        found = set()
        mask = 0
        for _, net in outputs[cell]:
            if memo and net in net_ends:
                part, bits = net_ends[net]
            else:
                part, bits = sink_ends(net)
                if memo:
                    net_ends[net] = (interned(part), bits)
            found |= part
            mask |= bits
        return interned(found), mask

    order, forward_loop = logic_order(graph, forward=True)
    for cell in order:
        ends[cell], end_kinds[cell] = cell_ends(cell, True)
    changed = True
    while changed:
        changed = False
        for cell in forward_loop:
            value = cell_ends(cell, False)
            if value != (ends.get(cell), end_kinds.get(cell)):
                ends[cell], end_kinds[cell] = value
                changed = True

    # Backward cones: where the inputs of each logic cell start
    starts = {}

    def driver_starts(net):
        driver = drivers[net]
        if driver is None:
            return {("undriven",)}
        if driver[0] == "port":
            return {("port", driver[1])}
        cell = driver[1]
        if kinds[cell] == "logic":
            return starts.get(cell, empty)
        if kinds[cell] == "gate":
            return {("clock",)}
        return {groups[cell]}

    def cell_starts(cell):
        found = set()
        for _, net in inputs[cell]:
            found |= driver_starts(net)
        return interned(found or {("constant",)})

    order, backward_loop = logic_order(graph, forward=False)
    for cell in order:
        starts[cell] = cell_starts(cell)
    changed = True
    while changed:
        changed = False
        for cell in backward_loop:
            value = cell_starts(cell)
            if value != starts.get(cell):
                starts[cell] = value
                changed = True

    # Labels of every cell
    cells = {}
    for cell, name in enumerate(names):
        kind = kinds[cell]
        if kind in ("physical", "macro"):
            continue
        master = masters[cell]
        row = layout_row(name)
        if kind == "register":
            owners = interned({labels[cell]})
        elif kind == "gate":
            owners = gate_cells[cell]
        elif row:
            owners = interned({(row, "")})
        else:
            owners = logic_owners(ends[cell], starts[cell], interned)
        width, height = macros[master]["size"]
        cells[name] = {"master": master, "area": width * height, "class": cell_class(master),
                       "owners": owners, "starts": starts.get(cell, empty),
                       "scan_only": kind == "logic" and end_kinds.get(cell) == SCAN_PIN}

    loops = sorted(set(names[cell] for cell in forward_loop) & set(names[cell] for cell in backward_loop))
    open_inputs = 0
    for cell, kind in enumerate(kinds):
        if kind in ("logic", "register", "gate"):
            lef = macros[masters[cell]]
            wanted = {pin for pin, direction in lef["pins"].items()
                      if direction == "INPUT" and lef["uses"].get(pin) not in ("POWER", "GROUND")}
            open_inputs += len(wanted - {pin for pin, _ in inputs[cell]})
    undriven = sum(1 for net, driver in enumerate(drivers) if driver is None and (cell_sinks[net] or port_sinks[net]))
    gates_spread = sorted(names[cell] for cell, reached in gate_registers.items()
                          if len({label[0] for label in reached}) > 1
                          and not layout_row(names[cell]) and not named_label(names[cell]))
    return {"cells": cells, "loops": loops, "open_inputs": open_inputs, "undriven": undriven,
            "gates_spread": gates_spread}


def logic_owners(ends, starts, interned):
    """Blocks that share one logic cell, from its forward and backward cones."""
    if not ends:
        return interned({(UNREAD, "")})
    blocks = {label[0] for label in ends}
    if len(blocks) == 1:
        block = next(iter(blocks))
        unit = unit_of((block, ""))
        # Gain correction: fed only by the unit's datapath results, and read
        # only by its working registers
        if unit is not None and ends == {(block, "working registers")}:
            sources = {start for start in starts if start != ("constant",)}
            if sources and all(start[:2] == ("unit", unit) and start[2] in RESULT_GROUPS for start in sources):
                return interned({(block, "gain correction")})
        # Result word: read by the result bus, fed by one unit and its lane
        if block == "Result bus":
            units = {start[1] for start in starts if start[0] == "unit"}
            if len(units) == 1:
                unit = next(iter(units))
                lane = ("block", f"Sequencer lane {unit}", "")
                if all(start[0] == "unit" or start in (lane, ("constant",)) for start in starts):
                    return interned({(UNIT_BLOCK.format(unit), "result word")})
    if len(blocks) > 1 and all(block.startswith("Sequencer lane ") for block in blocks):
        return interned({(SHARED_LANES, "")})
    return ends


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def floorplan_area(layout, macros):
    """Scan-inserted cell area as the floorplan check computes it."""
    area = 0.0
    for master in layout["components"].values():
        lef = macros[master]
        if lef["class"] == "CORE" and not FLOORPLAN_SKIP.match(master):
            area += lef["size"][0] * lef["size"][1]
    return area


def routed_area(layout, macros):
    """Routed cell area: CORE cells but taps, fillers and decaps."""
    area = 0.0
    for master in layout["components"].values():
        lef = macros[master]
        if lef["class"] == "CORE" and not PHYSICAL.match(master):
            area += lef["size"][0] * lef["size"][1]
    return area


def summarize(result):
    by_label = collections.defaultdict(float)
    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_part_class = collections.defaultdict(float)
    shared_blocks = 0.0
    shared_parts = 0.0
    combinations = collections.defaultdict(lambda: [0, 0.0])
    part_combinations = collections.defaultdict(lambda: [0, 0.0])
    merged = [0, 0.0]
    scan_only = [0, 0.0]
    unread = []
    for name, cell in result["cells"].items():
        area = cell["area"]
        owners = cell["owners"]
        share = area / len(owners)
        for label in owners:
            by_label[label] += share
            if unit_of(label) is not None:
                by_part_class[(label, cell["class"])] += share
        by_class[cell["class"]][0] += 1
        by_class[cell["class"]][1] += area
        blocks = {label[0] for label in owners}
        if len(blocks) > 1:
            shared_blocks += area
            key = tuple(sorted(blocks))
            combinations[key][0] += 1
            combinations[key][1] += area
        elif len(owners) > 1:
            shared_parts += area
            key = tuple(sorted(label[1] for label in owners))
            part_combinations[key][0] += 1
            part_combinations[key][1] += area
        if owners == {("Result bus", "")} and len({start[1] for start in cell["starts"] if start[0] == "unit"}) > 1:
            merged[0] += 1
            merged[1] += area
        if cell["scan_only"]:
            scan_only[0] += 1
            scan_only[1] += area
        if (UNREAD, "") in owners:
            unread.append(name)
    return {"by_label": by_label, "by_class": by_class, "by_part_class": by_part_class,
            "shared_blocks": shared_blocks, "shared_parts": shared_parts, "combinations": combinations,
            "part_combinations": part_combinations, "merged": merged, "scan_only": scan_only, "unread": sorted(unread),
            "total": sum(cell["area"] for cell in result["cells"].values()),
            "count": len(result["cells"])}


def block_area(summary, block):
    return sum(area for label, area in summary["by_label"].items() if label[0] == block)


def unit_count(*summaries):
    units = {unit_of(label) for summary in summaries for label in summary["by_label"]}
    units.discard(None)
    if not units or sorted(units) != list(range(max(units) + 1)):
        raise AreaError(f"units found: {sorted(units)}")
    return max(units) + 1


def block_order(summaries, units):
    """Table 1 blocks, in data-flow order, then any block the names add."""
    lanes = [f"Sequencer lane {n}" for n in range(units)]
    order = lanes + [SHARED_LANES, "Input buffer logic", "Dispatch", "Result bus", "Output bank logic",
                     "Output reader", "Register file", "Register port", "Reset synchronizers", SCAN,
                     CLOCK_TREE, "Spare cells", "Port buffers"]
    found = {label[0] for summary in summaries for label in summary["by_label"]}
    found = {block for block in found if not block.startswith("Givens unit ")}
    extra = sorted(found - set(order) - {UNREAD})
    return order + extra + [UNREAD]


def block_rows(scan, routed, units, detail_unit):
    """Rows of Table 1: label, scan-inserted area, routed area (None where
    the row is not in that netlist), and whether the row adds to the total."""
    rows = []
    unit_blocks = [UNIT_BLOCK.format(unit) for unit in range(units)]
    rows.append((f"Givens units 0 to {units - 1}", sum(block_area(scan, b) for b in unit_blocks),
                 sum(block_area(routed, b) for b in unit_blocks), True))
    for unit, block in enumerate(unit_blocks):
        rows.append((block, block_area(scan, block), block_area(routed, block), False))
        if unit == detail_unit:
            for part in UNIT_PARTS:
                rows.append((f"Unit {unit} {part}", scan["by_label"].get((block, part), 0.0),
                             routed["by_label"].get((block, part), 0.0), False))
    for block in block_order((scan, routed), units):
        scan_value = block_area(scan, block)
        if block in LAYOUT_ONLY and scan_value == 0.0:
            scan_value = None
        rows.append((block, scan_value, block_area(routed, block), True))
    return rows


# ----------------------------------------------------------------------------
# Layout changes
# ----------------------------------------------------------------------------
def prefix_of(name):
    return re.sub(r"\d+$", "", name) or name


def layout_changes(scan_cells, routed_cells):
    """Rows of Table 3: change, what, cells, area in um2, and whether the
    area adds to the change of the total."""
    added = collections.defaultdict(lambda: [0, 0.0])
    for name, cell in routed_cells.items():
        if name in scan_cells:
            continue
        row = layout_row(name)
        if row == "Clock tree":
            key = ("Clock tree", "SRAM clock buffers" if "_u_macro_clock" in name else "tree buffers and inverters")
        elif row == "Spare cells":
            key = ("Spare cells", "tie cells" if cell["master"].startswith("TIE") else "spare logic and flops")
        elif row == "Port buffers":
            key = ("Port buffers", prefix_of(name))
        else:
            key = ("Repair", f"{prefix_of(name)}*")
        added[key][0] += 1
        added[key][1] += cell["area"]

    swapped = [0, 0.0]
    resized = [0, 0.0]
    for name, cell in routed_cells.items():
        old = scan_cells.get(name)
        if old is None or old["master"] == cell["master"]:
            continue
        target = swapped if FLAVOUR.sub("", cell["master"]) == FLAVOUR.sub("", old["master"]) else resized
        target[0] += 1
        target[1] += cell["area"] - old["area"]
    removed = [0, 0.0]
    for name, cell in scan_cells.items():
        if name not in routed_cells:
            removed[0] += 1
            removed[1] -= cell["area"]

    rows = []
    order = ("Clock tree", "Port buffers", "Repair", "Spare cells")
    for key in sorted(added, key=lambda key: (order.index(key[0]), -added[key][1])):
        rows.append(("Added", f"{key[0]}, {key[1]}", added[key][0], added[key][1], True))
    rows.append(("Resized", "same instance, other cell", resized[0], resized[1], True))
    rows.append(("Resized", "same instance, other threshold only", swapped[0], swapped[1], True))
    rows.append(("Removed", "in the scan-inserted netlist only", removed[0], removed[1], True))
    latches = [cell for name, cell in routed_cells.items()
               if name in scan_cells and REGISTER.match(cell["master"]) and cell["owners"] == {(SCAN, "")}]
    rows.append(("Kept", "lockup latch, added at scan stitching", len(latches),
                 sum(cell["area"] for cell in latches), False))
    return rows


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def number(value, places=2):
    return "" if value is None else f"{value:,.{places}f}"


def table(header, rows, numeric_from, rst):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = []
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:>{width}}" if index >= numeric_from else f"{cell:<{width}}"
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    if rst:
        lines = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    else:
        lines = [line(header)] + [line(row) for row in rows]
    return lines


def table_one(scan, routed, units, detail_unit):
    header = ["Block", "Scan-inserted (um2)", "Share (%)", "Routed (um2)", "Difference (um2)"]
    rows = []
    for label, scan_value, routed_value, counted in block_rows(scan, routed, units, detail_unit):
        share = None if scan_value is None else 100 * scan_value / scan["total"]
        difference = routed_value - (scan_value or 0.0)
        rows.append([label, number(scan_value), number(share), number(routed_value), number(difference)])
    rows.append(["Total", number(scan["total"]), number(100.0), number(routed["total"]),
                 number(routed["total"] - scan["total"])])
    return header, rows


def table_two(scan, routed):
    header = ["Cell class", "Scan-inserted cells", "Scan-inserted (um2)", "Routed cells", "Routed (um2)",
              "Difference (um2)"]
    rows = []
    for title, _, _ in CLASSES:
        before = scan["by_class"].get(title, [0, 0.0])
        after = routed["by_class"].get(title, [0, 0.0])
        rows.append([title, f"{before[0]:,}", number(before[1]), f"{after[0]:,}", number(after[1]),
                     number(after[1] - before[1])])
    rows.append(["Total", f"{scan['count']:,}", number(scan["total"]), f"{routed['count']:,}",
                 number(routed["total"]), number(routed["total"] - scan["total"])])
    return header, rows


def table_three(changes):
    header = ["Change", "Cells", "Count", "Area (um2)"]
    rows = [[change, what, f"{count:,}", number(area)] for change, what, count, area, _ in changes]
    return header, rows


def part_figures(summary, units):
    """Area of each unit part by cell class: unit by unit and the mean."""
    figures = {}
    for part in UNIT_PARTS:
        for title, _, _ in CLASSES:
            values = [summary["by_part_class"].get(((UNIT_BLOCK.format(unit), part), title), 0.0)
                      for unit in range(units)]
            figures[(part, title)] = values
    return figures


def table_four(summary, units, detail_unit):
    figures = part_figures(summary, units)
    header = ["Part", "Unit"] + [short for _, short, _ in CLASSES] + ["Total"]
    rows = []
    for part in UNIT_PARTS:
        for which in (str(detail_unit), "mean"):
            values = []
            for title, _, _ in CLASSES:
                per_unit = figures[(part, title)]
                values.append(per_unit[detail_unit] if which != "mean" else sum(per_unit) / units)
            rows.append([part.capitalize(), which] + [number(value) for value in values] + [number(sum(values))])
    for which in (str(detail_unit), "mean"):
        values = []
        for title, _, _ in CLASSES:
            per_part = [figures[(part, title)] for part in UNIT_PARTS]
            totals = [sum(values[unit] for values in per_part) for unit in range(units)]
            values.append(totals[detail_unit] if which != "mean" else sum(totals) / units)
        rows.append(["Total", which] + [number(value) for value in values] + [number(sum(values))])
    return header, rows


def tie_outs(scan_layout, routed_layout, scan, routed, changes, units, macros):
    """Sums that must agree, each as (what, value, reference)."""
    checks = []
    floorplan = floorplan_area(scan_layout, macros)
    checks.append(("scan-inserted blocks against the floorplan check's cell area",
                   sum(scan["by_label"].values()), floorplan))
    checks.append(("routed blocks against the routed CORE cells but taps and fillers",
                   sum(routed["by_label"].values()), routed_area(routed_layout, macros)))
    for which, summary in (("scan-inserted", scan), ("routed", routed)):
        checks.append((f"{which} cell classes against the block total",
                       sum(area for _, area in summary["by_class"].values()), summary["total"]))
        checks.append((f"{which} class counts against the cell count",
                       sum(count for count, _ in summary["by_class"].values()), summary["count"]))
        for unit in range(units):
            block = UNIT_BLOCK.format(unit)
            checks.append((f"{which} parts of unit {unit} against the unit",
                           sum(summary["by_label"].get((block, part), 0.0) for part in UNIT_PARTS),
                           block_area(summary, block)))
    checks.append(("layout changes against the change of the total",
                   sum(area for _, _, _, area, counted in changes if counted),
                   routed["total"] - scan["total"]))
    return checks, floorplan


def agrees(value, reference):
    return abs(value - reference) <= SUM_TOLERANCE


def wrap(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False)


def method_text():
    return ("Every register, latch and SRAM belongs to the block that its name gives, and every inferred "
            "clock gate to the block that holds most of the registers below it. Every other cell belongs to "
            "the blocks at the ends of its forward cone (register data, enable and scan pins, gate "
            "enables, SRAM pins and output ports), which share its area equally, and cells that only "
            "the layout adds and names for their job (clock tree, spare cells, port buffers) get rows "
            "of their own. Inside a unit, a cell read only by the working registers and fed only by "
            "the datapath result registers is gain correction, and a cell read only by the result bus "
            "and fed only by the unit and its sequencer lane is the unit's result word.")


def write_report(path, tsv_path, args, inputs, results, figures):
    scan, routed = figures["scan"], figures["routed"]
    units, detail = figures["units"], args.unit
    checks, floorplan = figures["checks"], figures["floorplan"]
    title = re.sub(r"\.new$", "", os.path.basename(path))
    scan_path, routed_path = inputs
    lines = [
        ".. " + "=" * 76,
        f".. {title}  Cell area by block and by cell class",
        ".. " + "=" * 76,
        ".. Generated by scripts/area_report.py. Do not edit.",
        f".. Scan-inserted netlist {scan_path['path']}",
        f"..   sha256 {scan_path['sha256']}",
        f".. Routed netlist {routed_path['path']}",
        f"..   sha256 {routed_path['sha256']}",
        f".. Run: {args.run}",
        "",
        "Cell area of Katabatic-QRD",
        "==========================",
        "",
    ]
    lines += wrap(f"This report gives the standard-cell area of the scan-inserted netlist "
                  f"(``{scan_path['path']}``) by block and by cell class, beside that of the routed "
                  f"netlist (``{routed_path['path']}``) of the {args.run}. Areas are LEF cell sizes in "
                  f"um2. SRAMs, tap cells and fillers are left out.") + [""]
    lines += wrap(method_text()) + [""]

    lines += ["1. Area by block", "----------------", ""]
    lines += wrap(f"The area of each block is given in Table 1. The rows of each unit and of the parts "
                  f"of unit {detail} are contained in the row of all {units} units and are not counted "
                  f"again in the total. Cells that feed more than one sequencer lane and nothing else are the "
                  f"sequencer's shared logic. The share is that of the scan-inserted total.") + [""]
    header, rows = table_one(scan, routed, units, detail)
    lines += ["Table 1. Area by block", ""] + table(header, rows, 1, True) + [""]

    lines += ["2. Area by cell class", "---------------------", ""]
    lines += wrap("The count and area of each cell class are given in Table 2. Flip-flops include the "
                  "scan flops and the lockup latch, and buffers include the clock tree.") + [""]
    header, rows = table_two(scan, routed)
    lines += ["Table 2. Area by cell class", ""] + table(header, rows, 1, True) + [""]

    lines += ["3. Cells that the layout adds or changes", "----------------------------------------", ""]
    lines += wrap("The cells of the routed netlist that differ from the scan-inserted netlist are given "
                  "in Table 3. Added cells are named by the layout, repair cells by their name prefix. "
                  "A resized cell keeps its instance name on another master, and its area is the change. "
                  "The lockup latch is in both netlists and is not counted in the change.") + [""]
    header, rows = table_three(figures["changes"])
    lines += ["Table 3. Cells that the layout adds or changes", ""] + table(header, rows, 2, True) + [""]

    lines += ["4. Givens unit by part", "----------------------", ""]
    lines += wrap(f"The area of each part of a Givens unit in the scan-inserted netlist is given by cell "
                  f"class in Table 4, for unit {detail} and as the mean of the {units} units, in um2. The "
                  f"classes are those of Table 2.") + [""]
    header, rows = table_four(scan, units, detail)
    lines += ["Table 4. Givens unit by part and cell class (um2)", ""] + table(header, rows, 2, True) + [""]

    lines += ["5. Checks and notes", "-------------------", ""]
    lines += wrap(f"The scan-inserted total, {scan['total']:.4f} um2, is the floorplan check's cell area "
                  f"({floorplan:.1f} um2), counted the same way from the LEF sizes. The routed total, "
                  f"{routed['total']:.4f} um2, is every CORE cell of the routed netlist but the taps and "
                  f"fillers. The sums below were compared.") + [""]
    header = ["Sum", "Value", "Reference", "Result"]
    rows = [[what, f"{value:.4f}", f"{reference:.4f}", "PASS" if agrees(value, reference) else "FAIL"]
            for what, value, reference in checks]
    lines += table(header, rows, 1, True) + [""]
    for which, summary, result in (("scan-inserted", scan, results["scan"]),
                                   ("routed", routed, results["routed"])):
        notes = [f"In the {which} netlist, {summary['shared_blocks']:.2f} um2 "
                 f"({100 * summary['shared_blocks'] / summary['total']:.2f}%) is shared by more than one "
                 f"block and {summary['shared_parts']:.2f} um2 by more than one part of a unit."]
        combinations = sorted(summary["combinations"].items(), key=lambda item: -item[1][1])[:3]
        if combinations:
            notes.append("The largest shares between blocks are " + ", ".join(
                f"{area:.2f} um2 in {count:,} cells between {describe(blocks, units)}"
                for blocks, (count, area) in combinations) + ".")
        combinations = sorted(summary["part_combinations"].items(), key=lambda item: -item[1][1])[:3]
        if combinations:
            notes.append("The largest shares inside the units are " + ", ".join(
                f"{area:.2f} um2 in {count:,} cells between the {listing(parts)}"
                for parts, (count, area) in combinations) + ".")
        notes.append(f"The result bus alone reads {summary['merged'][0]:,} cells ({summary['merged'][1]:.2f} um2) "
                     f"that are fed by the registers of more than one unit. They form the bus multiplexer, into "
                     f"which synthesis has merged the units' clipping and word selection, so the result word of "
                     f"a unit holds only the cells that stayed apart.")
        notes.append(f"{summary['scan_only'][0]:,} cells ({summary['scan_only'][1]:.2f} um2) serve scan pins "
                     f"alone and count with the blocks of their registers.")
        notes.append(f"{len(summary['unread'])} cells reach no endpoint, "
                     f"{len(result['loops'])} cells are on combinational loops, "
                     f"{result['open_inputs']} cell inputs are on no net and {result['undriven']} nets with "
                     f"loads have no driver.")
        if result["gates_spread"]:
            spread = result["gates_spread"]
            notes.append(f"The inferred clock {'gates' if len(spread) > 1 else 'gate'} "
                         f"{listing([f'``{name}``' for name in spread])} also "
                         f"{'clock' if len(spread) > 1 else 'clocks'} registers of another block and "
                         f"{'count' if len(spread) > 1 else 'counts'} with the block that holds most of its "
                         f"registers.")
        lines += wrap(" ".join(notes)) + [""]
        for heading, names in (("Unread", summary["unread"]), ("On a loop", result["loops"])):
            if names:
                shown = ", ".join(f"``{name}``" for name in names[:LISTED_CELLS])
                more = f" and {len(names) - LISTED_CELLS} more" if len(names) > LISTED_CELLS else ""
                lines += wrap(f"{heading} in the {which} netlist: {shown}{more}.") + [""]
    with open(path, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")

    # The same figures, one a line, for comparisons between runs
    rows = []
    for label, scan_value, routed_value, _ in block_rows(scan, routed, units, detail):
        if scan_value is not None:
            rows.append(("block", label, "scan_um2", f"{scan_value:.4f}"))
        rows.append(("block", label, "routed_um2", f"{routed_value:.4f}"))
    rows.append(("block", "Total", "scan_um2", f"{scan['total']:.4f}"))
    rows.append(("block", "Total", "routed_um2", f"{routed['total']:.4f}"))
    for title, _, _ in CLASSES:
        for which, summary in (("scan", scan), ("routed", routed)):
            count, area = summary["by_class"].get(title, [0, 0.0])
            rows.append(("class", title, f"{which}_cells", str(count)))
            rows.append(("class", title, f"{which}_um2", f"{area:.4f}"))
    for change, what, count, area, _ in figures["changes"]:
        rows.append(("layout", f"{change} {what}", "cells", str(count)))
        rows.append(("layout", f"{change} {what}", "um2", f"{area:.4f}"))
    for which, summary in (("scan", scan), ("routed", routed)):
        for (part, title), values in part_figures(summary, units).items():
            for unit, value in enumerate(values):
                rows.append(("unit_part", f"unit {unit} {part} {title}", f"{which}_um2", f"{value:.4f}"))
        rows.append(("shared", "more than one block", f"{which}_um2", f"{summary['shared_blocks']:.4f}"))
        rows.append(("shared", "more than one unit part", f"{which}_um2", f"{summary['shared_parts']:.4f}"))
        for name in summary["unread"]:
            rows.append(("unread", name, which, "1"))
    with open(tsv_path, "w") as out:
        out.write("# Generated by scripts/area_report.py. Do not edit.\n")
        for item in inputs:
            out.write(f"# {item['role']}\t{item['path']}\tsha256 {item['sha256']}\n")
        out.write(f"# run\t{args.run}\n")
        out.write("table\trow\tcolumn\tvalue\n")
        for row in rows:
            out.write("\t".join(row) + "\n")


def listing(words):
    return " and ".join(words) if len(words) < 3 else ", ".join(words[:-1]) + " and " + words[-1]


def describe(blocks, units):
    if len(blocks) > 6:
        return f"{len(blocks)} blocks"
    found = [unit_of((block, "")) for block in blocks]
    named = [block.lower() if block != "Result bus" else "the result bus" for block, unit in zip(blocks, found)
             if unit is None]
    numbers = sorted(str(unit) for unit in found if unit is not None)
    if numbers:
        named.append(("units " if len(numbers) > 1 else "unit ") + listing(numbers))
    return listing(named)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Cell area of the scan-inserted and routed netlists by block.")
    parser.add_argument("--scan-def", default="build/pnr/scan_stitch.def")
    parser.add_argument("--routed-def", default="build/pnr/eco.def")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--run", required=True, help="label of the layout run")
    parser.add_argument("--unit", type=int, default=0, help="unit shown part by part")
    parser.add_argument("--output", required=True, help="reStructuredText report")
    parser.add_argument("--tsv", help="figures one a line (default: the report's name with .tsv)")
    args = parser.parse_args()
    tsv_path = args.tsv or re.sub(r"\.rst$", "", args.output) + ".tsv"

    started = time.perf_counter()
    try:
        for path in (args.scan_def, args.routed_def, args.settings):
            if not os.path.isfile(path):
                raise AreaError(f"missing input {path}")
        macros = read_kit(args.flow_home, read_settings(args.settings))
        layouts = {}
        results = {}
        summaries = {}
        inputs = []
        for which, path, role in (("scan", args.scan_def, "scan-inserted"), ("routed", args.routed_def, "routed")):
            layouts[which] = read_layout(path)
            results[which] = attribute(layouts[which], macros)
            summaries[which] = summarize(results[which])
            inputs.append({"role": role, "path": path, "sha256": file_digest(path)})
        units = unit_count(summaries["scan"], summaries["routed"])
        if not 0 <= args.unit < units:
            raise AreaError(f"no unit {args.unit}")
        changes = layout_changes(results["scan"]["cells"], results["routed"]["cells"])
        checks, floorplan = tie_outs(layouts["scan"], layouts["routed"], summaries["scan"], summaries["routed"],
                                     changes, units, macros)
    except (OSError, ValueError, KeyError, CheckError, AreaError) as error:
        print(f"AREA REPORT FAIL  {type(error).__name__}: {error}")
        return 1

    scan, routed = summaries["scan"], summaries["routed"]
    figures = {"scan": scan, "routed": routed, "units": units, "checks": checks, "floorplan": floorplan,
               "changes": changes}
    write_report(args.output, tsv_path, args, inputs, results, figures)

    print(f"Scan-inserted {args.scan_def}, routed {args.routed_def}")
    print()
    print("Table 1. Area by block")
    header, rows = table_one(scan, routed, units, args.unit)
    print("\n".join(table(header, rows, 1, False)))
    print()
    print("Table 2. Area by cell class")
    header, rows = table_two(scan, routed)
    print("\n".join(table(header, rows, 1, False)))
    print()
    failed = 0
    for what, value, reference in checks:
        good = agrees(value, reference)
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {what:<66} {value:12.4f} {reference:12.4f}")
    for which in ("scan", "routed"):
        unread, loops = summaries[which]["unread"], results[which]["loops"]
        print(f"      {which} cells: {len(unread)} unread, {len(loops)} on combinational loops"
              + (f", first unread {unread[0]}" if unread else ""))
    print(f"Report {args.output}, figures {tsv_path}, {time.perf_counter() - started:.1f} s")
    print(f"AREA REPORT {'FAIL' if failed else 'PASS'}  scan-inserted {scan['total']:.1f} um2 "
          f"(floorplan check {floorplan:.1f} um2), routed {routed['total']:.1f} um2")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
