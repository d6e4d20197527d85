import multiprocessing
import os
import resource
import sys
import time

import klayout.db as db

stream_file, seal_file, gds_file = sys.argv[1], sys.argv[2], sys.argv[3]
workers = int(os.environ.get("FILL_WORKERS", "4"))
start = time.time()


def fail(message):
    print(f"fill: FAIL {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(stream_file)
if len(layout.top_cells()) != 1:
    fail(f"{stream_file} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(microns):
    return round(microns / dbu)


die_layer = layout.find_layer(189, 4)
if die_layer is None:
    fail("no die area on 189/4")
die = top.bbox_per_layer(die_layer)

# seal ring, flattened into the top cell
seal = db.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_boundary = db.Region(seal_top.begin_shapes_rec(seal.layer(39, 4)))
if seal_boundary.bbox() != die:
    fail(f"seal ring boundary {seal_boundary.bbox()} is not the die {die}")
seal_region = {}
for index in seal.layer_indexes():
    info = seal.get_info(index)
    seal_region[(info.layer, info.datatype)] = db.Region(seal_top.begin_shapes_rec(index))

# the seal ring must not reach a placed cell
cells = db.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
for key in ((1, 0), (5, 0), (14, 0), (31, 0)):
    if not (seal_region.get(key, db.Region()) & cells).is_empty():
        fail(f"seal ring layer {key} overlaps a placed cell")

for (number, datatype), region in seal_region.items():
    top.shapes(layout.layer(number, datatype)).insert(region)

# fill stays 6 um inside the seal ring
inside = seal_region[(39, 0)].holes().sized(-to_dbu(6.0))
print(f"fill: seal ring from {seal_file} placed, fill area {inside.area() * dbu * dbu / 1e6:.3f} mm2")

# patterns by layer
# A pattern is (shapes, step x, step y, spacing) and a shape is ((layer, datatype), x0, y0, x1, y1) in um. Each
# job gives the layer whose shapes it keeps clear of, the clearance, its patterns, and the least spacing between
# tiles with the shapes that go with a removed tile.

# A device tile is an Activ square under a GatPoly square that overlaps it by 0.18 um on every side. Tiles keep
# 1.5 um from every placed cell, so that no device layer lands on a cell.
activ = (1, 22)
poly = (5, 22)
jobs = {"device": (None, 1.5, [
    ([(poly, 0, 0, 4.56, 5.0), (activ, 0.18, 0.18, 4.38, 4.82)], 5.4, 5.85, 0.85),
    ([(poly, 0, 0, 2.36, 2.8), (activ, 0.18, 0.18, 2.18, 2.62)], 3.2, 3.65, 0.85),
], [(poly, 0.8, [activ]), (activ, 0.42, [poly])])}

# Metal fill keeps the kit's 0.42 um from its own layer. After the large squares, smaller ones and short strips
# along the routing direction fill the channels between wires. Metal2 holds the least drawn metal, since the pads
# and SRAMs have little of it, so its large squares are set closer.
for number, vertical, first in ((8, False, (3.0, 4.5)), (10, True, (4.0, 5.0)), (30, False, (3.0, 4.5)),
                                (50, True, (3.0, 4.5)), (67, False, (3.0, 4.5))):
    key = (number, 22)
    size, step = first
    strip = (0, 0, 1.0, 3.0) if vertical else (0, 0, 3.0, 1.0)
    strip_step = (1.5, 3.5) if vertical else (3.5, 1.5)
    jobs[key] = (number, 0.42, [
        ([(key, 0, 0, size, size)], step, step, step - size),
        ([(key, 0, 0, 2.0, 2.0)], 2.6, 2.6, 0.6),
        ([(key, *strip)], *strip_step, 0.5),
        ([(key, 0, 0, 1.2, 1.2)], 1.7, 1.7, 0.5),
        ([(key, 0, 0, 1.0, 1.0)], 1.5, 1.5, 0.5),
    ], [(key, 0.5, [])])

for number in (126, 134):
    key = (number, 22)
    jobs[key] = (number, 3.0, [
        ([(key, 0, 0, 8.0, 8.0)], 11.0, 11.0, 3.0),
        ([(key, 0, 0, 5.0, 5.0)], 8.0, 8.0, 3.0),
    ], [(key, 3.0, [])])

# spacing to transistors (TRANS)
transistor_clearance = {8: 1.0, 10: 1.0, 30: 1.0, 50: 1.0, 67: 1.0, 126: 4.9, 134: 4.9}

# Metal fill stays off the SRAMs below Metal5, where the macro's layout is dense and its abstract blocks the layers.
sram_levels = (8, 10, 30, 50)


def shapes_near(number, box, skip=None):
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            shapes = top.begin_shapes_rec_overlapping(index, box)
            if skip:
                shapes.unselect_cells(skip)
            region.insert(shapes)
    return region


def free_area(name, box):
    number, clearance = jobs[name][:2]
    search = box.enlarged(to_dbu(6.0), to_dbu(6.0))
    area = inside & db.Region(box)
    if number is None:
        nearby = db.Region()
        for instance in top.each_overlapping_inst(search):
            nearby.insert(instance.bbox())
        return area - nearby.sized(to_dbu(clearance))
    keepout = shapes_near(number, search, "RM_IHPSG13_*" if number in sram_levels else None).sized(to_dbu(clearance))
    keepout += shapes_near(26, search).sized(to_dbu(transistor_clearance[number])) + shapes_near(160, search)
    if number in sram_levels:
        for instance in top.each_overlapping_inst(search):
            if instance.cell.name.startswith("RM_IHPSG13_"):
                keepout.insert(instance.bbox().enlarged(to_dbu(clearance), to_dbu(clearance)))
    return area - keepout


# The fill is placed on a 5 nm grid, the manufacturing grid, by working in a scratch layout with that unit.
scratch = db.Layout()
scratch.dbu = 0.005
scratch_top = scratch.create_cell("scratch")
to_scratch = db.ICplxTrans(dbu / scratch.dbu)
from_scratch = db.ICplxTrans(scratch.dbu / dbu)


def grid(microns):
    return round(microns / scratch.dbu)


# Tiles of neighbouring fill areas can meet at a corner, so those closer than the spacing are removed
# together with the rest of their tile.
def drop_crowded(placed, key, spacing, partners):
    tiles = placed[key]
    grown = tiles.sized(to_dbu(spacing) // 2 - 1)
    grown.merged_semantics = False
    clusters = grown.merged().interacting(grown, 2)
    if clusters.is_empty():
        return 0
    crowded = tiles.interacting(clusters)
    placed[key] = tiles.not_interacting(clusters)
    for partner in partners:
        placed[partner] = placed[partner].not_interacting(crowded)
    return crowded.count()


# The die is filled in squares of about 200 um, one process each. A square is shrunk by half the first pattern's
# spacing, so that tiles of neighbouring squares keep that spacing too.
def fill_square(job):
    name, box = job
    patterns = jobs[name][2]
    margin = to_dbu(patterns[0][3] / 2)
    # rounding to the coarser grid moves a vertex by up to 3.5 nm, so the area is first shrunk by 4 nm
    free = free_area(name, box.enlarged(-margin, -margin)).sized(-4).transformed(to_scratch)
    placed = {}
    for shapes, step_x, step_y, spacing in patterns:
        if free.is_empty():
            break
        pattern = scratch.create_cell("pattern")
        for key, x0, y0, x1, y1 in shapes:
            pattern.shapes(scratch.layer(*key)).insert(db.Box(grid(x0), grid(y0), grid(x1), grid(y1)))
        remaining = db.Region()
        untouched = db.Region()
        scratch_top.fill_region(free, pattern.cell_index(), pattern.bbox(), db.Vector(grid(step_x), 0),
                                db.Vector(0, grid(step_y)), None, remaining, db.Vector(grid(spacing), grid(spacing)),
                                untouched)
        for key, *_ in shapes:
            tiles = placed.setdefault(key, db.Region())
            tiles.merged_semantics = False
            tiles.insert(db.Region(scratch_top.begin_shapes_rec(scratch.layer(*key))).transformed(from_scratch))
        scratch_top.clear_insts()
        pattern.delete()
        free = remaining + untouched

    dropped = 0
    for key, spacing, partners in jobs[name][3]:
        if key in placed:
            dropped += drop_crowded(placed, key, spacing, partners)
    result = {key: [(b.left, b.bottom, b.right, b.top) for b in (polygon.bbox() for polygon in tiles.each())]
              for key, tiles in placed.items()}

    # drawn area of the square, for the density figures
    for number in {shape[0][0] for shapes, *_ in patterns for shape in shapes}:
        drawn = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number and layout.get_info(index).datatype == 0:
                drawn.insert(top.begin_shapes_rec_overlapping(index, box))
        result[("drawn", number)] = (drawn & db.Region(box)).area()
    result[("dropped", name)] = dropped
    return result


square = to_dbu(200.0)
columns = -(-die.width() // square)
rows = -(-die.height() // square)
step_x = -(-die.width() // columns)
step_y = -(-die.height() // rows)
squares = [db.Box(die.left + column * step_x, die.bottom + row * step_y,
                  min(die.left + (column + 1) * step_x, die.right), min(die.bottom + (row + 1) * step_y, die.top))
           for row in range(rows) for column in range(columns)]

# Shapes are added only after the pool has ended, so that every process sees the layout as it was streamed.
with multiprocessing.get_context("fork").Pool(workers) as pool:
    results = pool.map(fill_square, [(name, box) for name in jobs for box in squares], chunksize=8)

fill_area = {}
fill_count = {}
drawn = {}
dropped = 0
for result in results:
    for key, value in result.items():
        if key[0] == "drawn":
            drawn[key[1]] = drawn.get(key[1], 0) + value
        elif key[0] == "dropped":
            dropped += value
        else:
            shapes = top.shapes(layout.layer(*key))
            for box in value:
                shapes.insert(db.Box(*box))
            fill_area[key] = fill_area.get(key, 0) + sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in value)
            fill_count[key] = fill_count.get(key, 0) + len(value)
print(f"fill: {len(squares)} squares of {step_x * dbu:.1f} um filled in {time.time() - start:.0f} s "
      f"with {workers} processes, {dropped} tiles dropped for spacing")

names = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
         126: "TopMetal1", 134: "TopMetal2"}
for key in sorted(fill_area):
    print(f"fill: {names[key[0]]:9s} {drawn[key[0]] / die.area() * 100:5.1f}% drawn "
          f"+ {fill_area[key] / die.area() * 100:5.1f}% fill, {fill_count[key]} shapes")

layout.write(gds_file)
peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
print(f"fill: wrote {gds_file} in {time.time() - start:.0f} s, peak {peak:.0f} MB")
