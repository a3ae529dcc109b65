import argparse
import multiprocessing
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output", nargs="?")
parser.add_argument("--tile", type=float, default=300.0, help="tile side in um")
parser.add_argument("--processes", type=int, default=6)
parser.add_argument("--check", action="store_true", help="measure the input's density against the targets, without fill")
parser.add_argument("--target", action="append", default=[], metavar="LAYER=MIN:MAX",
                    help="global target band of a layer in percent, in place of the one set below")
arguments = parser.parse_args()
if not arguments.check and not arguments.output:
    parser.error("an output file is needed unless --check is given")

layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, TRANS, SALBLOCK = 1, 5, 6, 7, 14, 26, 28
NWELL, PWELL_BLOCK, EDGESEAL, NO_METAL_FILL, PR_BOUNDARY = 31, 46, 39, 160, 189
# spacing of the large squares by layer, dense since each tile is trimmed
# to its aim, and the direction of the layer's wires
METALS = {8: (0.8, "x"), 10: (0.8, "y"), 30: (0.8, "x"), 50: (0.8, "y"), 67: (0.8, "x")}
NARROW_SPACING = 0.6
TOP_METALS = (126, 134)

# DENSITY RULES
# The kit's density rules in percent: minimum and maximum over the die, and
# minimum and maximum over any 800 x 800 um window of it.
WINDOW = 800.0
RULES = {
    ACTIV: ("Activ", ("AFil.g", 35.0), ("AFil.g1", 55.0), ("AFil.g2", 25.0), ("AFil.g3", 65.0)),
    GATPOLY: ("GatPoly", ("GFil.g", 15.0), None, None, None),
    8: ("Metal1", ("M1.j", 35.0), ("M1.k", 60.0), ("M1Fil.h", 25.0), ("M1Fil.k", 75.0)),
    10: ("Metal2", ("M2.j", 35.0), ("M2.k", 60.0), ("M2Fil.h", 25.0), ("M2Fil.k", 75.0)),
    30: ("Metal3", ("M3.j", 35.0), ("M3.k", 60.0), ("M3Fil.h", 25.0), ("M3Fil.k", 75.0)),
    50: ("Metal4", ("M4.j", 35.0), ("M4.k", 60.0), ("M4Fil.h", 25.0), ("M4Fil.k", 75.0)),
    67: ("Metal5", ("M5.j", 35.0), ("M5.k", 60.0), ("M5Fil.h", 25.0), ("M5Fil.k", 75.0)),
    126: ("TopMetal1", ("TM1.c", 25.0), ("TM1.d", 70.0), None, None),
    134: ("TopMetal2", ("TM2.c", 25.0), ("TM2.d", 70.0), None, None),
}

# TARGETS
# Band that each layer must reach after fill, over the die and over every
# window, in percent. A band keeps 5 points from each rule where the free
# area allows it. Activ and GatPoly share the area outside the cells, 16% of
# the die, and cannot both be filled further: Activ keeps 1.5 points above
# its minimum and GatPoly 1 point.
TARGETS = {
    ACTIV: ((36.5, 50.0), (29.5, 60.0)),
    GATPOLY: ((16.0, None), None),
    8: ((40.0, 55.0), (30.0, 70.0)),
    10: ((40.0, 55.0), (30.0, 70.0)),
    30: ((40.0, 55.0), (30.0, 70.0)),
    50: ((40.0, 55.0), (30.0, 70.0)),
    67: ((40.0, 55.0), (30.0, 70.0)),
    126: ((30.0, 65.0), None),
    134: ((30.0, 65.0), None),
}
for setting in arguments.target:
    number, band = setting.split("=")
    low, high = band.split(":")
    TARGETS[int(number)] = ((float(low), float(high) if high else None), TARGETS[int(number)][1])

# Fill stops at this density in each tile, so that no window and not the
# die come near the maximum.
AIM = {8: 50.0, 10: 50.0, 30: 50.0, 50: 50.0, 67: 50.0, 126: 60.0, 134: 60.0}

# Share of the free area outside the cells that is offered to Activ first,
# in stripes of this period, and the rest to GatPoly.
ACTIV_SHARE = 0.36
STRIPE_PERIOD = 60.0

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

    # Boxes are taken out evenly, in rows, until the layer's density in the
    # tile is down to its aim.
    def trim(self, number, drawn):
        boxes = sorted((polygon.bbox() for polygon in self.placed(number).each()),
                       key=lambda box: (box.bottom, box.left))
        filled = sum(box.area() for box in boxes)
        excess = drawn.area() + filled - AIM[number] / 100.0 * self.tile.area()
        if excess <= 0 or filled == 0:
            return
        share = min(1.0, excess / filled)
        kept = db.Region()
        kept.merged_semantics = False
        for index, box in enumerate(boxes):
            if int((index + 1) * share) == int(index * share):
                kept.insert(box)
        self.boxes[number] = kept


