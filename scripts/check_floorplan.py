#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed layout held to the floorplan and scan targets
# ============================================================================

import argparse
import collections
import os
import re
import sys

UTILIZATION_ROUNDING  = 0.005   # percentage points, for two-decimal areas
ASPECT_TOLERANCE      = 0.02
POSITION_TOLERANCE    = 0.1     # um, for macro spacing
M4_PITCH_DBU          = 48      # macro pins on M4 tracks
TOP_SIGNAL_LAYER      = 7

INPUT_ROLES = {"IB0": "FN", "IB1": "FN", "IB2": "N"}
INNER_BANKS = ("DB1", "RB3", "DB0")
OUTER_BANKS = ("RB0", "RB1", "RB2")
BANK_ROLES  = dict([(role, "FN") for role in INNER_BANKS] + [(role, "N") for role in OUTER_BANKS])
PIN_SIDES   = (("ch_", "west"), ("det_", "east"), ("", "south"))
BUFFERS     = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
TIE         = re.compile(r"^TIE(HI|LO)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    values = {}
    with open(path) as text:
        lines = iter(text)
        for line in lines:
            match = re.match(r"^set\s+(\w+)\s+(\S.*?)\s*$", line)
            if match:
                value = match.group(2)
                # A braced list may run on over several lines
                while value.startswith("{") and value.count("{") > value.count("}"):
                    value += " " + next(lines).strip()
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                # A setting that a configuration may override, as the layout reads it
                override = re.match(r"^\[setting_from_env\s+(\w+)\s+(\S+)\]$", value)
                if override:
                    value = os.environ.get(override.group(1)) or override.group(2)
                values[match.group(1)] = value
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "pins": {}, "uses": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE":
                    macros[name]["uses"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def def_statements(path, section):
    """Statements of one DEF section, each as a list of words."""
    statements = []
    inside = False
    current = []
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            current.extend(line.split())
            if current and current[-1] == ";":
                statements.append(current[:-1])
                current = []
    if not inside:
        raise CheckError(f"{path} has no {section} section")
    return statements


def read_def(path):
    design = {"path": path, "rows": []}
    with open(path) as text:
        for line in text:
            if line.startswith("ROW "):
                words = line.split()
                design["rows"].append({"name": words[1], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                                 max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                break
    if "dbu" not in design or "die" not in design:
        raise CheckError(f"{path} has no units or die area")

    components = {}
    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[name] = {"master": master, "place": place}
    design["components"] = components

    pins = {}
    for words in def_statements(path, "PINS"):
        name = words[1]
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]), int(words[index + 3]))
        net = words[words.index("NET") + 1] if "NET" in words else None
        special = "SPECIAL" in words
        pins[name] = {"layers": layers, "place": place, "net": net, "special": special}
    design["pins"] = pins

    blockages = []
    for words in def_statements(path, "BLOCKAGES"):
        if words[1] == "PLACEMENT" and "RECT" in words:
            index = words.index("RECT")
            numbers = [int(words[index + k]) for k in (2, 3, 6, 7)]
            blockages.append(tuple(numbers))
    design["blockages"] = blockages

    nets = {}
    routed_layers = collections.defaultdict(set)
    for words in def_statements(path, "NETS"):
        name = words[1]
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        nets[name] = terminals
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                routed_layers[name].add(words[position + 1])
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box_of(component, macros):
    status, x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * 1000), y + round(height * 1000))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    ys = sorted({v for box in boxes for v in (box[1], box[3])})
    area = 0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if any(b[0] <= xa and xb <= b[2] and b[1] <= ya and yb <= b[3] for b in boxes):
                area += (xb - xa) * (yb - ya)
    return area


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def signal_pins(master):
    return {pin: direction for pin, direction in master["pins"].items()
            if master["uses"].get(pin) not in ("POWER", "GROUND")}


