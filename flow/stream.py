import glob
import os

import pya

platform = os.path.abspath(platform)

# layer map and reader options of the platform
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEFs relative to the DEF's folder, so they
# are given here in full. Cells are taken from their own GDS; the memories
# have none and keep their LEF view.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in macros.split()]
lefdef.lef_files = lefs
cell_layouts = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Block pins come on the pin datatype alone. Copy them to the drawn metal, so
# that wires from the level above meet metal at each port.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251 or not info.name.endswith(".PIN"):
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(layout.layer(info))
    for shape in shapes.each():
        top.shapes(drawn).insert(shape)
        copied += 1
print(f"block pin shapes copied to drawn metal: {copied}")

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
print(f"cells without layout: {len(missing)} {sorted(set(missing))[:10]}")
print(f"top cell {top.name}, {len(list(top.each_inst()))} instances")

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(gds, writer)
