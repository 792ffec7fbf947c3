import re
import sys
import xml.etree.ElementTree as ElementTree

import pya as db

# Each layer of two GDS files, merged over the whole hierarchy, compared by
# XOR. A change of the metal layers alone may redraw the metal and via layers
# from M1 up; any other layer that differs fails the check. Layer names come
# from the kit's layer properties.
names = {}
for entry in ElementTree.parse(layers).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = entry.findtext("source") or ""
    found = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(.*)$", name)
    source_found = re.match(r"(\d+)/(\d+)", source)
    if found and source_found:
        names[(int(source_found.group(1)), int(source_found.group(2)))] = found.group(3).strip()


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"compare masks: {path} has {len(tops)} top cells")
    return layout, tops[0]


before_layout, before_top = load(before)
after_layout, after_top = load(after)
if before_layout.dbu != after_layout.dbu:
    raise SystemExit("compare masks: the two files have different database units")


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


keys = set()
for layout in (before_layout, after_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

rows = []
for key in sorted(keys):
    store = db.DeepShapeStore()
    regions = []
    for layout, top in ((before_layout, before_top), (after_layout, after_top)):
        index = layer_index(layout, key)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * before_layout.dbu ** 2
    polygons = difference.count()
    rows.append((key, names.get(key, "unnamed"), polygons, area))

metal = re.compile(r"(M[1-9]|V[1-9]) ")
failures = 0
with open(report, "w") as out:
    out.write(f"# {before} against {after}: layer, name, result, differing polygons, area (um2)\n")
    for key, name, polygons, area in rows:
        if not polygons:
            state = "same"
        elif metal.match(name + " "):
            state = "differs"
        else:
            state = "FAIL"
            failures += 1
        out.write(f"{key[0]}/{key[1]}\t{name}\t{state}\t{polygons}\t{area:.4f}\n")
    differing = [name for key, name, polygons, area in rows if polygons]
    out.write(f"layers compared {len(rows)}, differing {len(differing)}: {', '.join(differing) or 'none'}\n")
    if failures:
        out.write(f"mask check: FAIL ({failures} layers below M1 or outside the metal stack differ)\n")
    else:
        out.write("mask check: PASS\n")
print(f"mask check: {len(rows)} layers compared, {failures} failing")
