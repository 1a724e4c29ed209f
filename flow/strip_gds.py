# ============================================================================
# strip_gds.py                      GDS copy with layers taken out or added
# ============================================================================
# Usage: strip_gds.py IN.gds OUT.gds CHANGE...
# Run with a Python that has the klayout module. A change LAYER/PURPOSE takes
# every shape of that layer out, in every cell, and FROM=TO copies the shapes
# of layer FROM onto layer TO. The script fails on a layer that holds
# nothing.

import sys

import klayout.db as db

in_file, out_file = sys.argv[1:3]
layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()


def layer(name):
    number, purpose = (int(part) for part in name.split("/"))
    return layout.layer(number, purpose)


for change in sys.argv[3:]:
    source = change.split("=")[0]
    index = layer(source)
    if top.bbox(index).empty():
        sys.exit("strip_gds: %s holds nothing on %s" % (in_file, source))
    if "=" in change:
        target = layer(change.split("=")[1])
        for cell in layout.each_cell():
            cell.shapes(target).insert(cell.shapes(index))
        print("strip_gds: %s copied onto %s" % tuple(change.split("=")))
    else:
        layout.clear_layer(index)
        print("strip_gds: %s taken out" % source)

layout.write(out_file)
print("strip_gds: %s written" % out_file)
