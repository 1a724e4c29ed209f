# ============================================================================
# picture_gds.py                    Pictures of the filled GDS
# ============================================================================
# Run with a Python that has the klayout module, as
#   picture_gds.py GDS WHOLE.png DETAIL.png
# The detail is a window of DETAIL_UM (default 40 um) at the die's lower
# left corner, or centred on DETAIL_AT ("x,y" in um).

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, whole_png, detail_png = sys.argv[1:4]
layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
detail_um = float(os.environ.get("DETAIL_UM", "40"))

# Layers shown
shown = {(1, 0), (1, 22), (5, 0), (5, 22), (8, 0), (8, 22), (10, 0), (10, 22), (30, 0), (30, 22),
         (50, 0), (50, 22), (67, 0), (67, 22), (126, 0), (126, 22), (25, 0)}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()

for properties in view.each_layer():
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
view.update_content()

# ============================================================================
# Whole die
# ============================================================================

die = view.cellview(0).cell.dbbox()
view.zoom_box(die.enlarged(5, 5))
view.save_image(whole_png, 640, round(640 * die.height() / die.width()))

# ============================================================================
# Detail
# ============================================================================

half = detail_um / 2
if "DETAIL_AT" in os.environ:
    x, y = (float(value) for value in os.environ["DETAIL_AT"].split(","))
else:
    x, y = die.left + half, die.bottom + half
view.zoom_box(db.DBox(x - half, y - half, x + half, y + half))
view.save_image(detail_png, 640, 640)
print("picture_gds: %s and %s" % (whole_png, detail_png))
