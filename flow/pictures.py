# ============================================================================
# pictures.py  Placement, clock tree and spare pictures of a routed DEF
# ============================================================================
# Run by KLayout with -rd def_file, lef_files and image_width, and with any of
# placement_png, clock_png and spares_png. The DEF is read as text, so that
# names, groups and net types come as the flow wrote them, and KLayout only
# draws.

import os
import re

import pya

UNIT_GROUP   = re.compile(r"^guide_gen_unit\\?\[(\d+)\\?\]")
CONTROL      = re.compile(r"^(u_reg_port|u_reg_file|u_dispatch|u_sequencer|u_compute_reset|u_control_reset)\.")
SKIPPED      = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_CELLS  = re.compile(r"^(BUF|INV|ICG|CKINV)")
UNIT_COLOURS = [0x1f77b4, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0x17becf, 0xbcbd22, 0xe377c2]
SPARE_CELL   = re.compile(r"^spare_(\d+)_\w+$")
GROUP_GATE   = re.compile(r"^(?!.*\.u_unit\.).*\.u_clock_gate\.u_cell$")
TIE_CELLS    = re.compile(r"^TIE(HI|LO)")
WIRE_WIDTH   = 0.3     # um, drawn width of a clock wire
MARK_SIZE    = 3.0     # um, drawn height of a spare group
RING_SIZE    = 7.0     # um, side of the ring about a register group gate


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_outputs(paths):
    outputs = {}
    for path in paths:
        name = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, pin = words[1], None
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs.setdefault(name, set()).add(pin)
    return outputs