# PATTERNS
# Activ squares of 4.8 and 1.6 um, 0.45 um apart, in stripes of the free
# area, and GatPoly squares of 4.8 and 1.4 um, 0.85 um apart and 1.1 um from
# the Activ fill; on Metal1 to Metal5 squares of 3 um, 0.8 um apart, then bars
# of 5 x 1 um along the wires and squares of 1 um, 0.6 um apart, for the
# channels between wires; on the top metals bars of 5 x 10 um, 6 um apart.
# Each width and spacing is within the kit's filler rules.
def bar(number):
    return db.Box(0, 0, um(5.0), um(1.0)) if METALS[number][1] == "x" else db.Box(0, 0, um(1.0), um(5.0))


# Stripes line up from the seal ring's inner edge, so that they run on
# across tiles.
def activ_stripes(tile):
    period = um(STRIPE_PERIOD)
    width = um(STRIPE_PERIOD * ACTIV_SHARE)
    start = inside_box.left + (tile.left - inside_box.left) // period * period
    stripes = db.Region()
    for left in range(start, tile.right, period):
        stripes.insert(db.Box(left, tile.bottom, left + width, tile.top))
    return stripes


def fill_devices(fill, near):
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
    # GatPoly keeps 1.1 um from the Activ fill and from the tile's edge.
    inner = fill.tile.enlarged(-um(0.8), -um(0.8))
    square = db.Box(0, 0, um(4.8), um(4.8))
    free_activ_all = free_activ
    free_activ = free_activ & activ_stripes(fill.tile)
    fill.place(free_activ, ACTIV, square, 0.45)
    fill.place(free_activ - sized(fill.placed(ACTIV), 0.45), ACTIV, db.Box(0, 0, um(1.6), um(1.6)), 0.45)
    free_gatpoly -= sized(fill.placed(ACTIV), 1.1)
    fill.place(free_gatpoly, GATPOLY, square, 0.85, inner)
    free_gatpoly -= sized(fill.placed(GATPOLY), 0.85)
    fill.place(free_gatpoly, GATPOLY, db.Box(0, 0, um(1.4), um(1.4)), 0.85, inner)
    # Activ also takes the edges of the free area, nearer to the cells than
    # GatPoly may come.
    edges = (free - activ_stripes(fill.tile)) - (sized(fill.placed(ACTIV), 0.45) + sized(fill.placed(GATPOLY), 1.1))
    fill.place(free_activ_all & edges, ACTIV, db.Box(0, 0, um(1.6), um(1.6)), 0.45)


def fill_metal(fill, near, number):
    spacing = METALS[number][0]
    drawn = shapes_near(number, (0, 2, 22), near)
    free = inside_of(fill.tile) - (sized(drawn, 0.42)
                                   + sized(shapes_near(TRANS, (0,), near), 1.0)
                                   + shapes_near(number, (23, 24), near) + shapes_near(NO_METAL_FILL, (0,), near))
    if free.is_empty():
        return
    fill.place(free, number, db.Box(0, 0, um(3.0), um(3.0)), spacing)
    free -= sized(fill.placed(number), spacing)
    fill.place(free, number, bar(number), NARROW_SPACING)
    free -= sized(fill.placed(number), NARROW_SPACING)
    fill.place(free, number, db.Box(0, 0, um(1.0), um(1.0)), NARROW_SPACING)
    fill.trim(number, (drawn & db.Region(fill.tile)).merged())


def fill_top_metal(fill, near, number):
    # 3.1 um, since 3 um from a bevelled pad corner falls short of the rule
    drawn = shapes_near(number, (0, 2, 22), near)
    free = inside_of(fill.tile) - (sized(drawn, 3.1)
                                   + sized(shapes_near(TRANS, (0,), near), 4.9)
                                   + shapes_near(number, (23, 24), near) + shapes_near(NO_METAL_FILL, (0,), near))
    fill.place(free, number, db.Box(0, 0, um(5.0), um(10.0)), 6.0)
    fill.trim(number, (drawn & db.Region(fill.tile)).merged())


