import argparse
import os
import re
import sys

import klayout.db as db

# GDS layer numbers of the kit, bottom to top
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
CUTS = [("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66), ("TopVia1", 125), ("TopVia2", 133)]
UNDER = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8)]
MAGIC_NAMES = {"Metal1": "metal1", "Metal2": "metal2", "Metal3": "metal3", "Metal4": "metal4",
               "Metal5": "metal5", "TopMetal1": "metal6", "TopMetal2": "metal7"}


def fail(message):
    print(f"FAIL bond pad join: {message}")
    sys.exit(1)


# KIT FIGURES
def read_itf(path):
    text = open(path).read()
    sheet = {name: float(value) for name, value in
             re.findall(r"CONDUCTOR\s+(\w+)\s*\{[^}]*RPSQ=([0-9.]+)", text)}
    cut = {name: float(value) for name, value in
           re.findall(r"VIA\s+(\w+)\s*\{[^}]*RPV=([0-9.]+)", text)}
    return sheet, cut


def read_lef(path):
    sheet, cut = {}, {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" " * 6):
            layer = words[1]
        elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
            sheet[layer] = float(words[2])
        elif layer and len(words) >= 2 and words[0] == "RESISTANCE" and words[1] != "RPERSQ":
            cut.setdefault(layer, float(words[1].rstrip(";")))
    return sheet, cut


