import argparse
import multiprocessing
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--tile", type=float, default=300.0, help="tile side in um")
parser.add_argument("--processes", type=int, default=8)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, TRANS, SALBLOCK = 1, 5, 6, 7, 14, 26, 28
NWELL, PWELL_BLOCK, EDGESEAL, NO_METAL_FILL = 31, 46, 39, 160
# spacing of the large squares by layer, set for 45 to 55% of metal in all,
# and the direction of the layer's wires
METALS = {8: (1.5, "x"), 10: (1.0, "y"), 30: (2.0, "x"), 50: (2.0, "y"), 67: (2.5, "x")}
NARROW_SPACING = 0.6
TOP_METALS = (126, 134)

# The fill stays inside the seal ring.
inside = db.Region(top.begin_shapes_rec(layer(EDGESEAL))).holes()
if inside.is_empty():
    sys.exit("fill: no seal ring in the top cell")
inside_box = inside.bbox()
clear_box = inside_box.enlarged(-um(60), -um(60))


def shapes_near(number, datatypes, box):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, box))
    return region & db.Region(box)


def sized(region, distance):
    return region.sized(um(distance), um(distance), 2)


def ring(region, distance):
    return sized(region, distance) - sized(region, -distance)


# Device layers stay off every cell, since nothing may be drawn over a cell
# but its own layout.
def outlines_near(box):
    region = db.Region()
    for instance in top.each_overlapping_inst(box):
        region.insert(instance.bbox())
    return region


def inside_of(tile):
    if clear_box.contains(tile.p1) and clear_box.contains(tile.p2):
        return db.Region(tile)
    return inside & db.Region(tile)


# Fill boxes go on a lattice of their size plus the spacing, with an origin
# of their own in each polygon of the free region, so that narrow gaps
# between wires are filled too. Each box is then moved onto the
# manufacturing grid, and a box that comes nearer than the kit's spacing
# rule to one of an earlier pass, or of another lattice where free polygons
# meet at a corner, is dropped. The free region keeps half the spacing from
# the tile's edges, so that the lattices of two tiles keep it too.
GRID = um(0.005)
RULE_SPACING = {ACTIV: 0.42, GATPOLY: 0.8, 126: 3.0, 134: 3.0}


class TileFill:
    def __init__(self, tile):
        self.tile = tile
        self.boxes = {}

    def placed(self, number):
        return self.boxes.get(number, db.Region())

    def place(self, free, number, box, spacing, within=None):
        within = within or self.tile
        free = (free & db.Region(within.enlarged(-um(spacing / 2), -um(spacing / 2)))).sized(-GRID)
        if free.is_empty():
            return
        pattern = layout.create_cell("tmrx_fill_pattern")
        pattern.shapes(layer(number, 22)).insert(box)
        scratch = layout.create_cell("tmrx_fill_scratch")
        scratch.fill_region(free, pattern.cell_index(), box, db.Vector(box.width() + um(spacing), 0),
                            db.Vector(0, box.height() + um(spacing)), None)
        new = db.Region()
        new.merged_semantics = False
        for shape in scratch.begin_shapes_rec(layer(number, 22)).each():
            placed = shape.shape().box.transformed(shape.trans())
            new.insert(placed.moved(-(placed.left % GRID), -(placed.bottom % GRID)))
        layout.delete_cell(scratch.cell_index())
        layout.delete_cell(pattern.cell_index())
        rule = um(RULE_SPACING.get(number, 0.42)) + GRID
        old = self.placed(number)
        if not old.is_empty():
            new = new.not_interacting(old.sized(rule - 1))
        new = new.not_interacting(new.space_check(rule).first_edges())
        old.merged_semantics = False
        old.insert(new)
        self.boxes[number] = old


# PATTERNS
# GatPoly bars of 5 x 1.4 um, 0.85 um apart, and Activ squares of 3.4 um,
# 0.45 um apart and 1.1 um from the bars; on Metal1 to Metal5 squares of
# 3 um, then bars of 5 x 1 um along the wires and squares of 1 um, 0.6 um
# apart, for the channels between wires; on the top metals bars of 5 x 10 um,
# 6 um apart. Each width and spacing is within the kit's filler rules.
def bar(number):
    return db.Box(0, 0, um(5.0), um(1.0)) if METALS[number][1] == "x" else db.Box(0, 0, um(1.0), um(5.0))


