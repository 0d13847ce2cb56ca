#!/usr/bin/env python3
# ============================================================================
# handoff_check.py  Hand-off views read back against the layout
# ============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_netlist, ChainError  # noqa: E402
from check_floorplan import read_settings  # noqa: E402

DESIGN = "katabatic_qrd"


class ReadbackError(Exception):
    pass


# ----------------------------------------------------------------------------
# Top wrapper for the model
# ----------------------------------------------------------------------------
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;")


def module_ports(netlist):
    ports = []
    with open(netlist) as text:
        for line in text:
            match = PORT_LINE.match(line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif ports and re.match(r"^\s*(wire|\w+\s+\S+\s*\()", line):
                break
    if not ports:
        raise ReadbackError(f"no port declarations in {netlist}")
    return ports


def write_wrapper(netlist, output):
    ports = module_ports(netlist)
    lines = [f"module {DESIGN}_top ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {DESIGN} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(output, "w") as text:
        text.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_report(signoff_dir):
    path = os.path.join(signoff_dir, "report.json")
    with open(path) as text:
        return json.load(text)


def check_inputs(signoff_dir, layouts):
    """The sign-off run must have read exactly the layout files handed off."""
    report = signoff_report(signoff_dir)
    faults = []
    for path in layouts:
        key = next((name for name in report["inputs"] if os.path.basename(name) == os.path.basename(path)), None)
        if key is None:
            layouts_read = [name for name in sorted(report["inputs"]) if name.endswith((".def", ".gds", ".odb"))]
            faults.append(f"the sign-off run in {signoff_dir} read no {os.path.basename(path)}, "
                          f"but {', '.join(layouts_read) or 'no layout'}")
        elif report["inputs"][key] != sha256(path):
            faults.append(f"{path} differs from the {key} that the sign-off run in {signoff_dir} read")
    print(f"Sign-off run {signoff_dir}: verdict {report['verdict']}")
    return faults


# ----------------------------------------------------------------------------
# Abstract against the layout
# ----------------------------------------------------------------------------
def frozen_outline(settings):
    values = read_settings(settings)
    outline = []
    for name in ("die_width", "die_height"):
        try:
            outline.append(float(values[name]))
        except (KeyError, ValueError):
            raise ReadbackError(f"no {name} in {settings}")
    return tuple(outline)


def read_def_pins(path):
    with open(path) as text:
        body = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body).groups()]
    section = body[body.index("\nPINS "):body.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place or place.group(3) != "N":
            raise ReadbackError(f"DEF pin {name}: unparsed placement")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = set()
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.add((layer, round((x + int(x1)) / units, 3), round((y + int(y1)) / units, 3),
                        round((x + int(x2)) / units, 3), round((y + int(y2)) / units, 3)))
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return die, pins


def read_lef_macro(path):
    with open(path) as text:
        body = text.read()
    macro = re.search(rf"\nMACRO {DESIGN}\n(.*?)\nEND {DESIGN}", body, re.S)
    if not macro:
        raise ReadbackError(f"no MACRO {DESIGN} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    pins = {}
    for name, pin_body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        shapes = set()
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
        pins[name] = {"direction": re.search(r"DIRECTION (\w+)", pin_body).group(1),
                      "use": re.search(r"USE (\w+)", pin_body).group(1), "shapes": shapes}
    return (float(size.group(1)), float(size.group(2))), pins


def side_of(shapes, width, height):
    sides = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= 0.0005:
            sides.add("west")
        elif x2 >= width - 0.0005:
            sides.add("east")
        elif y1 <= 0.0005:
            sides.add("south")
        elif y2 >= height - 0.0005:
            sides.add("north")
        else:
            sides.add("inside")
    return "/".join(sorted(sides))


def expected_side(name):
    if name.startswith("ch_"):
        return "west"
    if name.startswith("det_"):
        return "east"
    return "south"


def check_abstract(lef, def_file, outline, supply_layer):
    faults = []
    (width, height), lef_pins = read_lef_macro(lef)
    die, def_pins = read_def_pins(def_file)
    die_size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    print(f"Abstract {lef}: {width} x {height} um, {len(lef_pins)} pins; "
          f"layout {die_size[0]} x {die_size[1]} um, {len(def_pins)} pins; frozen {outline[0]} x {outline[1]} um")
    for label, size in (("layout", die_size), ("frozen outline", outline)):
        if abs(width - size[0]) > 0.0005 or abs(height - size[1]) > 0.0005:
            faults.append(f"abstract size {width} x {height} um differs from the {label} {size[0]} x {size[1]} um")
    for name in sorted(set(lef_pins) ^ set(def_pins)):
        faults.append(f"pin {name} is {'only in the abstract' if name in lef_pins else 'missing from the abstract'}")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["shapes"] != def_pin["shapes"]:
            moved = sorted(lef_pin["shapes"] ^ def_pin["shapes"])[:2]
            faults.append(f"pin {name}: abstract shapes differ from the layout's, {moved}")
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            faults.append(f"pin {name}: {lef_pin['direction']} {lef_pin['use']} in the abstract, "
                          f"{def_pin['direction']} {def_pin['use']} in the layout")
        if lef_pin["use"] in ("POWER", "GROUND"):
            layers = {shape[0] for shape in lef_pin["shapes"]}
            if layers != {supply_layer}:
                faults.append(f"supply pin {name} on {sorted(layers)}, expected {supply_layer} alone")
            continue
        side = side_of(lef_pin["shapes"], width, height)
        if side != side_of(def_pin["shapes"], width, height) or side != expected_side(name):
            faults.append(f"pin {name} on the {side} side, expected {expected_side(name)}")
    supplies = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(supplies) != ["VDD", "VSS"]:
        faults.append(f"supply pins {sorted(supplies)}, expected VDD and VSS")
    return faults, lef_pins, (width, height)


# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------
def check_stream(gds, size):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise ReadbackError(f"no KLayout module in {sys.executable}: {error}")
    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    faults = []
    if tops != [DESIGN]:
        faults.append(f"GDS top cells {tops}, expected {DESIGN} alone")
        return faults
    box = layout.top_cell().dbbox()
    print(f"Stream {gds}: top cell {tops[0]}, {box.width():.3f} x {box.height():.3f} um from "
          f"({box.left:.3f}, {box.bottom:.3f})")
    if abs(box.left) > 0.0005 or abs(box.bottom) > 0.0005 or \
            abs(box.width() - size[0]) > 0.0005 or abs(box.height() - size[1]) > 0.0005:
        faults.append(f"GDS extent {box} differs from the outline {size[0]} x {size[1]} um")
    return faults


# ----------------------------------------------------------------------------
# Netlist against sign-off's
# ----------------------------------------------------------------------------
def connectivity(path):
    instances, _, aliases = read_netlist(path)
    nets = {}
    for name, item in instances.items():
        for pin, net in item["pins"].items():
            net = aliases.get(net, net)
            nets.setdefault(net, set()).add((name, pin))
    ports = {port for _, _, port in module_ports(path)}
    groups = set()
    for net, members in nets.items():
        base = net.split("[")[0]
        label = net if base in ports else ""
        groups.add((label, frozenset(members)))
    cells = {name: item["cell"] for name, item in instances.items()}
    return cells, groups


def check_netlist(netlist, signed_off):
    faults = []
    cells, groups = connectivity(netlist)
    signed_cells, signed_groups = connectivity(signed_off)
    print(f"Netlist {netlist}: {len(cells)} cells, {len(groups)} nets; "
          f"sign-off {signed_off}: {len(signed_cells)} cells, {len(signed_groups)} nets")
    for name in sorted(set(cells) ^ set(signed_cells))[:5]:
        faults.append(f"cell {name} is only in {'the hand-off' if name in cells else 'the sign-off'} netlist")
    changed = [name for name in set(cells) & set(signed_cells) if cells[name] != signed_cells[name]]
    for name in sorted(changed)[:5]:
        faults.append(f"cell {name} is {cells[name]} in the hand-off netlist, {signed_cells[name]} in sign-off's")
    extra = groups - signed_groups
    missing = signed_groups - groups
    if extra or missing:
        faults.append(f"{len(extra)} nets of the hand-off netlist and {len(missing)} of sign-off's "
                      f"connect other pins, for example {sorted(next(iter(extra or missing))[1])[:3]}")
    return faults


# ----------------------------------------------------------------------------
# Figures of the timing sessions
# ----------------------------------------------------------------------------
def read_figures(path):
    figures = {}
    arcs = {}
    with open(path) as text:
        for line in text:
            words = line.rstrip("\n").split("\t")
            if words[0] == "arc":
                arcs[words[2]] = {"group": words[1], "direction": words[3], "late": words[4], "early": words[5]}
            elif words[0] == "clock_arrival":
                figures[("clock_arrival", words[1])] = [float(value) for value in words[2:]]
            else:
                figures[words[0]] = words[1:] if len(words) > 2 else words[1]
    return figures, arcs


def read_arrivals(path):
    arrivals = {}
    with open(path) as text:
        if text.readline().split() != ["clock", "pin", "latency_ps"]:
            raise ReadbackError(f"{path}: unexpected header")
        for line in text:
            clock, pin, latency = line.rstrip("\n").split("\t")
            arrivals.setdefault(clock, {})[pin.replace("\\", "")] = float(latency)
    return arrivals


def signoff_sinks(signoff_dir, corner):
    path = os.path.join(signoff_dir, "timing", "func", corner, "sta.tsv")
    sinks = {}
    with open(path) as text:
        for line in text:
            if line.startswith("sink\t"):
                _, clock, pin, latency = line.rstrip("\n").split("\t")
                sinks.setdefault(clock, {})[pin.replace("\\", "")] = float(latency) * 1000.0
    if not sinks:
        raise ReadbackError(f"{path} lists no clock sinks")
    return sinks


def summary(values):
    values = list(values)
    return min(values), sum(values) / len(values), max(values), len(values)


def check_latency(views, signoff_dir, report, tolerance):
    faults = []
    rows = []
    for corner, suffix in (("SS", "ss"), ("FF", "ff")):
        ours = read_arrivals(os.path.join(views, f"clock_arrival_func_{suffix}.tsv"))
        sinks = signoff_sinks(signoff_dir, corner)
        for clock in ("clk", "ctl_clk"):
            mine = ours.get(clock, {})
            theirs = sinks.get(clock, {})
            common = sorted(set(mine) & set(theirs))
            if not common:
                faults.append(f"{clock} at {corner}: no register clock pin in common with sign-off")
                continue
            signed_mean = report["figures"][f"clock_arrival_{clock}_func_{corner}_ns"] * 1000.0
            low, mean, high, count = summary(mine.values())
            signed = summary(theirs.values())
            common_ours = summary(mine[pin] for pin in common)
            common_theirs = summary(theirs[pin] for pin in common)
            worst_pin = max(abs(mine[pin] - theirs[pin]) for pin in common)
            rows.append((clock, corner, low, mean, high, count, signed[0], signed_mean, signed[2], signed[3],
                         worst_pin, sorted(set(theirs) - set(mine))))
            for label, a, b in (("mean", mean, signed_mean), ("min over common pins", common_ours[0], common_theirs[0]),
                                ("max over common pins", common_ours[2], common_theirs[2]),
                                ("largest pin difference", worst_pin, 0.0)):
                if abs(a - b) > tolerance:
                    faults.append(f"{clock} at {corner}: {label} {a:.2f} ps against sign-off's {b:.2f} ps")
    return faults, rows


def check_constraints(views, readback, report, tolerance):
    faults = []
    rows = []
    forbidden = re.compile(r"^\s*(source|exec|open|cd|package|load)\b|/opt/|/work/|/var/|/home/|\$::env|"
                           r"info script|at_mean_arrival|mean_clock_arrival|file join", re.M)
    for mode in ("func", "shift"):
        for corner, suffix in (("SS", "ss"), ("FF", "ff")):
            path = os.path.join(views, f"{DESIGN}_{mode}_{suffix}.sdc")
            with open(path) as text:
                body = text.read()
            found = forbidden.search(body)
            if found:
                faults.append(f"{path} is not self-contained: '{found.group(0).strip()}'")
            if not re.search(r"^set_input_delay -?[0-9.]+ ", body, re.M) or "-reference_pin" not in body:
                faults.append(f"{path} gives no port budget as a number from a reference pin")
            figures, _ = read_figures(os.path.join(readback, f"constraints_{mode}_{suffix}.tsv"))
            setup = float(figures["setup_slack_ps"])
            hold = float(figures["hold_slack_ps"])
            signed_setup = report["figures"][f"setup_slack_{mode}_{corner}_ns"] * 1000.0
            signed_hold = report["figures"][f"hold_slack_{mode}_{corner}_ns"] * 1000.0
            means = {clock: figures[("clock_arrival", clock)][1] for clock in ("clk", "ctl_clk")}
            signed_means = {clock: report["figures"][f"clock_arrival_{clock}_{mode}_{corner}_ns"] * 1000.0
                            for clock in ("clk", "ctl_clk")}
            rows.append((mode, corner, setup, signed_setup, hold, signed_hold, means, signed_means,
                         int(figures["unannotated_loaded_drivers"]), int(figures["unconstrained_endpoints"])))
            for label, a, b in (("setup slack", setup, signed_setup), ("hold slack", hold, signed_hold),
                                ("clk mean arrival", means["clk"], signed_means["clk"]),
                                ("ctl_clk mean arrival", means["ctl_clk"], signed_means["ctl_clk"])):
                if abs(a - b) > tolerance:
                    faults.append(f"{mode} at {corner} on the hand-off SDC: {label} {a:.2f} ps, sign-off {b:.2f} ps")
            if int(figures["unannotated_loaded_drivers"]) or int(figures["unconstrained_endpoints"]):
                faults.append(f"{mode} at {corner}: {figures['unannotated_loaded_drivers']} loaded drivers "
                              f"without parasitics, {figures['unconstrained_endpoints']} unconstrained endpoints")
    return faults, rows


ARC_KINDS = (("input", "late", "setup"), ("input", "early", "hold"),
             ("output", "late", "clock to output, late"), ("output", "early", "clock to output, early"))


# A model arc that asks more of the top than flat timing does costs margin
# and hides nothing, and one that asks less hides misses. An optimistic arc
# fails past the tolerance, a conservative one only past the wider bound,
# and every conservative arc past the tolerance is listed.
def check_arcs(readback, lef_pins, tolerance, conservative_tolerance, notes):
    faults = []
    rows = []
    for suffix in ("ss", "ff"):
        model_figures, model = read_figures(os.path.join(readback, f"arcs_model_{suffix}.tsv"))
        _, flat = read_figures(os.path.join(readback, f"arcs_flat_{suffix}.tsv"))
        if int(model_figures["lef_pins"]) != len(lef_pins):
            faults.append(f"the timer read {model_figures['lef_pins']} pins from the abstract, "
                          f"the file holds {len(lef_pins)}")
        if sorted(model) != sorted(flat):
            faults.append(f"{suffix}: the model and the flat session timed other ports")
        for group in ("ch", "det", "reg"):
            for direction, side, label in ARC_KINDS:
                ports = [port for port, arc in flat.items()
                         if arc["group"] == group and arc["direction"] == direction and arc[side] != "none"]
                if not ports:
                    continue
                unmatched = [port for port in ports if model.get(port, {}).get(side, "none") == "none"]
                if unmatched:
                    faults.append(f"{suffix} {group} {label}: no model arc for {unmatched[:3]}")
                    continue
                differences = [(float(model[port][side]) - float(flat[port][side]), port) for port in ports]
                worst_flat = max(float(flat[port][side]) for port in ports) if side == "late" or direction == "input" \
                    else min(float(flat[port][side]) for port in ports)
                worst_model = max(float(model[port][side]) for port in ports) if side == "late" or direction == "input" \
                    else min(float(model[port][side]) for port in ports)
                low = min(differences)
                high = max(differences)
                rows.append((suffix, group, label, len(ports), worst_model, worst_flat, low[0], high[0]))
                for difference, port in (low, high):
                    conservative = difference < 0 if (direction == "output" and side == "early") else difference > 0
                    limit = conservative_tolerance if conservative else tolerance
                    message = f"{suffix} {group} {label} at {port}: model {difference:+.2f} ps from flat timing"
                    if abs(difference) > limit:
                        faults.append(message)
                    elif abs(difference) > tolerance and message + ", conservative" not in notes:
                        notes.append(message + ", conservative")
    return faults, rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
PENDING_SLACK = "handoff.sdc_slack"
PENDING_ARCS  = "handoff.model_arcs"


# Rows with a colon belong to the sign-off command. Of the project's own rows
# only those of the grade are read.
def read_open_items(path, grade):
    if not os.path.exists(path):
        return set()
    keys = set()
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            key = line.split()[0]
            if ":" not in key and key.startswith(grade + "."):
                keys.add(key)
    return keys


def run_check(args):
    faults = []
    views = args.views
    expected = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_ss.lib", f"{DESIGN}_ff.lib",
                f"{DESIGN}.spef"] + [f"{DESIGN}_{mode}_{suffix}.sdc" for mode in ("func", "shift")
                                     for suffix in ("ss", "ff")]
    for name in expected:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"view {name} is missing or empty")
    if faults:
        return faults, []

    report = signoff_report(args.signoff)
    faults += check_inputs(args.signoff, [args.def_file, args.gds])
    outline = frozen_outline(args.settings)
    supply_layer = args.supply_layer or read_settings(args.settings).get("supply_pin_layer")
    if not supply_layer:
        raise ReadbackError(f"no supply_pin_layer in {args.settings}")
    abstract_faults, lef_pins, size = check_abstract(args.lef or os.path.join(views, f"{DESIGN}.lef"),
                                                     args.def_file, outline, supply_layer)
    faults += abstract_faults
    faults += check_stream(os.path.join(views, f"{DESIGN}.gds"), size)
    faults += check_netlist(os.path.join(views, f"{DESIGN}.v"), os.path.join(args.signoff, "layout", "final.v"))
    latency_faults, latency_rows = check_latency(views, args.signoff, report, args.latency_tolerance)
    faults += latency_faults
    constraint_faults, constraint_rows = check_constraints(views, args.readback, report, args.slack_tolerance)

    # A slack of the hand-off SDC off sign-off's stays open while the pending
    # file lists it and the difference is within the listed bound. A listed
    # row under which nothing is off is stale and fails.
    open_items = []
    pending = read_open_items(args.pending, args.grade)
    print(f"Grade {args.grade}, pending rows {' '.join(sorted(pending)) or 'none'}")
    slack_key = f"{args.grade}.{PENDING_SLACK}"
    listed = slack_key in pending
    for fault in constraint_faults:
        found = re.search(r"(setup|hold) slack ([-0-9.]+) ps, sign-off ([-0-9.]+) ps$", fault)
        if listed and found and abs(float(found.group(2)) - float(found.group(3))) <= args.open_slack_bound:
            open_items.append(f"{fault}, listed in the pending file as {slack_key}")
        else:
            faults.append(fault)
    if listed and not constraint_faults:
        faults.append(f"the pending row {slack_key} is stale: no slack of the hand-off SDC is off sign-off's")
    notes = []
    arc_faults, arc_rows = check_arcs(args.readback, lef_pins, args.arc_tolerance,
                                      args.conservative_arc_tolerance, notes)

    # A conservative model arc past its bound stays open in the same way,
    # while the pending file lists it and it lies within the listed bound.
    # An optimistic arc always fails.
    arcs_key = f"{args.grade}.{PENDING_ARCS}"
    listed = arcs_key in pending
    conservative_faults = 0
    for fault in arc_faults:
        found = re.search(r" (setup|hold) at \S+: model ([-+0-9.]+) ps from flat timing$", fault)
        if listed and found and 0 < float(found.group(2)) <= args.open_arc_bound:
            open_items.append(f"{fault}, conservative, listed in the pending file as {arcs_key}")
            conservative_faults += 1
        else:
            faults.append(fault)
    if listed and not conservative_faults:
        faults.append(f"the pending row {arcs_key} is stale: no model arc is past its bound")

    print()
    print("Clock arrival at the register clock pins, hand-off session against sign-off, in ps")
    print(f"{'Clock':<8} {'Corner':<6} {'Min':>7} {'Mean':>7} {'Max':>7} {'Pins':>5}   "
          f"{'Min':>7} {'Mean':>7} {'Max':>7} {'Pins':>5}  {'Pin diff':>8}  Only in sign-off")
    for clock, corner, low, mean, high, count, s_low, s_mean, s_high, s_count, worst, only in latency_rows:
        print(f"{clock:<8} {corner:<6} {low:7.1f} {mean:7.1f} {high:7.1f} {count:5d}   "
              f"{s_low:7.1f} {s_mean:7.1f} {s_high:7.1f} {s_count:5d}  {worst:8.2f}  {' '.join(only) or '-'}")
    print()
    print("Hand-off SDC on the hand-off netlist and SPEF against sign-off, in ps")
    print(f"{'Mode':<6} {'Corner':<6} {'Setup':>8} {'Sign-off':>8} {'Hold':>8} {'Sign-off':>8} "
          f"{'clk':>7} {'Sign-off':>8} {'ctl_clk':>7} {'Sign-off':>8}")
    for mode, corner, setup, s_setup, hold, s_hold, means, s_means, _, _ in constraint_rows:
        print(f"{mode:<6} {corner:<6} {setup:8.2f} {s_setup:8.2f} {hold:8.2f} {s_hold:8.2f} "
              f"{means['clk']:7.1f} {s_means['clk']:8.1f} {means['ctl_clk']:7.1f} {s_means['ctl_clk']:8.1f}")
    print()
    print("Port arcs of the Liberty models against flat timing of the netlist and SPEF, in ps")
    print(f"{'Corner':<6} {'Ports':<5} {'Arc':<24} {'Count':>5} {'Model':>8} {'Flat':>8} {'Difference':>17}")
    for suffix, group, label, count, worst_model, worst_flat, low, high in arc_rows:
        print(f"{suffix.upper():<6} {group + '_':<5} {label:<24} {count:5d} {worst_model:8.1f} {worst_flat:8.1f} "
              f"{low:+8.2f} {high:+8.2f}")
    for note in notes:
        print(f"note: {note}")
    return faults, open_items


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="top module around the block, for the model")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--output", required=True)
    inputs = commands.add_parser("inputs", help="the sign-off run read the layout handed off")
    inputs.add_argument("--signoff", required=True)
    inputs.add_argument("--layout", nargs="+", required=True)
    check = commands.add_parser("check", help="read-back of every view")
    check.add_argument("--views", required=True)
    check.add_argument("--readback", required=True)
    check.add_argument("--signoff", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--gds", required=True)
    check.add_argument("--settings", required=True)
    check.add_argument("--lef", help="abstract to check, default the one in --views")
    check.add_argument("--supply-layer", help="layer of the supply pins, default the settings' supply_pin_layer")
    check.add_argument("--latency-tolerance", type=float, default=0.5)
    check.add_argument("--slack-tolerance", type=float, default=0.5)
    check.add_argument("--arc-tolerance", type=float, default=2.0)
    check.add_argument("--conservative-arc-tolerance", type=float, default=5.0)
    check.add_argument("--open-slack-bound", type=float, default=1.0)
    check.add_argument("--open-arc-bound", type=float, default=20.0)
    check.add_argument("--pending", default="signoff/pending")
    check.add_argument("--grade", required=True, help="speed grade, the prefix of its pending rows")
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.netlist, args.output)
        return 0
    open_items = []
    if args.command == "inputs":
        faults = check_inputs(args.signoff, args.layout)
    else:
        faults, open_items = run_check(args)
    print()
    for item in open_items:
        print(f"open: {item}")
    for fault in faults:
        print(f"fault: {fault}")
    verdict = "FAIL" if faults else "OPEN" if open_items else "PASS"
    print(f"HANDOFF {args.command.upper()} {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadbackError, ChainError, OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("HANDOFF FAIL")
        sys.exit(1)
