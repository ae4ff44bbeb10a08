import os
import sys
import time

import klayout.db as db

top_name = os.environ["TOP"]
started = time.time()

# LAYOUT FROM THE DEF
# Cells, pads and macros take the kit's own layouts by their FOREIGN names. LEF geometry is kept for
# nothing but the cells that have no layout, and these are refused below.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["MAP"]
config.lef_files = os.environ["LEFS"].split()
config.read_lef_with_def = False
config.macro_layout_files = os.environ["GDS_FILES"].split()
config.macro_resolution_mode = 0
# Pin shapes come from the kit's layouts and the DEF's own ports; the LEF's are off the 5 nm grid
config.produce_lef_pins = False
config.produce_pins = True
config.produce_labels = True
options.lefdef_config = config
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in the DEF")
print(f"read the DEF and the kit's layouts: {time.time() - started:.0f} s")

empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not layout.cell(index).is_ghost_cell()]
ghosts = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
if ghosts:
    sys.exit(f"cells without a layout: {' '.join(sorted(ghosts)[:20])}")
print(f"cells: {len(list(top.called_cells()))}, empty: {len(empty)}")


def layer(number, datatype):
    return layout.layer(number, datatype)


# Shapes are read hierarchically, so that each cell's layout is worked on once
shapes_store = db.DeepShapeStore()


def region(number, datatype):
    return db.Region(top.begin_shapes_rec(layer(number, datatype)), shapes_store)


def box(x0, y0, x1, y1):
    return db.Region(db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))


# AREAS
# Fill stays inside the seal ring, off the pads and the macros, and out of the analog corner.
die = top.bbox()
die_x = die.width() / 1000.0
die_y = die.height() / 1000.0
seal_width = float(os.environ.get("SEAL_WIDTH", "70"))
inside_seal = box(seal_width, seal_width, die_x - seal_width, die_y - seal_width)
keepout = box(*[float(value) for value in os.environ["KEEPOUT"].split()])
pads = db.Region()
macros = db.Region()
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    bounds = db.Region(instance.bbox())
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads += bounds
    elif name.startswith("RM_IHPSG13_"):
        macros += bounds
    else:
        cells += bounds
pads.merge()
macros.merge()
cells.merge()
chip_area = inside_seal.area()


# FILL
# Fill keeps a clearance from the layer's own shapes and goes on the kit's filler datatype 22, as shapes
# in the top cell itself. Each pass places whole tiles of one size on a fixed grid, only where a tile and
# the given margin around it fit in full, so every fill shape keeps the kit's minimum filler width and
# the space of its pitch. What a pass leaves free, short of that space around its tiles, goes to the
# next, smaller one.
def place_fill(name, free, shapes, passes):
    holder = layout.create_cell(f"fill_{name}_holder")
    for index, (width, height, pitch_x, pitch_y, margin) in enumerate(passes):
        size_x, size_y = int(width * 1000), int(height * 1000)
        step_x, step_y = int(pitch_x * 1000), int(pitch_y * 1000)
        pattern = layout.create_cell(f"fill_{name}_{index}")
        for number, x, y in shapes:
            pattern.shapes(layer(number, 22)).insert(db.Box(x, y, x + size_x, y + size_y))
        remaining = db.Region()
        holder.fill_region(free, pattern.cell_index(), pattern.bbox().enlarged(int(margin * 1000)),
                           db.Vector(step_x, 0), db.Vector(0, step_y), db.Point(0, 0), remaining,
                           db.Vector(step_x - size_x, step_y - size_y), None, db.Box())
        free = remaining
    # Flattening prunes the pattern cells too
    holder.flatten(True)
    counts = {}
    for number, x, y in shapes:
        tiles = holder.shapes(layer(number, 22))
        counts[number] = (tiles.size(), db.Region(tiles).area())
        top.shapes(layer(number, 22)).insert(tiles)
    layout.delete_cell(holder.cell_index())
    return counts


