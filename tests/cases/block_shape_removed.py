# =============================================================================
# block_shape_removed.py : pep_beam GDS with one Metal2 shape removed
# =============================================================================

import sys

import klayout.db as db

good, bad = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(good)
top = layout.cell("pep_beam")
metal2 = layout.find_layer(10, 0)
if top is None or metal2 is None:
    sys.exit(f"no pep_beam cell or no Metal2 in {good}")

shapes = top.shapes(metal2)
victim = next(iter(shapes.each()), None)
if victim is None:
    sys.exit(f"pep_beam in {good} draws no Metal2 of its own")
print(f"removed Metal2 {victim.dbox} from pep_beam")
shapes.erase(victim)
layout.write(bad)
