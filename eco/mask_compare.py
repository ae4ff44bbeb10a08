import re
import sys
import time

import klayout.db as db

base_path, change_path, properties_path = sys.argv[1:4]
started = time.time()

# LAYER NAMES
# From the kit's layer properties: each entry names a layer and datatype, as in Metal1.drawing
names = {}
text = open(properties_path).read()
for name, number, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
    names[(int(number), int(datatype))] = name


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


base, base_top = load(base_path)
change, change_top = load(change_path)
print(f"read both layouts: {time.time() - started:.0f} s")

# COMPARISON
# Each layer of either layout is compared flat, as the mask sees it: the area that one layout covers
# and the other does not. Layers are taken hierarchically, so that cells placed alike cancel early.
store = db.DeepShapeStore()
layers = sorted({(info.layer, info.datatype) for layout in (base, change) for info in
                 (layout.get_info(index) for index in layout.layer_indexes())})
changed = []
for number, datatype in layers:
    base_index = base.find_layer(number, datatype)
    change_index = change.find_layer(number, datatype)
    before = db.Region(base_top.begin_shapes_rec(base_index), store) if base_index is not None else db.Region()
    after = db.Region(change_top.begin_shapes_rec(change_index), store) if change_index is not None else db.Region()
    difference = before ^ after
    name = names.get((number, datatype), "unnamed")
    if difference.is_empty():
        print(f"{number:3d}/{datatype:<2d} {name:24s} unchanged")
        continue
    area = difference.area() / 1e6
    bounds = difference.bbox()
    print(f"{number:3d}/{datatype:<2d} {name:24s} CHANGED {difference.count()} shapes, {area:.3f} um2, within "
          f"({bounds.left / 1000:.2f} {bounds.bottom / 1000:.2f}) ({bounds.right / 1000:.2f} {bounds.top / 1000:.2f})")
    changed.append(name)
print(f"layers compared: {len(layers)}, changed: {len(changed)} ({', '.join(changed) if changed else 'none'}), "
      f"{time.time() - started:.0f} s")