def spare_usage(design, macros, prefix):
    """State of every spare cell but the tie cells: unused when every input is
    on a net driven by a tie cell and every output is on no net, used when an
    output drives a net and no input is open, else a fault in words."""
    components = design["components"]
    pin_nets = collections.defaultdict(dict)
    tie_nets = set()
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            if component == "PIN":
                continue
            pin_nets[component][pin] = net
            if TIE.match(components[component]["master"]):
                tie_nets.add(net)

    states = {}
    for name, component in components.items():
        if not name.startswith(prefix) or TIE.match(component["master"]):
            continue
        pins = signal_pins(macros[component["master"]])
        nets = pin_nets.get(name, {})
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        tied = [pin for pin in inputs if nets.get(pin) in tie_nets]
        open_inputs = [pin for pin in inputs if pin not in nets]
        driving = [pin for pin in outputs if pin in nets]
        if len(tied) == len(inputs) and not driving:
            states[name] = "unused"
        elif driving and not open_inputs:
            states[name] = "used"
        elif open_inputs:
            states[name] = f"input {'/'.join(open_inputs)} on no net"
        else:
            states[name] = f"inputs {'/'.join(p for p in inputs if p not in tied)} off the tie net, outputs open"
    return states


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, grade, open_items):
        self.misses = 0
        self.grade = grade
        self.open_items = open_items

    def key(self, name):
        return f"{self.grade}.floorplan.{name.replace(' ', '_')}"

    # A miss listed in the pending file is printed as open and not counted.
    # A listed item that passes is a stale row, and counts as a miss.
    def check(self, name, passed, detail):
        key = self.key(name)
        listed = key in self.open_items
        if passed and listed:
            print(f"FAIL  {name:<28} {detail}, but its pending row {key} is stale")
            self.misses += 1
        elif listed:
            print(f"OPEN  {name:<28} {detail}, listed in the pending file as {key}")
        else:
            print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
            if not passed:
                self.misses += 1

    # A figure that this grade only reports neither passes nor fails, so a
    # pending row for it is stale.
    def report(self, name, detail):
        key = self.key(name)
        if key in self.open_items:
            print(f"FAIL  {name:<28} {detail}, reported only, so its pending row {key} is stale")
            self.misses += 1
        else:
            print(f"REPORT {name:<27} {detail}")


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


def macro_roles(design, settings):
    roles = {}
    for name, component in design["components"].items():
        if component["master"] in (settings["input_macro"], settings["bank_macro"]):
            found = [role for role in list(INPUT_ROLES) + list(BANK_ROLES)
                     if re.search(rf"(^|[./]){role}([./]|$)", name)]
            if len(found) != 1:
                raise CheckError(f"macro {name} names no single role")
            roles[found[0]] = name
    return roles


def check_outline(report, design, stitched, macros, settings, roles, utilization_mode):
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    width, height = (x2 - x1) / dbu, (y2 - y1) / dbu
    aspect = height / width
    target = float(settings["aspect_ratio"])
    frozen = (float(settings["die_width"]), float(settings["die_height"]))
    report.check("frozen outline", (round(width * dbu), round(height * dbu)) ==
                 tuple(round(size * dbu) for size in frozen),
                 f"{width:.3f} x {height:.3f} um (frozen {frozen[0]:.3f} x {frozen[1]:.3f})")
    report.check("outline aspect", abs(aspect - target) <= ASPECT_TOLERANCE,
                 f"height over width {aspect:.3f} (target {target})")

    halo = round(float(settings["macro_halo"]) * dbu)
    macro_boxes = [box_of(design["components"][name], macros) for name in roles.values()]
    halo_boxes = [(max(x1, b[0] - halo), max(y1, b[1] - halo), min(x2, b[2] + halo), min(y2, b[3] + halo))
                  for b in macro_boxes]
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macro_boxes)
    left_area = ((x2 - x1) * (y2 - y1) - union_area(halo_boxes)) / dbu ** 2

    def netlist_area(layout):
        area = 0.0
        for component in layout["components"].values():
            master = macros.get(component["master"])
            if master is None:
                raise CheckError(f"no LEF for {component['master']}")
            if master["class"] == "CORE" and not component["master"].startswith("TAPCELL"):
                area += master["size"][0] * master["size"][1]
        return area

    scan_area = netlist_area(stitched)
    placed_area = netlist_area(design)
    # Snapping the outline to one more site column and one more row is all
    # that may take the utilization below the target.
    target = 100 * float(settings["target_utilization"])
    snap_area = float(settings["site_width"]) * height + float(settings["row_height"]) * width
    lowest = target * (1.0 - snap_area / left_area)
    utilization = 100 * scan_area / left_area
    figure = f"{scan_area:.1f} um2 of scan-inserted cells over {left_area:.1f} um2 = {utilization:.2f} %"
    if utilization_mode == "bind":
        report.check("utilization", lowest - UTILIZATION_ROUNDING <= utilization <= target + UTILIZATION_ROUNDING,
                     f"{figure} (allowed {lowest:.2f} to {target:.2f} by snapping)")
    else:
        report.report("utilization", f"{figure} (band {lowest:.2f} to {target:.2f}, not held for this grade)")
    print(f"      after placement and repair      {placed_area:.1f} um2 = "
          f"{100 * placed_area / left_area:.2f} %, macros {macro_area / dbu ** 2:.1f} um2")
    return halo_boxes


