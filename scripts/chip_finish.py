# =============================================================================
# chip_finish.py : seal ring merge and density fill of the chip
# =============================================================================
import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--sealring", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--seal-offset", type=float, required=True)
parser.add_argument("--block-cells", required=True)
parser.add_argument("--open-cells", default="")
args = parser.parse_args()

start = time.time()


def fail(message):
    print(f"chip_finish: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def report(message):
    print(f"chip_finish: {time.time() - start:7.1f} s  {message}", flush=True)


# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

FILLER = 22
NOFILL = 23
SLIT = 24

ACTIV = 1
GATPOLY = 5
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
DIE_OUTLINE = (189, 4)

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}

# -----------------------------------------------------------------------------
# Chip layout
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.read(args.input)
dbu = layout.dbu

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != args.top:
    fail(f"{args.input} must hold exactly one top cell {args.top}, found {[c.name for c in tops]}")
top = tops[0]


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Hierarchical regions take each standard cell's shapes once.
shape_store = db.DeepShapeStore()
shape_store.threads = 2


def drawn(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), shape_store)


# Die from the outline that the DEF's die area left in the top cell
outlines = list(top.shapes(layer(*DIE_OUTLINE)).each())
if len(outlines) != 1 or not outlines[0].is_box():
    fail(f"expected one die outline box on {DIE_OUTLINE} in {args.top}, found {len(outlines)} shapes")
die = outlines[0].box
report(f"die {die.to_dtype(dbu)}")

# Everything but the outline must stay clear of the seal ring's band.
content = db.Box()
for inst in top.each_inst():
    content += inst.bbox()
for index in layout.layer_indexes():
    if index != layer(*DIE_OUTLINE):
        content += db.Region(top.shapes(index)).bbox()
ring_band = um(args.seal_offset)
if not content.inside(die.enlarged(-ring_band, -ring_band)):
    fail(f"layout {content.to_dtype(dbu)} reaches into the {args.seal_offset} um seal ring band of die {die.to_dtype(dbu)}")

# -----------------------------------------------------------------------------
# Seal ring
# -----------------------------------------------------------------------------

seal = db.Layout()
seal.read(args.sealring)
if len(seal.top_cells()) != 1:
    fail(f"{args.sealring} must hold one top cell")
seal_top = seal.top_cells()[0]
seal_top.flatten(True)

seal_boundary = seal.find_layer(*EDGE_SEAL_BOUNDARY)
seal_drawing = seal.find_layer(*EDGE_SEAL)
if seal_boundary is None or seal_drawing is None:
    fail(f"{args.sealring} has no EdgeSeal layers")
seal_outline = db.Region(seal_top.shapes(seal_boundary)).bbox()
if seal_outline != die:
    fail(f"seal ring boundary {seal_outline.to_dtype(dbu)} differs from die {die.to_dtype(dbu)}")

# The fill stays inside the ring's inner edge, 5 um off its metal.
inner = db.Region(seal_top.shapes(seal_drawing)).merged().holes()
if inner.is_empty():
    fail("seal ring has no inner opening")
fill_area = inner.sized(-um(5.0))

# The ring's two text labels stay out, so that extraction finds no stray
# label in the top cell.
for index in seal.layer_indexes():
    info = seal.get_info(index)
    top.shapes(layer(info.layer, info.datatype)).insert(db.Region(seal_top.shapes(index)))
report(f"seal ring merged, inner area {fill_area.area() * dbu * dbu / 1e6:.3f} mm2")

# -----------------------------------------------------------------------------
# Bond pad exit metal
# -----------------------------------------------------------------------------