# GatPoly and Activ fill may not meet, and the free area outside the cells
# is too small for both at full density, so every fourth tile fills Activ
# first and the others GatPoly first.
def fill_devices(fill, near, activ_first):
    free = inside_of(fill.tile) - outlines_near(near)
    if free.is_empty():
        return
    activ = shapes_near(ACTIV, (0, 2), near)
    gatpoly = shapes_near(GATPOLY, (0, 2), near)
    cont = shapes_near(CONT, (0,), near)
    trans = shapes_near(TRANS, (0,), near)
    nwell = shapes_near(NWELL, (0, 2), near)
    free_activ = free - (sized(gatpoly, 1.1) + sized(cont, 1.1) + sized(activ, 0.42) + sized(trans, 1.0)
                         + ring(nwell, 1.0) + ring(shapes_near(PWELL_BLOCK, (21,), near), 1.5)
                         + shapes_near(ACTIV, (23,), near))
    free_gatpoly = free - (sized(shapes_near(GATPOLY, (22,), near), 0.8)
                           + sized(activ + gatpoly + cont + shapes_near(PSD, (0,), near)
                                   + shapes_near(NSD_BLOCK, (21,), near) + shapes_near(SALBLOCK, (0,), near), 1.1)
                           + sized(trans, 1.1) + ring(nwell, 1.1) + shapes_near(GATPOLY, (23,), near))
    # The second layer keeps 1.1 um from the first and from the tile's edge.
    inner = fill.tile.enlarged(-um(0.8), -um(0.8))
    square = db.Box(0, 0, um(3.4), um(3.4))
    poly_bar = db.Box(0, 0, um(5.0), um(1.4))
    if activ_first:
        fill.place(free_activ, ACTIV, square, 0.45)
        fill.place(free_gatpoly - sized(fill.placed(ACTIV), 1.1), GATPOLY, poly_bar, 0.85, inner)
    else:
        fill.place(free_gatpoly, GATPOLY, poly_bar, 0.85)
        fill.place(free_activ - sized(fill.placed(GATPOLY), 1.1), ACTIV, square, 0.45, inner)


def fill_metal(fill, near, number):
    spacing = METALS[number][0]
    free = inside_of(fill.tile) - (sized(shapes_near(number, (0, 2, 22), near), 0.42)
                                   + sized(shapes_near(TRANS, (0,), near), 1.0)
                                   + shapes_near(number, (23, 24), near) + shapes_near(NO_METAL_FILL, (0,), near))
    if free.is_empty():
        return
    fill.place(free, number, db.Box(0, 0, um(3.0), um(3.0)), spacing)
    free -= sized(fill.placed(number), spacing)
    fill.place(free, number, bar(number), NARROW_SPACING)
    free -= sized(fill.placed(number), NARROW_SPACING)
    fill.place(free, number, db.Box(0, 0, um(1.0), um(1.0)), NARROW_SPACING)


def fill_top_metal(fill, near, number):
    # 3.1 um, since 3 um from a bevelled pad corner falls short of the rule
    free = inside_of(fill.tile) - (sized(shapes_near(number, (0, 2, 22), near), 3.1)
                                   + sized(shapes_near(TRANS, (0,), near), 4.9)
                                   + shapes_near(number, (23, 24), near) + shapes_near(NO_METAL_FILL, (0,), near))
    fill.place(free, number, db.Box(0, 0, um(5.0), um(10.0)), 6.0)


# Each tile is filled in a forked copy of the layout, and its boxes come back
# to the parent.
def fill_tile(job):
    kind, number, x, y = job
    step = um(arguments.tile)
    fill = TileFill(db.Box(x, y, min(x + step, inside_box.right), min(y + step, inside_box.top)))
    if kind == "devices":
        column, row = (x - inside_box.left) // step, (y - inside_box.bottom) // step
        fill_devices(fill, fill.tile.enlarged(um(5.0), um(5.0)), (column + row) % 4 == 0)
    elif kind == "metal":
        fill_metal(fill, fill.tile.enlarged(um(5.0), um(5.0)), number)
    else:
        fill_top_metal(fill, fill.tile.enlarged(um(10.0), um(10.0)), number)
    return [(layer_number, box.left, box.bottom, box.right, box.top)
            for layer_number, region in fill.boxes.items() for box in (polygon.bbox() for polygon in region.each())]


def jobs(kind, number):
    step = um(arguments.tile)
    return [(kind, number, x, y) for x in range(inside_box.left, inside_box.right, step)
            for y in range(inside_box.bottom, inside_box.top, step)]


start = time.time()
context = multiprocessing.get_context("fork")
stages = [("devices", None)] + [("metal", number) for number in METALS] + [("top", number) for number in TOP_METALS]
for kind, number in stages:
    count = 0
    with context.Pool(arguments.processes) as pool:
        for placed in pool.imap_unordered(fill_tile, jobs(kind, number), chunksize=4):
            for layer_number, left, bottom, right, top_edge in placed:
                top.shapes(layer(layer_number, 22)).insert(db.Box(left, bottom, right, top_edge))
            count += len(placed)
    print(f"fill: {kind} {number or ''} {count} boxes, {time.time() - start:.0f} s")

# DENSITY
# against the whole die, as the kit's density rules read it
area = top.bbox().area()
for number in (ACTIV, GATPOLY) + tuple(METALS) + TOP_METALS:
    region = db.Region()
    for datatype in (0, 22):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    print(f"fill: layer {number} covers {100.0 * region.area() / area:.1f}% of the die")

layout.write(arguments.output)
print(f"fill: {arguments.output} in {time.time() - start:.0f} s")
