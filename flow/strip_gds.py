# ============================================================================
# strip_gds.py                      GDS copy with some layers taken out
# ============================================================================
# Usage: strip_gds.py IN.gds OUT.gds LAYER/PURPOSE...
# Run with a Python that has the klayout module. Every shape of the named
# layers goes, in every cell, and the script fails on a layer that holds
# nothing.

import sys

import klayout.db as db

in_file, out_file = sys.argv[1:3]
layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()

for name in sys.argv[3:]:
    number, purpose = (int(part) for part in name.split("/"))
    index = layout.find_layer(number, purpose)
    if index is None or top.bbox(index).empty():
        sys.exit("strip_gds: %s holds nothing on %s" % (in_file, name))
    layout.clear_layer(index)
    print("strip_gds: %s taken out" % name)

layout.write(out_file)
print("strip_gds: %s written" % out_file)