# The database joins each bond pad to its pad across their gap on Metal2 to
# Metal5, which signals may use. The same bridge on TopMetal1 and TopMetal2
# completes the 7 um of exit metal that Pad.fR asks for on every layer.
reach = um(5.0)
pads = [inst for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_IOPad")]
bridges = 0
for bond in top.each_inst():
    if not bond.cell.name.startswith("bondpad_"):
        continue
    b = bond.bbox()
    near = [pad for pad in pads if pad.bbox().overlaps(b.enlarged(reach, reach))]
    if len(near) != 1:
        fail(f"bond pad at {b.to_dtype(dbu)} is near {len(near)} pads, not one")
    p = near[0].bbox()
    if max(p.left, b.left) < min(p.right, b.right):
        gap = db.Box(max(p.left, b.left), min(p.top, b.top), min(p.right, b.right), max(p.bottom, b.bottom))
    else:
        gap = db.Box(min(p.right, b.right), max(p.bottom, b.bottom), max(p.left, b.left), min(p.top, b.top))
    if gap.empty() or gap.width() == 0 or gap.height() == 0:
        continue
    for number in TOP_METALS.values():
        top.shapes(layer(number, 0)).insert(gap)
    bridges += 1
report(f"exit metal on the top metals at {bridges} bond pads")

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# A block cell keeps metal fill out of its outline on each layer that its
# own layout draws, so an SRAM stays open above Metal4. An open cell (a
# hardened block with routing of its own and no fill) keeps its outline
# only on Metal1 and the top metals; on Metal2 to Metal5 its own shapes keep
# the fill off, as the chip's wires do, so that its free tracks are filled.
block_pattern = re.compile(args.block_cells)
open_pattern = re.compile(args.open_cells) if args.open_cells else None
open_numbers = [number for name, number in METALS.items() if name != "Metal1"]
metal_numbers = list(METALS.values()) + list(TOP_METALS.values())
cell_outlines = db.Region()
block_outlines = {number: db.Region() for number in metal_numbers}
for inst in top.each_inst():
    master = inst.cell
    if master.name.startswith("VIA_"):
        continue
    cell_outlines.insert(inst.bbox())
    if block_pattern.fullmatch(master.name):
        is_open = open_pattern is not None and open_pattern.fullmatch(master.name)
        for number in metal_numbers:
            if is_open and number in open_numbers:
                continue
            index = layout.find_layer(number, 0)
            if index is not None and not master.bbox(index).empty():
                block_outlines[number].insert(inst.bbox())
        # A block inside an open cell (an SRAM inside pep_beam) keeps its own
        # outline on every layer that it draws.
        if is_open:
            for child in master.each_inst():
                if not block_pattern.fullmatch(child.cell.name):
                    continue
                outline = child.bbox().transformed(inst.cplx_trans)
                for number in open_numbers:
                    index = layout.find_layer(number, 0)
                    if index is not None and not child.cell.bbox(index).empty():
                        block_outlines[number].insert(outline)
cell_outlines.merge()
if all(region.is_empty() for region in block_outlines.values()):
    fail(f"no cell matches the block pattern {args.block_cells}")

trans = drawn(*TRANS)
no_metal_filler = drawn(*NO_METAL_FILLER)
report(f"keep-outs of {cell_outlines.count()} cell outlines")

# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layer(number, FILLER)).insert(db.DBox(*box))
    return cell


def fill(region, passes):
    """Places the passes in turn, each into what the ones before left.

    A pass on the grid keeps its cells in rows and columns from the die's
    corner. A free pass places them per polygon, which fits far more into
    the gaps between routes and cell rails.
    """
    holder = layout.create_cell("FILL_HOLDER")
    for cell, pitch_x, pitch_y, on_grid in passes:
        footprint = db.Box(0, 0, um(pitch_x), um(pitch_y))
        partly_filled = db.Region()
        unfilled = db.Region()
        holder.fill_region(region, cell.cell_index(), footprint,
                           db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                           die.p1 if on_grid else None, partly_filled, db.Vector(), unfilled)
        region = partly_filled + unfilled
    return holder


def add_fill(holder, numbers):
    placed = {}
    for number in numbers:
        index = layer(number, FILLER)
        shapes = db.Region(holder.begin_shapes_rec(index))
        top.shapes(index).insert(shapes)
        placed[number] = shapes.area()
    layout.delete_cell(holder.cell_index())
    return placed


die_area = die.area()
densities = []


def record(name, existing, placed):
    density = (existing + placed) / die_area
    densities.append((name, existing / die_area, density))
    report(f"{name:10s} fill {placed * dbu * dbu / 1e6:7.3f} mm2, density {100 * existing / die_area:5.1f}% -> {100 * density:5.1f}%")


# -----------------------------------------------------------------------------
# Activ and GatPoly
# -----------------------------------------------------------------------------

# Two GatPoly bars cross each Activ square and overhang it by 0.3 um
# (GFil.j needs 0.18 um), as in the kit's own fill pattern. The bars are
# wide because GatPoly has only the ring and the macro halos to reach its
# 15% in.
feol_large = fill_cell("FILL_ACTIV_GATPOLY", [
    (ACTIV,   (0.7, 0.7, 4.3, 4.3)),
    (GATPOLY, (0.4, 0.4, 2.1, 4.6)),
    (GATPOLY, (2.9, 0.4, 4.6, 4.6)),
])
feol_small = fill_cell("FILL_ACTIV_GATPOLY_SMALL", [
    (ACTIV,   (0.5, 0.7, 2.0, 2.3)),
    (GATPOLY, (0.85, 0.4, 1.65, 2.6)),
])

# Cell outlines, and every FEOL shape at top level (the seal ring), keep
# 1.5 um off, which covers AFil.c, d, e, i and GFil.d, e, f.
feol_existing = db.Region()
for number, datatype in [(1, 0), (1, FILLER), (5, 0), (5, FILLER), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0), (31, 0),
                         (32, 0), (46, 21)]:
    index = layout.find_layer(number, datatype)
    if index is not None:
        feol_existing.insert(top.shapes(index))