def def_sections(path, wanted):
    """Statements of the wanted DEF sections, each as a list of words."""
    found = {section: [] for section in wanted}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted and len(words) > 1:
                    section = words[0]
                elif words[0] == "UNITS":
                    found["UNITS"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    found["DIEAREA"] = (min(numbers[0::2]), min(numbers[1::2]),
                                        max(numbers[0::2]), max(numbers[1::2]))
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                found[section].append(statement)
                statement = []
    return found


def points(words):
    """Points of the ( x y ) groups of a statement."""
    return [(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words) if word == "("]


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
placement_png = globals().get("placement_png")
clock_png = globals().get("clock_png")
spares_png = globals().get("spares_png")
if not (placement_png or clock_png or spares_png):
    raise RuntimeError("no picture asked for: give placement_png, clock_png or spares_png")

sizes = read_sizes(lef_files.split())
design = def_sections(def_file, ("COMPONENTS", "PINS", "REGIONS", "GROUPS", "NETS"))
dbu = design["UNITS"]
die = design["DIEAREA"]

components = {}
for words in design["COMPONENTS"]:
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            components[name] = (master, int(words[index + 2]), int(words[index + 3]))

units = {}
for words in design["GROUPS"]:
    match = UNIT_GROUP.match(words[1])
    if not match:
        continue
    for word in words[2:]:
        if word in ("+", ";"):
            break
        units[word] = int(match.group(1))

guides = []
for words in design["REGIONS"]:
    corners = points(words)
    guides.extend((corners[i], corners[i + 1]) for i in range(0, len(corners) - 1, 2))

pins = []
for words in design["PINS"]:
    if "PLACED" not in words and "FIXED" not in words:
        continue
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        continue
    status = "PLACED" if "PLACED" in words else "FIXED"
    at = words.index(status)
    pins.append((int(words[at + 2]), int(words[at + 3])))

clock_nets = {}
for words in design["NETS"]:
    if "CLOCK" not in words:
        continue
    name = words[1]
    connections = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    segments = []
    layer = None
    for position, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
            layer = words[position + 1]
            path = []
            cursor = position + 2
            # A RECT patch is relative to the last point and a VIRTUAL point
            # starts a new run of wire, so neither joins the path.
            runs = [path]
            while cursor < len(words) and words[cursor] not in ("NEW", "+", ";"):
                if words[cursor] == "RECT":
                    cursor = words.index(")", cursor) + 1
                elif words[cursor] == "VIRTUAL":
                    path = []
                    runs.append(path)
                    cursor += 1
                elif words[cursor] == "(":
                    x, y = words[cursor + 1], words[cursor + 2]
                    last = path[-1] if path else runs[-2][-1] if len(runs) > 1 and runs[-2] else (0, 0)
                    path.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    cursor = words.index(")", cursor) + 1
                else:
                    cursor += 1
            for run in runs:
                segments.extend((layer, run[i], run[i + 1]) for i in range(len(run) - 1))
    clock_nets[name] = (connections, segments)
if not components or not units or not clock_nets:
    raise RuntimeError(f"{def_file}: {len(components)} components, {len(units)} guide members, "
                       f"{len(clock_nets)} clock nets")

# Each clock net traced from its port through the tree's buffers and gates
driven = {}
for net, (connections, segments) in clock_nets.items():
    for inst, pin in connections:
        if pin in ("Y", "GCLK"):
            driven[inst] = net
domain = {}
for port in ("clk", "ctl_clk"):
    queue = [net for net, (connections, segments) in clock_nets.items() if ("PIN", port) in connections]
    while queue:
        net = queue.pop()
        if net in domain:
            continue
        domain[net] = port
        for inst, pin in clock_nets[net][0]:
            master = components.get(inst, ("",))[0]
            if pin in ("A", "CLK") and inst in driven and CLOCK_CELLS.match(master):
                queue.append(driven[inst])
clock_drivers = {inst for inst, net in driven.items() if net in domain}
print(f"{def_file}: {len(components)} components, {len(units)} in unit guides, "
      f"{len(clock_nets)} clock nets, {sum(1 for d in domain.values() if d == 'clk')} on clk, "
      f"{sum(1 for d in domain.values() if d == 'ctl_clk')} on ctl_clk")

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
spare_groups = {}
spare_pins = {}
group_gates = []
if spares_png:
    for name in components:
        match = SPARE_CELL.match(name)
        if match:
            spare_groups.setdefault(int(match.group(1)), []).append(name)
        elif GROUP_GATE.match(name.replace("\\", "")):
            group_gates.append(name)
    for words in design["NETS"]:
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            if SPARE_CELL.match(words[index + 1]):
                spare_pins.setdefault(words[index + 1], set()).add(words[index + 2])
            index += 4
    if not spare_groups or not group_gates:
        raise RuntimeError(f"{def_file}: {len(spare_groups)} spare groups, {len(group_gates)} register group gates")

# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------
picture = pya.Layout()
picture.dbu = 1.0 / dbu
canvas = picture.create_cell("picture")
layers = {}


def add_box(name, x1, y1, x2, y2):
    if name not in layers:
        layers[name] = (len(layers) + 1, picture.layer(len(layers) + 1, 0, name))
    canvas.shapes(layers[name][1]).insert(pya.Box(x1, y1, x2, y2))


add_box("die", *die)
counts = {}
for name, (master, x, y) in components.items():
    if SKIPPED.match(master):
        continue
    cell_width, cell_height = sizes[master]
    if master.startswith("fakeram"):
        kind = "macro"
    elif name in units:
        kind = f"unit {units[name]}"
    elif CONTROL.match(name.replace("\\", "")):
        kind = "control"
    else:
        kind = "other"
    counts[kind] = counts.get(kind, 0) + 1
    add_box(kind, x, y, x + round(cell_width * dbu), y + round(cell_height * dbu))
    if name in clock_drivers:
        add_box("clock cell", x - dbu // 2, y - dbu // 2,
                x + round(cell_width * dbu) + dbu // 2, y + round(cell_height * dbu) + dbu // 2)
for (x1, y1), (x2, y2) in guides:
    add_box("guide", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
for x, y in pins:
    add_box("pin", x - dbu, y - dbu, x + dbu, y + dbu)
half = round(WIRE_WIDTH * dbu / 2)
for net, clock in domain.items():
    for layer, (x1, y1), (x2, y2) in clock_nets[net][1]:
        add_box(f"wire {clock}", min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
print("drawn: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))

# Spare groups and gates
# A group is one row high, under a pixel, so each is drawn MARK_SIZE tall
# about its row, with every cell at its own width.
outputs = read_outputs(lef_files.split()) if spares_png else {}
rise = round(MARK_SIZE * dbu / 2)
spare_states = {"spare unused": 0, "spare used": 0}
for members in spare_groups.values():
    spans = []
    for name in members:
        master, x, y = components[name]
        spans.append((x, x + round(sizes[master][0] * dbu), name, master))
    master, x, y = components[members[0]]
    middle = y + round(sizes[master][1] * dbu / 2)
    for x1, x2, name, master in spans:
        if TIE_CELLS.match(master):
            continue
        state = "spare used" if outputs[master] & spare_pins.get(name, set()) else "spare unused"
        spare_states[state] += 1
        add_box(state, x1, middle - rise, x2, middle + rise)
    add_box("spare group", min(span[0] for span in spans), middle - rise,
            max(span[1] for span in spans), middle + rise)
for name in group_gates:
    master, x, y = components[name]
    cell_width, cell_height = sizes[master]
    centre_x, centre_y = x + round(cell_width * dbu / 2), y + round(cell_height * dbu / 2)
    reach = round(RING_SIZE * dbu / 2)
    add_box("group gate", max(die[0], centre_x - reach), max(die[1], centre_y - reach),
            min(die[2], centre_x + reach), min(die[3], centre_y + reach))
if spares_png:
    print(f"spares: {len(spare_groups)} groups, {spare_states['spare unused']} unused, "
          f"{spare_states['spare used']} used, {len(group_gates)} register group gates")


# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------
def save(png, styles):
    path = png + ".oas"
    picture.write(path)
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(path, True)
    view.clear_layers()
    for name, colour, dither, *width in styles:
        if name not in layers:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layers[name][0]}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = width[0] if width else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = 2 * dbu
    target = pya.DBox(pya.Box(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)) * picture.dbu
    pixels = int(image_width)
    view.save_image_with_options(png, pixels, int(pixels * target.height() / target.width()),
                                 0, 0, 0, target, False)
    os.remove(path)
    print(f"wrote {png}")


SOLID, HOLLOW, HATCHED = 0, 1, 5
if placement_png:
    save(placement_png,
         [("die", 0x000000, HOLLOW), ("other", 0xb8b8b8, SOLID), ("control", 0xff7f0e, SOLID)]
         + [(f"unit {index}", colour, SOLID) for index, colour in enumerate(UNIT_COLOURS)]
         + [("macro", 0x505050, HATCHED), ("guide", 0x000000, HOLLOW), ("pin", 0xe00000, SOLID)])
if clock_png:
    save(clock_png,
         [("die", 0x000000, HOLLOW), ("macro", 0x909090, HATCHED), ("guide", 0xc0c0c0, HOLLOW),
          ("wire clk", 0x1f4fb4, SOLID), ("wire ctl_clk", 0xe06000, SOLID), ("clock cell", 0x000000, SOLID)])
if spares_png:
    cell_kinds = ["other", "control"] + [f"unit {index}" for index in range(len(UNIT_COLOURS))]
    save(spares_png,
         [("die", 0x000000, HOLLOW), ("macro", 0x909090, HATCHED)]
         + [(kind, 0xe8e8e8, SOLID) for kind in cell_kinds]
         + [("spare unused", 0x1f77b4, SOLID), ("spare used", 0xe00000, SOLID), ("spare group", 0x000000, HOLLOW),
            ("group gate", 0x000000, HOLLOW, 2)])
