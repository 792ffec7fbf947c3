import glob
import os
import re

import pya

platform = os.path.abspath(platform)

# master classes and sizes
masters = {}
lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in macros.split()]
for path in lefs:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = masters[words[1]] = {"class": None, "size": None}
        elif master and words[:1] == ["CLASS"] and master["class"] is None:
            master["class"] = " ".join(words[1:]).rstrip(" ;")
        elif master and words[:1] == ["SIZE"]:
            master["size"] = (float(words[1]), float(words[3]))

# die and placed components, in um
die, units, cells, section, text = None, 1000, [], False, ""
for line in open(def_file):
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = int(words[3])
    elif words[:1] == ["DIEAREA"]:
        die = pya.DBox(*[int(value) / units for value in re.findall(r"-?\d+", line)[:4]])
    elif words[:1] == ["COMPONENTS"]:
        section = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif section:
        text += line
        if not line.rstrip().endswith(";"):
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        if placed:
            name, master = text.split()[1:3]
            width, height = masters[master]["size"]
            if placed.group(3) in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
            cells.append((name, masters[master]["class"], pya.DBox(x, y, x + width, y + height)))
        text = ""
if die is None or not section:
    raise RuntimeError(f"{def_file} has no DIEAREA or COMPONENTS")

# The router's congestion figure is taken as written. In these reports it is
# not always usage minus capacity (capacity:15 usage:10 congestion:1), so
# recomputing it would move boxes between steps.
formats = {
    "direction": re.compile(r"violation type: (Horizontal|Vertical) congestion$"),
    "srcs": re.compile(r"srcs:(?: net:\S+)*$"),
    "congestion": re.compile(r"comment: capacity:\d+ usage:\d+ congestion:([1-9]\d*)$"),
    "box": re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer \S+$"),
}
if os.path.getsize(congestion) == 0:
    raise RuntimeError(f"{congestion} is empty")
entries = []
for number, line in enumerate(open(congestion), 1):
    line = line.strip()
    found = [(field, pattern.match(line)) for field, pattern in formats.items() if pattern.match(line)]
    if found and found[0][0] == "direction":
        entries.append({"direction": found[0][1].group(1)[0]})
    elif found and entries and found[0][0] not in entries[-1]:
        entries[-1][found[0][0]] = found[0][1].groups()
    elif line:
        raise RuntimeError(f"{congestion}:{number}: cannot parse: {line}")
if any("congestion" not in entry or "box" not in entry for entry in entries):
    raise RuntimeError(f"{congestion}: an entry lacks its comment or bbox line")

# steps of two tracks, the last open
steps = ["1-2", "3-4", "5-6", "7 and more"]
boxes = [[] for _ in steps]
for entry in entries:
    value = int(entry["congestion"][0])
    boxes[min((value - 1) // 2, 3)].append((entry["direction"], pya.DBox(*map(float, entry["box"]))))
worst = max((int(entry["congestion"][0]) for entry in entries), default=0)
horizontal = sum(entry["direction"] == "H" for entry in entries)
print(f"congestion: {len(entries)} boxes over capacity ({horizontal} horizontal, "
      f"{len(entries) - horizontal} vertical), worst usage over capacity {worst} tracks")

# slice band, each slot being a register's lower left corner
with open(slots) as stream:
    if stream.readline().split() != ["instance", "x_um", "y_um"]:
        raise RuntimeError(f"{slots} has no instance, x_um, y_um header")
    rows = [line.rstrip("\n").split("\t") for line in stream]
if not rows or any(len(row) != 3 for row in rows):
    raise RuntimeError(f"{slots} lists no slots or has a row without three fields")
xs, ys = [float(row[1]) for row in rows], [float(row[2]) for row in rows]
width, height = masters["SDFHx1_ASAP7_75t_R"]["size"]
band = pya.DBox(min(xs), min(ys), max(xs) + width, max(ys) + height)

# fillers, decaps (both CORE SPACER) and taps stay out of the cell area
macro_area = cell_area = 0.0
for name, kind, box in cells:
    overlap = box & band
    if not overlap.empty() and kind not in ("CORE WELLTAP", "CORE SPACER"):
        if kind == "BLOCK":
            macro_area += overlap.area()
        else:
            cell_area += overlap.area()
free = band.area() - macro_area
print(f"band: x {band.left:.3f} to {band.right:.3f} um, y {band.bottom:.3f} to {band.top:.3f} um, "
      f"standard cell area {cell_area:.1f} um2 of {free:.1f} um2 free, local utilization {100 * cell_area / free:.1f}%")

# drawing, in um
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer, macro_layer, band_layer, text_layer = [layout.layer(number, 0) for number in (1, 2, 3, 4)]
step_layers = [layout.layer(10 + index, 0) for index in range(len(steps))]
top.shapes(die_layer).insert(die)
for layer, step in zip(step_layers, boxes):
    for _, box in step:
        top.shapes(layer).insert(box)
ring = [pya.Region(band.enlarged(margin, margin).to_itype(layout.dbu)) for margin in (0.4, -0.4)]
top.shapes(band_layer).insert(ring[0] - ring[1])

font = pya.TextGenerator.default_generator()
size = 2.8


def write(string, x, y, vertical=False):
    region = font.text(string.upper(), layout.dbu, size / 0.7)
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    top.shapes(text_layer).insert(region.moved(round(x * 1000), round(y * 1000)))


for name, kind, box in cells:
    if kind == "BLOCK":
        top.shapes(macro_layer).insert(box)
        label = re.sub(r"^.*u_(\w+)\.u_macro$", r"\1", name.replace("\\", "")).replace("_", " ")
        write(label, box.center().x + size / 2, box.bottom + 4, vertical=True)

# legend below the die, three columns
write("global route, usage over capacity in tracks: boxes (horizontal, vertical)", die.left, die.bottom - 2.5 * size)
legend = [(f"{step}: {len(found)} ({sum(direction == 'H' for direction, _ in found)} h, "
           f"{sum(direction == 'V' for direction, _ in found)} v)", layer)
          for step, found, layer in zip(steps, boxes, step_layers)]
legend.append(("slice band outline", band_layer))
for number, (label, layer) in enumerate(legend):
    x, y = die.left + number % 3 * die.width() / 3, die.bottom - (number // 3 + 2) * 2 * size
    top.shapes(layer).insert(pya.DBox(x, y, x + size, y + size))
    write(label, x + 1.6 * size, y)
frame = pya.DBox(die.left - 4, die.bottom - (len(legend) // 3 + 2.5) * 2 * size, die.right + 4, die.top + 4)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
# the last layer shown is drawn on top
colours = [(die_layer, 0x141418, 0x909090), (macro_layer, 0x2a2a34, 0x8080a0), (band_layer, 0x40e0ff, 0x40e0ff)]
colours += [(layer, colour, colour) for layer, colour in zip(step_layers, (0xc8b432, 0xff7f00, 0xff1f1f, 0xff4dff))]
for layer, fill, outline in colours + [(text_layer, 0xe0e0e0, 0xe0e0e0)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color, node.frame_color, node.dither_pattern = fill, outline, 0
    view.insert_layer(view.end_layers(), node)
view.save_image_with_options(png, 1600, round(1600 * frame.height() / frame.width()), 0, 3, 0, frame, False)
print(f"picture {png}")
