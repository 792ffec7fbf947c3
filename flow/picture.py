import collections
import glob
import os
import re

import pya

platform = os.path.abspath(platform)
small = globals().get("small", "")

# units in data-flow order, which also breaks ties
units = [
    ("axi, regfile, mem access", 0xf28e2b, ("u_axi.", "u_axi_reset.", "u_regfile.", "u_mem_access.")),
    ("vertical evaluator", 0x9f7fe0, ("u_vertical_eval.",)),
    ("column window", 0x4e9af1, ("u_pixel_pipe.u_column_window.",)),
    ("pipe control, bracket", 0xff8fc8, ("u_pixel_pipe.", "u_pixel_pipe.u_bracket.", "u_core_reset.")),
    ("horizontal evaluator", 0x59c14f, ("u_pixel_pipe.u_horizontal_eval.",)),
    ("exception unit", 0xe15759, ("u_pixel_pipe.u_exception_unit.",)),
    ("gray interpolator", 0xedc948, ("u_pixel_pipe.u_gray_interp.",)),
    ("output stage", 0x76d7d2, ("u_pixel_pipe.u_output_stage.",)),
    ("spare cells", 0xff00ff, ("spare_",)),
    ("spare cells in use", 0x00e5ff, ()),
    ("clock tree", 0xffffff, ()),
    ("unassigned", 0x707070, ()),
]
spare_unit = len(units) - 4
spare_in_use = len(units) - 3
clock_unit = len(units) - 2
neutral_unit = len(units) - 1
# the longest matching prefix wins, so u_pixel_pipe. takes only the pipe's own registers
prefix_unit = {prefix: index for index, (_, _, prefixes) in enumerate(units) for prefix in prefixes}
port_buffer = re.compile(r"^(port_buffer_|input\d+$|output\d+$)")

