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
# Inside the seal ring, whose shapes come in only at the end, fill keeps 6 um from it: more than the
# kit's 4.9 um from Activ to the ring and the top metals' fill clearance. The ring spans the die.
seal = db.Layout()
seal.read(os.environ["SEAL"])
seal_top = seal.top_cell()
seal_top.flatten(True)
die = seal_top.bbox()
seal_ring = db.Region()
for index in seal.layer_indexes():
    # Datatype 0 only: the boundary on 39/4 covers the whole die
    if seal.get_info(index).datatype == 0:
        seal_ring += db.Region(seal_top.shapes(index))
center = db.Region(db.Box(die.center(), die.center()).enlarged(1, 1))
inside_seal = (db.Region(die) - seal_ring).merged().interacting(center).sized(-6000)
keepout = box(*[float(value) for value in os.environ["KEEPOUT"].split()])
pads = db.Region()
bondpads = db.Region()
macros = db.Region()
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    bounds = db.Region(instance.bbox())
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads += bounds
        if name.startswith("bondpad"):
            bondpads += bounds
    elif name.startswith("RM_IHPSG13_"):
        macros += bounds
    else:
        cells += bounds
pads.merge()
bondpads.merge()
macros.merge()
cells.merge()
# Densities count over the whole die, as the kit's deck does
chip_area = die.area()


# FILL
# Fill keeps a clearance from the layer's own shapes and goes on the kit's filler datatype 22, as shapes
# in the top cell itself. Each pass places whole tiles of one size on a fixed grid, only where a tile and
# the given margin around it fit in full, so every fill shape keeps the kit's minimum filler width and
# the space of its pitch. What a pass leaves free, short of that space around its tiles, goes to the
# next, smaller one.
GRID = 5


def on_grid(value):
    return int(round(value * 1000 / GRID)) * GRID


# Asked also for the parts left free, KLayout's fill put Metal1 tiles off the given origin, so each pass
# fills from the origin alone and cuts the free region itself. Free regions are snapped to the
# manufacturing grid, and whatever lies off it still stops the run.
footprint_layer = layout.layer()


# A pass gives its shapes as layer, x, y, width and height in um, then the pitch and the margin.
def place_fill(name, free, passes):
    holder = layout.create_cell(f"fill_{name}_holder")
    free = free.snapped(GRID, GRID)
    numbers = sorted({shape[0] for shapes, *_ in passes for shape in shapes})
    for index, (shapes, pitch_x, pitch_y, margin) in enumerate(passes):
        step_x, step_y = on_grid(pitch_x), on_grid(pitch_y)
        pattern = layout.create_cell(f"fill_{name}_{index}")
        for number, x, y, width, height in shapes:
            pattern.shapes(layer(number, 22)).insert(
                db.Box(on_grid(x), on_grid(y), on_grid(x + width), on_grid(y + height)))
        tile_box = pattern.bbox()
        pattern.shapes(footprint_layer).insert(tile_box)
        placed = layout.create_cell(f"fill_{name}_{index}_placed")
        placed.fill_region(free, pattern.cell_index(), tile_box.enlarged(on_grid(margin)),
                           db.Vector(step_x, 0), db.Vector(0, step_y), db.Point(0, 0), None,
                           db.Vector(0, 0), None, db.Box())
        footprints = db.Region(placed.begin_shapes_rec(footprint_layer))
        free = (free - footprints.sized(step_x - tile_box.width(), step_y - tile_box.height())).snapped(GRID, GRID)
        holder.insert(db.CellInstArray(placed.cell_index(), db.Trans()))
    # Flattening prunes the pattern cells too
    holder.flatten(True)
    holder.shapes(footprint_layer).clear()
    counts = {}
    for number in numbers:
        tiles = holder.shapes(layer(number, 22))
        off_grid = [shape.box for shape in tiles.each()
                    if any(value % GRID for value in (shape.box.left, shape.box.bottom, shape.box.right, shape.box.top))]
        if off_grid:
            sys.exit(f"{name}: {len(off_grid)} fill shapes off the {GRID} nm grid, first {off_grid[0]}")
        counts[number] = (tiles.size(), db.Region(tiles).area())
        top.shapes(layer(number, 22)).insert(tiles)
    layout.delete_cell(holder.cell_index())
    return counts