# The first area and perimeter values of each metal are those of the
# nominal variant, which the deck lists before the corner variants.
def read_magic_caps(path):
    area, perimeter, overlap = {}, {}, {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == "defaultareacap":
            area.setdefault(words[2], float(words[3]))
        elif len(words) == 4 and words[0] == "defaultperimeter":
            perimeter.setdefault(words[2], float(words[3]))
        elif len(words) == 6 and words[0] == "defaultoverlap":
            overlap.setdefault((words[2], words[4]), float(words[5]))
    return area, perimeter, overlap


# GEOMETRY
def region(layout, cell, layer, box=None, datatypes=(0,)):
    shapes = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes += db.Region(cell.begin_shapes_rec_touching(index, box) if box else cell.begin_shapes_rec(index))
    return (shapes & db.Region(box)).merged() if box else shapes.merged()


def placements(layout, top, name):
    cell = layout.cell(name)
    if cell is None:
        return []
    found = []
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            for trans in instance.cell_inst.each_cplx_trans():
                found.append(cell.bbox().transformed(trans))
    return found


def join_of(layout, top, bond, pad):
    dbu = layout.dbu
    shared = {}
    for name, number in METALS:
        bond_metal = region(layout, top, number, bond)
        pad_metal = region(layout, top, number, pad)
        if bond_metal.is_empty() or pad_metal.is_empty():
            continue
        # grown by one database unit, the bond pad covers the shared edge once more
        overlap = (bond_metal & pad_metal).area()
        edge = ((bond_metal.sized(1) & pad_metal).area() - overlap) * dbu
        joined = pad_metal.interacting(bond_metal.sized(1))
        pieces = (bond_metal + joined).merged().count()
        shared[name] = (edge, overlap * dbu * dbu, pieces)
    cuts = {name: region(layout, top, number, bond).count() for name, number in CUTS}
    # drawn shapes and the density fill (datatype 22)
    under = {name: region(layout, top, number, bond, (0, 22)).area() * dbu * dbu for name, number in UNDER}
    return shared, cuts, under


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--bond-cell", default="bondpad_70x70")
    parser.add_argument("--pad-cell", default="sg13g2_IOPadIn")
    parser.add_argument("--itf", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--magic-extract", required=True)
    parser.add_argument("--stub", type=float, default=3.0, help="depth of the pad's pin, um")
    options = parser.parse_args()

    for path in (options.gds, options.itf, options.tech_lef, options.magic_extract):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    itf_sheet, itf_cut = read_itf(options.itf)
    lef_sheet, lef_cut = read_lef(options.tech_lef)
    area_cap, perimeter_cap, overlap_cap = read_magic_caps(options.magic_extract)
    for name, _ in METALS[1:]:
        if name not in itf_sheet or name not in lef_sheet or MAGIC_NAMES[name] not in area_cap:
            fail(f"no sheet resistance or area capacitance of {name} in the kit's files")
    for name, _ in CUTS[1:]:
        if name not in itf_cut or name not in lef_cut:
            fail(f"no cut resistance of {name} in the kit's files")

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top) if options.top else layout.top_cell()
    if top is None:
        fail(f"no top cell {options.top} in {options.gds}")
    bonds = placements(layout, top, options.bond_cell)
    pads = placements(layout, top, options.pad_cell)
    if not bonds or not pads:
        fail(f"{len(bonds)} {options.bond_cell} and {len(pads)} {options.pad_cell} placed in {top.name}")

    pairs = []
    for pad in pads:
        touching = [bond for bond in bonds if bond.enlarged(1, 1).overlaps(pad)]
        if len(touching) != 1:
            fail(f"{options.pad_cell} at {pad.to_dtype(layout.dbu)} meets {len(touching)} bond pads")
        pairs.append((touching[0], pad))

    # JOINS
    results = []
    for bond, pad in pairs:
        shared, cuts, under = join_of(layout, top, bond, pad)
        where = bond.to_dtype(layout.dbu)
        for name, (edge, overlap, pieces) in shared.items():
            if edge < 1.0 and overlap <= 0.0:
                fail(f"bond pad at {where}: {name} does not meet the pad")
            if pieces != 1:
                fail(f"bond pad at {where}: {name} of bond pad and pad is {pieces} pieces")
        if not shared:
            fail(f"bond pad at {where}: no metal in common with the pad")
        results.append((where, shared, cuts, under))

    # HAND FIGURES
    where, shared, cuts, under = results[0]
    alike = sum(1 for result in results if result[2] == cuts
                and all(abs(result[1][name][0] - shared[name][0]) < 0.01 for name in shared if name in result[1]))
    side = min(where.width(), where.height())
    edge = min(value[0] for value in shared.values())
    squares = (side / 2.0 + options.stub) / edge
    lines = [f"bond pad joins: {len(results)} {options.pad_cell} with {options.bond_cell}, "
             f"{alike} drawn alike with the first at {where}",
             f"{'layer':10} {'edge um':>8} {'overlap um2':>11} {'pieces':>6} {'squares':>8} "
             f"{'R typ mohm':>10} {'R LEF mohm':>10}"]
    lateral_typ = lateral_lef = 0.0
    for name, (edge_length, overlap, pieces) in shared.items():
        typ = itf_sheet[name] * squares * 1000.0
        lef = lef_sheet[name] * squares * 1000.0
        lateral_typ += 1.0 / typ
        lateral_lef += 1.0 / lef
        lines.append(f"{name:10} {edge_length:8.2f} {overlap:11.2f} {pieces:6d} {squares:8.3f} {typ:10.2f} {lef:10.2f}")
    lines.append(f"{'cut':10} {'in bond pad':>11} {'R typ mohm':>10} {'R LEF mohm':>10}")
    stack_typ = stack_lef = 0.0
    for name, _ in CUTS:
        if cuts[name] == 0:
            lines.append(f"{name:10} {0:11d} {'-':>10} {'-':>10}")
            continue
        typ = itf_cut[name] / cuts[name] * 1000.0
        lef = lef_cut[name] / cuts[name] * 1000.0
        stack_typ += typ
        stack_lef += lef
        lines.append(f"{name:10} {cuts[name]:11d} {typ:10.2f} {lef:10.2f}")
    lines.append(f"lateral, {len(shared)} layers in parallel: {1.0 / lateral_typ:.2f} mohm typical, "
                 f"{1.0 / lateral_lef:.2f} mohm with the LEF's sheets")
    lines.append(f"cut stack through the bond pad: {stack_typ:.1f} mohm typical, {stack_lef:.1f} mohm with the LEF's cuts")
    lines.append(f"join at most {(stack_lef + 1.0 / lateral_lef) / 1000.0:.3f} ohm")

    lowest = next(name for name, _ in METALS if name in shared)
    magic = MAGIC_NAMES[lowest]
    plate_area = where.width() * where.height()
    edge_cap = 2.0 * (where.width() + where.height()) * perimeter_cap[magic]
    plate = plate_area * area_cap[magic] + edge_cap
    under = {name: max(result[3][name] for result in results) for name, _ in UNDER}
    lines.append("under any bond pad, at most: " + ", ".join(f"{name} {area:.1f} um2" for name, area in under.items()))
    lines.append(f"capacitance: {lowest} plate {plate_area:.0f} um2 x {area_cap[magic]} aF/um2 and "
                 f"{2.0 * (where.width() + where.height()):.0f} um x {perimeter_cap[magic]} aF/um = {plate / 1000.0:.1f} fF; "
                 f"the plates above it are the same net and shielded by it")
    # Fill under the plate is floating; taking it for ground bounds the figure.
    fill = under["Metal1"]
    if fill > 0.0:
        if (magic, "metal1") not in overlap_cap:
            fail(f"no {lowest} to Metal1 overlap capacitance in the kit's files")
        bound = fill * overlap_cap[(magic, "metal1")] + (plate_area - fill) * area_cap[magic] + edge_cap
        lines.append(f"with {fill:.0f} um2 of Metal1 under the plate at {overlap_cap[(magic, 'metal1')]} aF/um2, "
                     f"as if grounded: at most {bound / 1000.0:.1f} fF")
    if under["Activ"] > 0.0 or under["GatPoly"] > 0.0:
        lines.append("Activ or GatPoly under a bond pad is not counted in these figures")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