def check_macros(report, design, macros, settings, roles):
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    report.check("macro count", len(roles) == 9,
                 f"{len(roles)} of 9 roles found: {' '.join(sorted(roles))}")
    if len(roles) != 9:
        return
    boxes = {role: box_of(design["components"][name], macros) for role, name in roles.items()}
    orients = {role: design["components"][name]["place"][3] for role, name in roles.items()}
    status = {role: design["components"][name]["place"][0] for role, name in roles.items()}
    expected = dict(INPUT_ROLES, **BANK_ROLES)
    wrong = [f"{role} {orients[role]}" for role in expected if orients[role] != expected[role]]
    report.check("macro orientation", not wrong,
                 "IB0 IB1 and inner banks MY (FN), IB2 and outer banks R0 (N)"
                 + (f"; wrong: {', '.join(wrong)}" if wrong else ""))
    unfixed = [role for role in roles if status[role] not in ("FIXED", "FIRM")]
    report.check("macros fixed", not unfixed, ", ".join(unfixed) or "all FIXED")
    outside = [role for role, b in boxes.items() if b[0] < x1 or b[1] < y1 or b[2] > x2 or b[3] > y2]
    off_track = [role for role, b in boxes.items() if b[1] % M4_PITCH_DBU]
    report.check("macros inside the die", not outside, ", ".join(outside) or "all nine")
    report.check("macro pins on M4 tracks", not off_track, ", ".join(off_track) or "all nine")
    clashes = [f"{a}/{b}" for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    report.check("macros apart", not clashes, ", ".join(clashes) or "no overlaps")

    edge = POSITION_TOLERANCE * dbu
    channel = (boxes["IB2"][0] - boxes["IB1"][2]) / dbu
    bank_channel = min(boxes[o][0] - boxes[i][2] for i, o in zip(INNER_BANKS, OUTER_BANKS)) / dbu
    places = [
        ("IB0 south-west", boxes["IB0"][0] - x1 <= edge and boxes["IB0"][1] - y1 <= dbu),
        ("IB1 north-west", boxes["IB1"][0] - x1 <= edge and y2 - boxes["IB1"][3] <= dbu),
        ("IB2 beside IB1", abs(channel - float(settings["input_channel"])) <= POSITION_TOLERANCE
                           and boxes["IB2"][1] == boxes["IB1"][1]),
        ("outer banks east", all(x2 - boxes[role][2] <= edge for role in OUTER_BANKS)),
        ("bank channel", bank_channel >= float(settings["bank_channel"]) - POSITION_TOLERANCE),
        ("banks in pairs", all(boxes[i][1] == boxes[o][1] for i, o in zip(INNER_BANKS, OUTER_BANKS))),
    ]
    missed = [name for name, passed in places if not passed]
    report.check("macro places", not missed,
                 f"IB1-IB2 channel {channel:.3f} um, bank channel {bank_channel:.3f} um"
                 + (f"; missed: {', '.join(missed)}" if missed else ""))


def check_keepouts(report, design, macros, halo_boxes):
    def blocked_share(halo):
        pieces = [(max(b[0], halo[0]), max(b[1], halo[1]), min(b[2], halo[2]), min(b[3], halo[3]))
                  for b in design["blockages"] if overlap(b, halo)]
        return union_area(pieces) / ((halo[2] - halo[0]) * (halo[3] - halo[1])) if pieces else 0.0

    shares = [blocked_share(halo) for halo in halo_boxes]
    report.check("halo blockages", min(shares) >= 0.99,
                 f"{len(design['blockages'])} placement blockages cover at least "
                 f"{100 * min(shares):.1f} % of each macro with its halo")
    intruders = []
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if master["class"] != "CORE" or component["place"] is None:
            continue
        box = box_of(component, macros)
        if any(overlap(box, halo) for halo in halo_boxes):
            intruders.append(name)
    report.check("halos free of cells", not intruders,
                 f"{len(intruders)} cells inside a macro or its halo"
                 + (f", first {intruders[0]}" if intruders else ""))


def check_bank_reserve(report, design, settings, roles, macros):
    """The strip beside the inner banks and the band above them hold no unit guide."""
    dbu = design["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    side = round(float(settings["bank_side_reserve"]) * dbu)
    top = round(float(settings["bank_top_reserve"]) * dbu)
    banks = [box_of(design["components"][roles[role]], macros) for role in INNER_BANKS + OUTER_BANKS]
    inner_x = min(box_of(design["components"][roles[role]], macros)[0] for role in INNER_BANKS)
    bank_top = max(box[3] for box in banks) + halo
    x1, y1, x2, y2 = design["die"]
    reserved = [(inner_x - halo - side, y1, inner_x - halo, bank_top + top),
                (inner_x - halo - side, bank_top, x2, bank_top + top)]
    regions = []
    for words in def_statements(design["path"], "REGIONS"):
        corners = [(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words) if word == "("]
        regions.extend((words[1], (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))
                       for a, b in zip(corners[0::2], corners[1::2]))
    if not regions:
        raise CheckError(f"{design['path']} has no unit guides")
    inside = sorted({name for name, box in regions for keep in reserved if overlap(box, keep)})
    report.check("bank-side reserve", not inside,
                 f"{len(regions)} guide boxes, strip x {(inner_x - halo - side) / dbu:.3f} to "
                 f"{(inner_x - halo) / dbu:.3f} um and band y {bank_top / dbu:.3f} to "
                 f"{(bank_top + top) / dbu:.3f} um "
                 + (f"overlapped by {' '.join(inside)}" if inside else "free of them"))


def check_pins(report, design, settings, roles, macros):
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    boxes = {role: box_of(design["components"][name], macros) for role, name in roles.items()}
    halo = round(float(settings["macro_halo"]) * dbu)
    spans = {
        "west":  (boxes["IB0"][3] + halo, boxes["IB1"][1] - halo),
        "east":  (max(boxes[r][3] for r in OUTER_BANKS) + halo, y2),
        "south": (boxes["IB0"][2] + halo, min(boxes[r][0] for r in INNER_BANKS) - halo),
    }
    counts = collections.Counter()
    misses = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["place"] is None:
            misses.append(f"{name} unplaced")
            continue
        side = next(side for prefix, side in PIN_SIDES if name.startswith(prefix))
        x, y = pin["place"]
        reach = POSITION_TOLERANCE * dbu
        on_edge = {"west": x - x1 <= reach, "east": x2 - x <= reach, "south": y - y1 <= reach}[side]
        along = y if side in ("west", "east") else x
        low, high = spans[side]
        if not on_edge or not low <= along <= high:
            misses.append(f"{name} at ({x / dbu:.2f} {y / dbu:.2f})")
        counts[side] += 1
    report.check("pin sides", not misses,
                 f"{counts['west']} west, {counts['east']} east, {counts['south']} south"
                 + (f"; {len(misses)} off their side, first {misses[0]}" if misses else ""))


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else 99


def check_layers(report, design, settings):
    signal_top = layer_number(settings["signal_layers"].split("-")[-1])
    clock_top = layer_number(settings["clock_layers"].split("-")[-1])
    report.check("routing layers", signal_top <= TOP_SIGNAL_LAYER and clock_top <= TOP_SIGNAL_LAYER,
                 f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}")
    high_pins = [name for name, pin in design["pins"].items()
                 if not pin["special"] and any(layer_number(l) > TOP_SIGNAL_LAYER for l in pin["layers"])]
    high_wires = [name for name, layers in design["routed_layers"].items()
                  if any(layer_number(l) > TOP_SIGNAL_LAYER for l in layers)]
    supply_pins = sorted({l for pin in design["pins"].values() if pin["special"] for l in pin["layers"]})
    report.check("signal pins and wires", not high_pins and not high_wires,
                 f"{len(high_pins)} pins and {len(high_wires)} nets above M{TOP_SIGNAL_LAYER}")
    report.check("supply pins", supply_pins == [settings["supply_pin_layer"]],
                 f"on {' '.join(supply_pins) or 'no layer'} (target {settings['supply_pin_layer']})")


def check_chains(report, design, macros, settings, chain_file):
    count = int(settings["chain_count"])
    tolerance = float(settings["chain_tolerance"])
    components = design["components"]

    # Sinks of each net, and the net on each output pin
    sinks = collections.defaultdict(list)
    driven = {}
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            if component == "PIN":
                continue
            master = components[component]["master"]
            direction = macros[master]["pins"].get(pin)
            if direction == "OUTPUT":
                driven[(component, pin)] = net
            else:
                sinks[net].append((component, pin))
    port_nets = {name: pin["net"] for name, pin in design["pins"].items()}
    port_of_net = collections.defaultdict(list)
    for name, net in port_nets.items():
        port_of_net[net].append(name)

    def next_stage(net):
        """Scan inputs, latches and ports reached from a net through buffers."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            found += [("port", name) for name in port_of_net.get(current, []) if name.startswith("scan_out")]
            for component, pin in sinks.get(current, []):
                master = components[component]["master"]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", component))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", component))
                elif BUFFERS.match(master):
                    output = driven.get((component, "Y"))
                    if output:
                        queue.append(output)
        return found

    # Scan enable: every scan flop and clock gate behind scan_en
    enabled = set()
    queue = [port_nets.get(settings["scan_enable_port"])]
    seen = set()
    while queue:
        current = queue.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for component, pin in sinks.get(current, []):
            master = components[component]["master"]
            if pin == "SE":
                enabled.add(component)
            elif BUFFERS.match(master):
                queue.append(driven.get((component, "Y")))
    # Unused spare flops have every input tied, scan enable included, and
    # stay off the chains. A spare flop that an ECO has connected is held to
    # both rules like any other.
    spares = {name for name, state in spare_usage(design, macros, settings["spare_prefix"]).items()
              if state == "unused" and components[name]["master"].startswith("SDF")}
    spare_note = f", {len(spares)} unused spare flops left out"
    needing = {name for name, c in components.items()
               if c["master"].startswith("SDF") or re.match(settings["clock_gate_pattern"], c["master"])}
    needing -= spares
    missing = sorted(needing - enabled)
    report.check("scan enable", not missing,
                 f"{len(needing & enabled)} of {len(needing)} scan flops and clock gates on "
                 f"{settings['scan_enable_port']}{spare_note}"
                 + (f", first missing {missing[0]}" if missing else ""))

    lengths = []
    problems = []
    listed = collections.defaultdict(list)
    with open(chain_file) as text:
        header = text.readline().split()
        if header != ["chain", "position", "clock", "instance"]:
            raise CheckError(f"{chain_file} has an unknown header")
        for line in text:
            chain, position, clock, instance = line.rstrip("\n").split("\t")
            listed[int(chain)].append((instance, clock))
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")} - spares
    traced_flops = set()
    for chain in range(count):
        start = port_nets.get(f"scan_in[{chain}]")
        if start is None:
            problems.append(f"scan_in[{chain}] has no net")
            continue
        order = []
        latches = 0
        stage = next_stage(start)
        while True:
            if len(stage) != 1:
                problems.append(f"chain {chain} forks or breaks after {len(order)} flops ({stage[:3]})")
                break
            kind, name = stage[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {name}")
                break
            if kind == "latch":
                latches += 1
                stage = next_stage(driven.get((name, "Q")))
                continue
            if name in traced_flops:
                problems.append(f"chain {chain} loops at {name}")
                break
            traced_flops.add(name)
            order.append(name)
            stage = next_stage(driven.get((name, "QN")))
        lengths.append(len(order))
        listed_names = [instance for instance, clock in listed.get(chain, [])]
        if order != listed_names:
            problems.append(f"chain {chain} traced {len(order)} flops, listed {len(listed_names)}, orders differ")
        clocks = [clock for instance, clock in listed.get(chain, [])]
        control = settings["control_clock_port"]
        heads = len(clocks) - len("".join("c" if c == control else "x" for c in clocks).lstrip("c"))
        total = clocks.count(control)
        if chain == 0 and (heads == 0 or heads != total or latches != 1):
            problems.append(f"chain 0 holds {total} {control} flops, {heads} at its head, "
                            f"and {latches} lockup latches")
        elif chain != 0 and (total or latches):
            problems.append(f"chain {chain} holds {total} {control} flops and {latches} latches")
    unchained = scan_flops - traced_flops
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {sorted(unchained)[0]}")
    report.check("chain count", len(lengths) == count and not any(p.startswith("scan_in") for p in problems),
                 f"{len(lengths)} chains traced from scan_in to scan_out (target {count})")
    if lengths:
        mean = sum(lengths) / len(lengths)
        spread = max(abs(n - mean) / mean for n in lengths)
        report.check("chain balance", spread <= tolerance,
                     f"{min(lengths)} to {max(lengths)} flops, mean {mean:.1f}, "
                     f"widest {100 * spread:.1f} % off (limit {100 * tolerance:.0f} %)")
    report.check("chain trace", not problems,
                 f"{len(traced_flops)} of {len(scan_flops)} scan flops on chains{spare_note}"
                 + (f"; {len(problems)} problems, first: {problems[0]}" if problems else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def read_kit(flow_home, settings):
    if not flow_home:
        raise CheckError("no kit: give --flow-home or set FLOW_HOME")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
            if re.match(r"asap7sc7p5t_28_(R|L|SL)_1x", name)]
    lefs += [os.path.join(lef_dir, settings[key] + ".lef") for key in ("input_macro", "bank_macro")]
    return read_lef(lefs)


def main():
    parser = argparse.ArgumentParser(description="Check the placed layout against the floorplan and scan targets.")
    parser.add_argument("--pnr-dir", default="build/pnr")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default PNR_DIR/placed.def)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--grade", required=True, help="speed grade, the prefix of its pending rows")
    parser.add_argument("--utilization", choices=("bind", "report"), default="bind",
                        help="hold the utilization to its band, or report it only")
    args = parser.parse_args()

    placed_def = args.def_file or os.path.join(args.pnr_dir, "placed.def")
    stitched_def = os.path.join(args.pnr_dir, "scan_stitch.def")
    chain_file = os.path.join(args.pnr_dir, "scan_chains.tsv")
    try:
        report = Report(args.grade, read_open_items(args.pending, args.grade))
        settings = read_settings(args.settings)
        macros = read_kit(args.flow_home, settings)
        design = read_def(placed_def)
        stitched = read_def(stitched_def)
        print(f"Placed layout {placed_def}, scan netlist {stitched_def}, chains {chain_file}")
        print(f"Grade {args.grade}, pending rows {' '.join(sorted(report.open_items)) or 'none'}")
        roles = macro_roles(design, settings)
        halo_boxes = check_outline(report, design, stitched, macros, settings, roles, args.utilization)
        check_macros(report, design, macros, settings, roles)
        check_keepouts(report, design, macros, halo_boxes)
        check_bank_reserve(report, design, settings, roles, macros)
        check_pins(report, design, settings, roles, macros)
        check_layers(report, design, settings)
        check_chains(report, design, macros, settings, chain_file)
    except (OSError, KeyError, ValueError, IndexError, StopIteration, CheckError) as error:
        print(f"FAIL  cannot read the layout or the pending file: {type(error).__name__}: {error}")
        return 1
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