# Each tile is filled in a forked copy of the layout, and its boxes come back
# to the parent.
def fill_tile(job):
    kind, number, x, y = job
    step = um(arguments.tile)
    fill = TileFill(db.Box(x, y, min(x + step, inside_box.right), min(y + step, inside_box.top)))
    if kind == "devices":
        fill_devices(fill, fill.tile.enlarged(um(5.0), um(5.0)))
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
if not arguments.check:
    stages = [("devices", None)] + [("metal", number) for number in METALS] + [("top", number) for number in TOP_METALS]
    for kind, number in stages:
        count = 0
        with context.Pool(arguments.processes) as pool:
            for placed in pool.imap_unordered(fill_tile, jobs(kind, number), chunksize=1):
                for layer_number, left, bottom, right, top_edge in placed:
                    top.shapes(layer(layer_number, 22)).insert(db.Box(left, bottom, right, top_edge))
                count += len(placed)
        print(f"fill: {kind} {number or ''} {count} boxes, {time.time() - start:.0f} s", flush=True)


# DENSITY
# The die is the placement boundary, else the seal ring's boundary, else the
# layout's extent, as the kit's density rules take it. Window densities come
# from 50 um pixels counted from each corner of the die, so that every window
# on a 50 um step from any edge is measured, the kit's own among them.
def die_box():
    for number, datatype in ((PR_BOUNDARY, 0), (EDGESEAL, 4)):
        index = layout.find_layer(number, datatype)
        if index is not None and not db.Region(top.begin_shapes_rec(index)).is_empty():
            return db.Region(top.begin_shapes_rec(index)).bbox()
    return top.bbox()


die = die_box()
PIXEL = um(50.0)


def measure(number):
    region = db.Region()
    datatypes = (0, 20, 22) if number == ACTIV else (0, 22)
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    slit = layout.find_layer(number, 24)
    if slit is not None and number not in (ACTIV, GATPOLY):
        region -= db.Region(top.begin_shapes_rec(slit))
    region.merge()
    region &= db.Region(die)
    columns, rows = die.width() // PIXEL, die.height() // PIXEL
    span = int(round(WINDOW / 50.0))
    windows = []
    for x in (die.left, die.right - columns * PIXEL):
        for y in (die.bottom, die.top - rows * PIXEL):
            pixels = region.rasterize(db.Point(x, y), db.Vector(PIXEL, PIXEL), db.Vector(PIXEL, PIXEL), columns, rows)
            for row in range(rows - span + 1):
                for column in range(columns - span + 1):
                    windows.append(sum(sum(line[column:column + span]) for line in pixels[row:row + span]))
    window_area = (span * PIXEL) ** 2
    if not windows:
        return number, 100.0 * region.area() / die.area(), None, None
    return number, 100.0 * region.area() / die.area(), 100.0 * min(windows) / window_area, 100.0 * max(windows) / window_area


def verdict(value, band):
    low, high = band
    return (low is None or value >= low) and (high is None or value <= high)


def limits(rule_low, rule_high):
    return ", ".join(f"{rule[0]} {sign} {rule[1]:.1f}%" for rule, sign in ((rule_low, ">="), (rule_high, "<="))
                     if rule)


def band_text(band):
    low, high = band
    return f"{low:.1f} to {high:.1f}%" if high is not None else f"at least {low:.1f}%"


failures = []
with context.Pool(arguments.processes) as pool:
    measured = sorted(pool.map(measure, list(RULES)), key=lambda item: list(RULES).index(item[0]))
for number, density, window_low, window_high in measured:
    name, rule_low, rule_high, window_rule_low, window_rule_high = RULES[number]
    band, window_band = TARGETS[number]
    state = "pass" if verdict(density, band) else "FAIL"
    print(f"fill: {name} ({number}) covers {density:.1f}% of the die, rule {limits(rule_low, rule_high)}, "
          f"target {band_text(band)}: {state}")
    if state == "FAIL":
        failures.append(name)
    if window_band:
        if window_low is None:
            print(f"fill: {name} ({number}) windows: FAIL, the die is smaller than a window")
            failures.append(f"{name} windows")
            continue
        state = "pass" if verdict(window_low, window_band) and verdict(window_high, window_band) else "FAIL"
        print(f"fill: {name} ({number}) windows of {WINDOW:.0f} um cover {window_low:.1f} to {window_high:.1f}%, "
              f"rule {limits(window_rule_low, window_rule_high)}, target {band_text(window_band)}: {state}")
        if state == "FAIL":
            failures.append(f"{name} windows")

if not arguments.check:
    layout.write(arguments.output)
    print(f"fill: {arguments.output} in {time.time() - start:.0f} s")
if failures:
    sys.exit(f"fill: FAIL density outside its target band: {', '.join(failures)}")
print(f"fill: every layer within its target band, {time.time() - start:.0f} s")