# masters, and the default width of each routing layer
masters = {}
layer_width = {}
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in macros.split()]
for path in lefs:
    master = pin = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if master is None and words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif master is None and words[0] == "WIDTH" and layer:
            layer_width.setdefault(layer, float(words[1]))
        elif words[0] == "MACRO":
            master = {"name": words[1], "class": "", "size": (0, 0), "inputs": set(), "outputs": set(), "pins": []}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            supply = False
        elif words[0] == "DIRECTION" and pin:
            master["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            supply = True
        elif words[0] == "RECT" and pin and master["class"] == "BLOCK" and not supply:
            master["pins"].append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == master["name"]:
                master = None


def read_def(path):
    die = None
    components = {}
    ports = []
    nets = {}
    wires = collections.defaultdict(list)
    section = None
    item = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["END", "DESIGN"]:
            return die, components, ports, nets, wires
        if words[0] == "DIEAREA":
            die = pya.Box(*[int(value) for value in re.findall(r"-?\d+", line)[:4]])
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        if words[0] == "-":
            item = []
            net = words[1]
        item.append(line)

        # wire segments, vias left out
        routed = re.match(r"\s*(?:\+ ROUTED|NEW|\+ FIXED)\s+(M\d)\s+(.*)", line)
        if routed and section == "NETS":
            layer, rest = routed.groups()
            ends = point.findall(rest)
            if len(ends) == 2 and "VIA" not in rest.split(")")[-1]:
                x1, y1 = int(ends[0][0]), int(ends[0][1])
                x2 = x1 if ends[1][0] == "*" else int(ends[1][0])
                y2 = y1 if ends[1][1] == "*" else int(ends[1][1])
                wires[net].append((layer, x1, y1, x2, y2, round(layer_width[layer] * 1000)))

        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(item)
        placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        if section == "COMPONENTS" and placed:
            fields = text.split()
            components[fields[1]] = (fields[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
        elif section == "PINS" and placed and "+ USE SIGNAL" in text:
            ports.append((text.split()[1], int(placed.group(1)), int(placed.group(2))))
        elif section == "NETS":
            head = text.split("+")[0]
            nets[head.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    raise RuntimeError(f"{path} ends before END DESIGN")


die, components, ports, nets, wires = read_def(def_file)
print(f"{len(components)} components, {len(nets)} nets, {len(ports)} signal pins")

cell_pins = collections.defaultdict(list)
net_pins = {}
for net, pins in nets.items():
    net_pins[net] = [(inst, pin) for inst, pin in pins if inst != "PIN"]
    for inst, pin in net_pins[net]:
        cell_pins[inst].append((pin, net))

# Hierarchical names give the unit. Taps, port buffers and any cell that no
# register reaches below are unassigned and drawn dim grey; fillers and
# decaps are not drawn.
unit = {}
logic = set()
for name in sorted(components):
    master = masters[components[name][0]]
    if master["class"] == "BLOCK":
        continue
    if master["class"] in ("CORE WELLTAP", "CORE SPACER") or port_buffer.match(name) or name not in cell_pins:
        unit[name] = neutral_unit
        continue
    logic.add(name)
    plain = name.replace("\\", "")
    matches = [prefix for prefix in prefix_unit if plain.startswith(prefix)]
    if matches:
        unit[name] = prefix_unit[max(matches, key=len)]
    # a spare is in use once a metal change has joined its output
    outputs = masters[components[name][0]]["outputs"]
    if plain.startswith("spare_") and any(pin in outputs for pin, net in cell_pins[name]) \
            and not components[name][0].startswith("TIE"):
        unit[name] = spare_in_use

# clock tree: back from every register, gate and macro clock pin through
# buffers, inverters and clock gates, the gates by their clock input
drivers = {}
for net, pins in net_pins.items():
    for inst, pin in pins:
        if pin in masters[components[inst][0]]["outputs"]:
            drivers[net] = inst
clock_nets = set()
pending = [net for inst in sorted(logic) for pin, net in cell_pins[inst] if pin == "CLK"]
pending += [net for inst, (master, *_) in components.items() if masters[master]["class"] == "BLOCK"
            for pin, net in cell_pins[inst] if pin == "clk"]
while pending:
    net = pending.pop()
    if net in clock_nets:
        continue
    clock_nets.add(net)
    driver = drivers.get(net)
    if driver not in logic:
        continue
    master = masters[components[driver][0]]
    if "GCLK" in master["outputs"]:
        unit[driver] = clock_unit
        pending += [net for pin, net in cell_pins[driver] if pin == "CLK"]
    elif "CLK" not in master["inputs"]:
        unit[driver] = clock_unit
        pending += [net for pin, net in cell_pins[driver] if pin in master["inputs"]]
print(f"clock nets {len(clock_nets)}")

# the gate that clocks each macro, ringed in the picture since it is small
macro_gates = sorted(drivers[net] for inst, (master, *_) in components.items() if masters[master]["class"] == "BLOCK"
                     for pin, net in cell_pins[inst] if pin == "clk" and net in drivers
                     and "GCLK" in masters[components[drivers[net]][0]]["outputs"])
print(f"macro clock gates {len(macro_gates)}")

# Other cells take the unit of the nearest register over signal nets, by
# breadth-first levels from all registers at once. A cell reached from
# several units in one level takes the one with most connections to the
# level before, and the earlier unit on a tie.
neighbours = collections.defaultdict(list)
for net, pins in sorted(net_pins.items()):
    if net in clock_nets or len(pins) > 64:
        continue
    cells = sorted({inst for inst, _ in pins if inst in logic})
    for cell in cells:
        neighbours[cell].extend(other for other in cells if other != cell)
# spare cells carry no unit of their own, so they give none to their neighbours
frontier = sorted(name for name in logic if unit.get(name, clock_unit) < clock_unit and not name.startswith("spare_"))
print(f"registers with a unit {len(frontier)}")
level = 0
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for cell in frontier:
        for other in neighbours[cell]:
            if other not in unit and unit[cell] not in (spare_unit, spare_in_use):
                votes[other][unit[cell]] += 1
    for cell, count in votes.items():
        unit[cell] = min(count, key=lambda index: (-count[index], index))
    frontier = sorted(votes)
    level += 1
print(f"breadth-first levels {level - 1}")
unreached = sorted(name for name in logic if name not in unit)
for name in unreached:
    unit[name] = neutral_unit
print(f"unreached {len(unreached)} {' '.join(unreached)}")

counts = collections.Counter(unit[name] for name in components if name in unit
                             and masters[components[name][0]]["class"] != "CORE SPACER")
for index, (label, _, _) in enumerate(units):
    print(f"unit {label}: {counts[index]}")

# drawing, in um
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
macro_pin_layer = layout.layer(3, 0)
port_layer = layout.layer(4, 0)
text_layer = layout.layer(5, 0)
wire_layer = layout.layer(6, 0)
gate_ring_layer = layout.layer(7, 0)
unit_layers = [layout.layer(100 + index, 0) for index in range(len(units))]
register_layers = [layout.layer(200 + index, 0) for index in range(len(units))]
die_um = die.to_dtype(layout.dbu)
top.shapes(die_layer).insert(die)


def transform(orient, width, height):
    # DEF orientation about the placement point, the lower left corner
    rotation, mirror = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                        "FN": (2, True), "FW": (1, True), "FS": (0, True), "FE": (3, True)}[orient]
    trans = pya.DCplxTrans(1.0, rotation * 90, mirror, 0, 0)
    box = trans * pya.DBox(0, 0, width, height)
    return pya.DCplxTrans(-box.left, -box.bottom) * trans


macro_labels = []
for name in sorted(components):
    master_name, x, y, orient = components[name]
    master = masters[master_name]
    if master["class"] == "CORE SPACER":
        continue
    trans = pya.DCplxTrans(x / 1000, y / 1000) * transform(orient, *master["size"])
    box = trans * pya.DBox(0, 0, *master["size"])
    if master["class"] != "BLOCK":
        register = "CLK" in master["inputs"] and "GCLK" not in master["outputs"]
        top.shapes((register_layers if register else unit_layers)[unit[name]]).insert(box)
        continue
    top.shapes(macro_layer).insert(box)
    # pins drawn 1.2 um deep, so the pin edge reads as a bar
    width, height = master["size"]
    for x1, y1, x2, y2 in master["pins"]:
        pin = pya.DBox(x1, y1, x2, y2)
        if x1 <= 0.001:
            pin.right = 1.2
        elif x2 >= width - 0.001:
            pin.left = width - 1.2
        elif y1 <= 0.001:
            pin.top = 1.2
        else:
            pin.bottom = height - 1.2
        top.shapes(macro_pin_layer).insert(trans * pin)
    macro_labels.append((re.sub(r"^.*u_(\w+)\.u_macro$", r"\1", name.replace("\\", "")).replace("_", " "), box))

for name in macro_gates:
    master_name, x, y, orient = components[name]
    centre = (pya.DCplxTrans(x / 1000, y / 1000) * transform(orient, *masters[master_name]["size"])
              * pya.DBox(0, 0, *masters[master_name]["size"])).center()
    ring = pya.Region(pya.DBox(centre.x - 3.0, centre.y - 3.0, centre.x + 3.0, centre.y + 3.0).to_itype(layout.dbu))
    ring -= pya.Region(pya.DBox(centre.x - 2.2, centre.y - 2.2, centre.x + 2.2, centre.y + 2.2).to_itype(layout.dbu))
    top.shapes(gate_ring_layer).insert(ring)

# block pins as ticks out of the die edge
edges = collections.defaultdict(list)
for name, x, y in ports:
    x, y = x / 1000, y / 1000
    if x < die_um.left + 1:
        side = "west"
        top.shapes(port_layer).insert(pya.DBox(die_um.left - 2.5, y - 0.12, die_um.left, y + 0.12))
    elif x > die_um.right - 1:
        side = "east"
        top.shapes(port_layer).insert(pya.DBox(die_um.right, y - 0.12, die_um.right + 2.5, y + 0.12))
    elif y > die_um.top - 1:
        side = "north"
        top.shapes(port_layer).insert(pya.DBox(x - 0.12, die_um.top, x + 0.12, die_um.top + 2.5))
    else:
        side = "south"
        top.shapes(port_layer).insert(pya.DBox(x - 0.12, die_um.bottom - 2.5, x + 0.12, die_um.bottom))
    edges[side].append(y if side in ("west", "east") else x)
    data = re.match(r"pix_(?:in|out)_data\[(\d+)\]$", name)
    if data:
        edges[side + " data"].append((int(data.group(1)), y))

# routed picture: the placed view plus the clock tree's wires on M5 to M7, with
# other signal wires and the power grid left out so the units stay legible
if picture == "routed":
    segments = 0
    for net in sorted(clock_nets):
        for layer, x1, y1, x2, y2, width in wires[net]:
            if layer not in ("M5", "M6", "M7"):
                continue
            half = width // 2
            top.shapes(wire_layer).insert(pya.Box(min(x1, x2) - half, min(y1, y2) - half,
                                                  max(x1, x2) + half, max(y1, y2) + half))
            segments += 1
    print(f"clock wire segments {segments}")

font = pya.TextGenerator.default_generator()


def write(cell, string, x, y, height, vertical=False):
    region = font.text(string.upper(), layout.dbu, height / 0.7)
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    cell.shapes(text_layer).insert(region.moved(round(x * 1000), round(y * 1000)))


def save(path, width, height):
    labels = layout.create_cell("labels")
    top.insert(pya.CellInstArray(labels.cell_index(), pya.Trans()))
    view.max_hier()
    advance = font.dwidth() * height / 0.7
    margin = 2 * height + 6

    for label, box in macro_labels:
        write(labels, label, box.center().x + height / 2, box.bottom + 4, height, vertical=True)

    # pixel pins by colour channel, bits of r at the north
    for side, prefix, x in (("west", "pix in", die_um.left - 3.5 - 0.7 * height),
                            ("east", "pix out", die_um.right + 3.5)):
        data = edges[side + " data"]
        for channel, group in enumerate(("b", "g", "r")):
            bits = [y for bit, y in data if bit * 3 // len(data) == channel]
            write(labels, group, x, (min(bits) + max(bits)) / 2 - height / 2, height)
        middle = (min(edges[side]) + max(edges[side])) / 2
        outer = x - 1.5 if side == "west" else x + 0.7 * height + 1.5 + height
        write(labels, prefix, outer, middle - len(prefix) * advance / 2, height, vertical=True)
    label = "axi, clock, reset, scan"
    middle = (min(edges["north"]) + max(edges["north"])) / 2
    write(labels, label, middle - len(label) * advance / 2, die_um.top + 4, height)

    # legend below the die, as many columns as the longest label allows
    column_width = max(len(label) for label, _, _ in units) * advance + 3 * height
    columns = int(die_um.width() // column_width)
    column_width = die_um.width() / columns
    entries = [(label, index) for index, (label, _, _) in enumerate(units)]
    entries.append(("lighter shade: registers", None))
    if macro_gates:
        entries.append(("ringed: macro clock gates", None))
    for number, (label, index) in enumerate(entries):
        row, column = divmod(number, columns)
        x = die_um.left + column * column_width
        y = die_um.bottom - 2 * height - (row + 1) * height * 1.8
        if index is not None:
            labels.shapes(unit_layers[index]).insert(pya.DBox(x, y, x + height, y + height))
            x += 1.6 * height
        write(labels, label, x, y, height)

    rows = -(-len(entries) // columns)
    frame = pya.DBox(die_um.left - margin, die_um.bottom - 2 * height - rows * height * 1.8 - height,
                     die_um.right + margin, die_um.top + margin)
    view.save_image_with_options(path, width, round(width * frame.height() / frame.width()), 0, 3, 0, frame, False)
    layout.delete_cell(labels.cell_index())
    print(f"picture {path}")


def lighter(colour):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [value + (255 - value) * 55 // 100 for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(layer, colour, frame=None):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)


# the last layer shown is drawn on top
show(die_layer, 0x141418, 0x909090)
show(macro_layer, 0x2a2a34, 0x8080a0)
for index in range(len(units)):
    if index != clock_unit:
        show(unit_layers[index], units[index][1])
        show(register_layers[index], lighter(units[index][1]))
show(wire_layer, 0xffffff)
show(unit_layers[clock_unit], units[clock_unit][1])
show(macro_pin_layer, 0xd0d0d0)
show(gate_ring_layer, 0xffff00)
show(port_layer, 0xffffff)
show(text_layer, 0xe0e0e0)

save(png, 1200, 2.8)
if small:
    save(small, 600, 5.0)
