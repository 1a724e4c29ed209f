# ============================================================================
# compare_masks_break.py            Layout copy with two stray shapes
# ============================================================================
# Usage: compare_masks_break.py IN.gds OUT.gds
#
# Run with a Python that has the klayout module. Adds one GatPoly box and
# one Metal4 box to the top cell, which the mask comparison must name.

import sys

import klayout.db as db

in_file, out_file = sys.argv[1:3]
layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
centre = top.bbox().center()
top.shapes(layout.layer(5, 0)).insert(db.Box(centre.x, centre.y, centre.x + 1000, centre.y + 1000))
top.shapes(layout.layer(50, 0)).insert(db.Box(centre.x, centre.y, centre.x + 2000, centre.y + 200))
layout.write(out_file)
print("compare_masks_break: GatPoly and Metal4 boxes added at (%.1f, %.1f) in %s"
      % (centre.x * layout.dbu, centre.y * layout.dbu, out_file))