# Lower metals take bars 4 um long along the layer's routing direction, 0.6 um apart on every side,
# then bars of the kit's minimum filler width of 1 um in narrower gaps, then squares of both widths in
# what the bars leave. Bar widths are chosen for each layer's drawn density, within 35% to 60% in all.
# The clearance is sized one grid step wider, as snapping may move the free region's edges by half a step.
def fill_metal(name, number, clearance, blocked, bars=(), vertical=False, square=None):
    drawn = region(number, 0)
    free = ((inside_seal - keepout - blocked).merged() - drawn.sized(on_grid(clearance) + GRID)).flatten()
    if bars:
        widths = sorted(set(bars) | {1.0}, reverse=True)
        passes = []
        for width in widths:
            pitch = width + 0.6
            if vertical:
                passes.append(([(number, 0, 0, width, 4.0)], pitch, 4.6, 0.0))
            else:
                passes.append(([(number, 0, 0, 4.0, width)], 4.6, pitch, 0.0))
        for width in widths:
            passes.append(([(number, 0, 0, width, width)], width + 0.6, width + 0.6, 0.0))
        count, area = place_fill(name, free, passes)[number]
    else:
        size, pitch = square
        count, area = place_fill(name, free, [([(number, 0, 0, size, size)], pitch, pitch, (pitch - size) / 2)])[number]
    drawn_area = (drawn & inside_seal).area()
    print(f"{name}: {count} fill shapes, {100.0 * drawn_area / chip_area:.1f}% drawn, "
          f"{100.0 * (drawn_area + area) / chip_area:.1f}% with fill, {time.time() - started:.0f} s")


# Macros hold their own Metal1 to Metal4, and Metal5 over them carries only the grid's stripes. Metal2,
# the emptiest layer, keeps the kit's least fill clearance of 0.42 um and is also filled over the I/O
# cells, whose own Metal2 is sparse, to reach the global minimum density of 35%.
lower_blocked = pads + macros.sized(2000)
fill_metal("Metal1", 8, 0.45, lower_blocked, bars=(1.2,))
fill_metal("Metal2", 10, 0.42, bondpads + macros.sized(2000), bars=(2.0, 1.4), vertical=True)
fill_metal("Metal3", 30, 0.45, lower_blocked, bars=(1.0,))
fill_metal("Metal4", 50, 0.45, lower_blocked, bars=(1.0,), vertical=True)
fill_metal("Metal5", 67, 0.45, pads, bars=(1.0,))
fill_metal("TopMetal1", 126, 3.2, pads, square=(8.0, 11.5))
fill_metal("TopMetal2", 134, 3.2, pads, square=(8.0, 11.5))

# Activ and GatPoly fill go only where no cell stands: around the core and the pads, in the macros'
# halos and in the channels, 1.2 um or more from the outlines of cells, pads and macros, which keeps
# them clear of every front-end layer. Rows of Activ squares of the kit's largest filler width, 1 um
# apart, alternate with rows of GatPoly bars 3.4 um high, 1.1 um from the squares as in Magic's own fill;
# smaller squares and bars take the gaps.
front_free = (inside_seal - keepout.sized(1200) - pads.sized(1200) - macros.sized(1200)
              - cells.sized(1200)).merged()
counts = place_fill("front", front_free, [
    ([(1, 0, 0, 5.0, 5.0), (5, 0, 6.1, 5.0, 3.4)], 6.0, 10.6, 0.0),
    ([(1, 0, 0, 3.4, 3.4), (5, 0, 4.5, 3.4, 1.4)], 4.4, 7.0, 0.0),
    ([(1, 0, 0, 2.0, 2.0), (5, 0, 3.1, 2.0, 0.8)], 3.0, 5.0, 0.0)])
print(f"front-end fill region: {front_free.area() / 1e12:.3f} mm2")
for name, number in [("Activ", 1), ("GatPoly", 5)]:
    drawn_area = (region(number, 0) & inside_seal).area()
    print(f"{name}: {counts[number][0]} fill squares, {100.0 * drawn_area / chip_area:.1f}% drawn, "
          f"{100.0 * (drawn_area + counts[number][1]) / chip_area:.1f}% with fill, {time.time() - started:.0f} s")

# SEAL RING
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