# Lower metals take bars 4 um long along the layer's routing direction, 0.6 um apart on every side,
# then bars of the kit's minimum filler width of 1 um in narrower gaps, then squares of both widths in
# what the bars leave. Bar widths are chosen for each layer's drawn density, within 35% to 60% in all.
def fill_metal(name, number, clearance, blocked, bar=None, vertical=False, square=None):
    drawn = region(number, 0)
    free = ((inside_seal - keepout - blocked).merged() - drawn.sized(int(clearance * 1000))).flatten()
    if bar:
        passes = []
        for width in sorted({bar, 1.0}, reverse=True):
            pitch = width + 0.6
            passes.append((width, 4.0, pitch, 4.6, 0.0) if vertical else (4.0, width, 4.6, pitch, 0.0))
        for width in sorted({bar, 1.0}, reverse=True):
            passes.append((width, width, width + 0.6, width + 0.6, 0.0))
        count, area = place_fill(name, free, [(number, 0, 0)], passes)[number]
    else:
        size, pitch = square
        count, area = place_fill(name, free, [(number, 0, 0)], [(size, size, pitch, pitch, (pitch - size) / 2)])[number]
    drawn_area = (drawn & inside_seal).area()
    print(f"{name}: {count} fill shapes, {100.0 * drawn_area / chip_area:.1f}% drawn, "
          f"{100.0 * (drawn_area + area) / chip_area:.1f}% with fill, {time.time() - started:.0f} s")


# Macros hold their own Metal1 to Metal4, and Metal5 over them carries only the grid's stripes. Metal2,
# the emptiest layer, keeps 0.3 um from its wires, still over the kit's 0.24 um for wide metal, to
# reach the global minimum density of 35%.
lower_blocked = pads + macros.sized(2000)
fill_metal("Metal1", 8, 0.45, lower_blocked, bar=1.2)
fill_metal("Metal2", 10, 0.3, lower_blocked, bar=1.4, vertical=True)
fill_metal("Metal3", 30, 0.45, lower_blocked, bar=1.0)
fill_metal("Metal4", 50, 0.45, lower_blocked, bar=1.0, vertical=True)
fill_metal("Metal5", 67, 0.45, pads, bar=1.0)
fill_metal("TopMetal1", 126, 3.2, pads, square=(8.0, 11.5))
fill_metal("TopMetal2", 134, 3.2, pads, square=(8.0, 11.5))

# Activ and GatPoly fill go only where no cell stands, around the core, in the macros' halos and in
# the channels, so the outlines of cells, pads and macros keep them clear of every front-end layer.
# The two alternate on a diagonal, 1.2 um apart.
front_free = (inside_seal - keepout - pads - macros.sized(3000) - cells.sized(1200)).merged()
counts = place_fill("front", front_free, [(1, -2100, -2100), (5, 2100, 2100)], [(3.0, 3.0, 8.4, 8.4, 0.6)])
for name, number in [("Activ", 1), ("GatPoly", 5)]:
    drawn_area = (region(number, 0) & inside_seal).area()
    print(f"{name}: {counts[number][0]} fill squares, {100.0 * drawn_area / chip_area:.1f}% drawn, "
          f"{100.0 * (drawn_area + counts[number][1]) / chip_area:.1f}% with fill, {time.time() - started:.0f} s")

# SEAL RING
seal = db.Layout()
seal.read(os.environ["SEAL"])
seal_top = seal.top_cell()
seal_top.flatten(True)
for index in seal.layer_indexes():
    info = seal.get_info(index)
    top.shapes(layout.layer(info.layer, info.datatype)).insert(seal_top.shapes(index))
print(f"seal ring of {seal_top.bbox().width() / 1000.0:.1f} x {seal_top.bbox().height() / 1000.0:.1f} um")

# WRITE
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(os.environ["OUT"], save)
print(f"wrote {os.environ['OUT']}: {time.time() - started:.0f} s")
