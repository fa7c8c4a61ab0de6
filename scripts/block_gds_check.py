# =============================================================================
# block_gds_check.py : hardened block geometry inside the chip GDS
# =============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--chip", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--chip-top", default="pep_chip")
parser.add_argument("--block-top", default="pep_beam")
parser.add_argument("--min-area", default="8/0:0.09,10/0:0.144,30/0:0.144,50/0:0.144,67/0:0.144")
args = parser.parse_args()

failures = 0


def verdict(ok, item, detail):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'} {item:<34} {detail}")


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL inputs cannot read {path}: {error}")
        sys.exit(1)
    top = layout.cell(top_name)
    if top is None:
        print(f"FAIL inputs no cell {top_name} in {path}")
        sys.exit(1)
    return layout, top


def flat(layout, cell, index, box=None):
    if box is None:
        region = db.Region(cell.begin_shapes_rec(index))
    else:
        region = db.Region(cell.begin_shapes_rec_touching(index, box)) & db.Region(box)
    region.merge()
    return region


def drawn_layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


chip, chip_top = load(args.chip, args.chip_top)
block, block_top = load(args.block, args.block_top)
if abs(chip.dbu - block.dbu) > 1e-12:
    print(f"FAIL inputs database units differ ({chip.dbu} and {block.dbu})")
    sys.exit(1)
chip_layers = drawn_layers(chip)
block_layers = drawn_layers(block)
print(f"chip         {args.chip} ({args.chip_top})")
print(f"block        {args.block} ({args.block_top})")

# -----------------------------------------------------------------------------
# Cells of the same name
# -----------------------------------------------------------------------------

# Reading several GDS files into one layout merges cells of the same name, so
# each shared cell must hold the same geometry in both files.
block_cells = {cell.name: cell for cell in block.each_cell()}
shared = []
differing = []
for cell in chip.each_cell():
    other = block_cells.get(cell.name)
    if other is None:
        continue
    shared.append(cell.name)
    layers = set(key for key, index in chip_layers.items() if not cell.bbox_per_layer(index).empty())
    layers |= set(key for key, index in block_layers.items() if not other.bbox_per_layer(index).empty())
    for key in sorted(layers):
        mine = flat(chip, cell, chip_layers[key]) if key in chip_layers else db.Region()
        theirs = flat(block, other, block_layers[key]) if key in block_layers else db.Region()
        if not (mine ^ theirs).is_empty():
            differing.append(f"{cell.name} {key[0]}/{key[1]}")
            break
generated = [name for name in shared if name.startswith(("VIA", "via", "viagen"))]
print(f"shared cells {len(shared)}, of which {len(generated)} via cells and {len(shared) - len(generated)} others")
verdict(not differing, "shared cells equal", f"{len(differing)} of {len(shared)} differ" +
        (f", first {differing[0]}" if differing else ""))

# -----------------------------------------------------------------------------
# Block cell against the block's own GDS
# -----------------------------------------------------------------------------

inner = chip.cell(args.block_top)
if inner is None:
    verdict(False, "block cell in chip", f"no cell {args.block_top} in {args.chip}")
    sys.exit(1)
different_layers = []
for key in sorted(set(chip_layers) | set(block_layers)):
    mine = flat(chip, inner, chip_layers[key]) if key in chip_layers else db.Region()
    theirs = flat(block, block_top, block_layers[key]) if key in block_layers else db.Region()
    xor = mine ^ theirs
    if not xor.is_empty():
        different_layers.append(f"{key[0]}/{key[1]} {xor.area() * chip.dbu ** 2:.3f} um2")
verdict(not different_layers, "block cell XOR block GDS",
        f"{len(different_layers)} layers differ" + (f", first {different_layers[0]}" if different_layers else ""))

# -----------------------------------------------------------------------------
# Each placed copy
# -----------------------------------------------------------------------------

# Inside each copy's outline, the chip's geometry less the top cell's own
# shapes must be the block's, on every layer. The top's own shapes there
# (fill, its stripes and their vias) are listed by layer.
instances = [inst for inst in chip_top.each_inst() if inst.cell.name == args.block_top]
verdict(len(instances) > 0, "block copies placed", f"{len(instances)} copies of {args.block_top}")
minimum = {}
for entry in args.min_area.split(","):
    layer, value = entry.split(":")
    number, datatype = layer.split("/")
    minimum[(int(number), int(datatype))] = float(value)

for inst in instances:
    box = inst.bbox()
    label = f"copy at ({box.left * chip.dbu:.2f}, {box.bottom * chip.dbu:.2f})"
    mismatch = []
    own = []
    small = []
    for key, index in sorted(chip_layers.items()):
        region = flat(chip, chip_top, index, box)
        outside = chip_top.begin_shapes_rec_touching(index, box)
        outside.unselect_cells([inner.cell_index()])
        top_own = db.Region(outside) & db.Region(box)
        top_own.merge()
        expected = db.Region()
        if key in block_layers:
            expected = flat(block, block_top, block_layers[key]).transformed(inst.cplx_trans) & db.Region(box)
        difference = (region - top_own) ^ (expected - top_own)
        if not difference.is_empty():
            mismatch.append(f"{key[0]}/{key[1]}")
        if not top_own.is_empty():
            own.append(f"{key[0]}/{key[1]}")
        if key in minimum:
            # Whole shapes that reach into the outline, since a wire clipped
            # at the outline would look smaller than it is.
            whole = db.Region(chip_top.begin_shapes_rec_touching(index, box))
            whole.merge()
            whole = whole.interacting(db.Region(box))
            count = whole.with_area(0, int(minimum[key] / chip.dbu ** 2), False).count()
            if count:
                small.append(f"{key[0]}/{key[1]} {count}")
    print(f"     {label}: the top's own shapes on {', '.join(own) if own else 'no layer'}")
    verdict(not mismatch, f"copy geometry", f"{label}, {len(mismatch)} layers differ" +
            (f" ({', '.join(mismatch)})" if mismatch else ""))
    verdict(not small, f"copy minimum metal area", f"{label}, " +
            (", ".join(small) + " shapes under the minimum" if small else "no shape under the minimum"))

if failures:
    print(f"block GDS check: {failures} failed")
    sys.exit(1)
print("block GDS check: all passed")