feol_keepout = (cell_outlines + feol_existing + trans).sized(um(1.5)) + drawn(ACTIV, NOFILL) + drawn(GATPOLY, NOFILL)
feol_region = fill_area - feol_keepout

activ_existing = (drawn(ACTIV, 0) + drawn(ACTIV, 20) + drawn(ACTIV, FILLER)).merged().area()
gatpoly_existing = (drawn(GATPOLY, 0) + drawn(GATPOLY, FILLER)).merged().area()
placed = add_fill(fill(feol_region, [(feol_large, 5.0, 5.0, True), (feol_small, 2.5, 3.0, False)]), [ACTIV, GATPOLY])
record("Activ", activ_existing, placed[ACTIV])
record("GatPoly", gatpoly_existing, placed[GATPOLY])

# -----------------------------------------------------------------------------
# Metal1 to Metal5
# -----------------------------------------------------------------------------

# Squares on a 5 um grid, then bars and small squares placed freely in
# the rest, and last bars and squares of the least filler width (1.0 um,
# MFil.a1), which reach between the routes inside a pep_beam block. Metal1
# carries no routing, so its squares are larger. Drawn metal and any
# earlier fill keep 0.42 um (MFil.b, MFil.c) plus each shape's inset.
for name, number in METALS.items():
    square = 4.0 if number == METALS["Metal1"] else 3.5
    inset = (5.0 - square) / 2
    large = fill_cell(f"FILL_{name.upper()}", [(number, (inset, inset, 5.0 - inset, 5.0 - inset))])
    bar = fill_cell(f"FILL_{name.upper()}_BAR", [(number, (0.25, 0.25, 4.75, 1.95))])
    small = fill_cell(f"FILL_{name.upper()}_SMALL", [(number, (0.25, 0.25, 1.75, 1.75))])
    thin_x = fill_cell(f"FILL_{name.upper()}_THIN_X", [(number, (0.22, 0.22, 4.78, 1.22))])
    thin_y = fill_cell(f"FILL_{name.upper()}_THIN_Y", [(number, (0.22, 0.22, 1.22, 4.78))])
    least = fill_cell(f"FILL_{name.upper()}_LEAST", [(number, (0.22, 0.22, 1.22, 1.22))])

    metal = drawn(number, 0) + drawn(number, 2) + drawn(number, FILLER)
    keepout = (metal.sized(um(0.42)) + block_outlines[number].sized(um(1.0)) + trans.sized(um(1.0))
               + drawn(number, NOFILL) + drawn(number, SLIT) + no_metal_filler)
    region = fill_area - keepout

    existing = (drawn(number, 0) + drawn(number, FILLER)).merged().area()
    holder = fill(region, [(large, 5.0, 5.0, True), (bar, 5.0, 2.2, False), (small, 2.0, 2.0, False),
                           (thin_x, 5.0, 1.44, False), (thin_y, 1.44, 5.0, False), (least, 1.44, 1.44, False)])
    placed = add_fill(holder, [number])
    record(name, existing, placed[number])
    for cell in (large, bar, small, thin_x, thin_y, least):
        layout.delete_cell(cell.cell_index())

# -----------------------------------------------------------------------------
# TopMetal1 and TopMetal2
# -----------------------------------------------------------------------------

# 10 x 5 um plates with 3.05 um between them, then 5 um squares. Drawn
# metal and any earlier fill keep 3.0 um (TM1Fil.b, c), TRANS 4.9 um.
for name, number in TOP_METALS.items():
    large = fill_cell(f"FILL_{name.upper()}", [(number, (1.525, 1.525, 11.525, 6.525))])
    small = fill_cell(f"FILL_{name.upper()}_SMALL", [(number, (1.525, 1.525, 6.525, 6.525))])

    metal = drawn(number, 0) + drawn(number, 2) + drawn(number, FILLER)
    keepout = (metal.sized(um(3.0)) + block_outlines[number].sized(um(3.0)) + trans.sized(um(4.9))
               + drawn(number, NOFILL) + drawn(number, SLIT) + no_metal_filler)
    region = fill_area - keepout

    existing = (drawn(number, 0) + drawn(number, FILLER)).merged().area()
    holder = fill(region, [(large, 13.05, 8.05, True), (small, 8.05, 8.05, False)])
    placed = add_fill(holder, [number])
    record(name, existing, placed[number])
    for cell in (large, small):
        layout.delete_cell(cell.cell_index())

for cell in (feol_large, feol_small):
    layout.delete_cell(cell.cell_index())

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

if len(layout.top_cells()) != 1:
    fail(f"finished layout has top cells {[c.name for c in layout.top_cells()]}")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.output, options)

print("chip_finish: layer       drawn  with fill (over the die)")
for name, before, after in densities:
    print(f"chip_finish: {name:10s} {100 * before:5.1f}%  {100 * after:5.1f}%")
report(f"wrote {args.output}")
