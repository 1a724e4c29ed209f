# ============================================================================
# eco_picture.py                    Pictures of a metal change
# ============================================================================
# Usage: eco_picture.py START.gds FINAL.gds WHOLE.png DETAIL_STEM
#
# Run with a Python that has the klayout module. The whole picture shows
# the changed layout with a box round each area of change; each detail
# (DETAIL_STEM_N.png) shows one area with the wires that the change added
# in red and those it removed in cyan, over the other wiring dimmed.

import os
import sys

import klayout.db as db
import klayout.lay as lay

start_file, final_file, whole_png, detail_stem = sys.argv[1:5]
layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
wiring = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0)]
added_layer = (1000, 0)
removed_layer = (1001, 0)
box_layer = (1002, 0)

start = db.Layout()
start.read(start_file)
final = db.Layout()
final.read(final_file)
top = final.top_cell()

# ============================================================================
# Differences
# ============================================================================

added = db.Region()
removed = db.Region()
for number, datatype in wiring:
    before_index = start.find_layer(number, datatype)
    after_index = final.find_layer(number, datatype)
    before = db.Region(start.top_cell().shapes(before_index)) if before_index is not None else db.Region()
    after = db.Region(top.shapes(after_index)) if after_index is not None else db.Region()
    added |= after - before
    removed |= before - after
changes = (added | removed).merged()
if changes.is_empty():
    sys.exit("eco_picture: %s and %s have the same wiring" % (start_file, final_file))

# Areas of change: the changed shapes grouped where they lie within 30 um
areas = changes.sized(round(30 / final.dbu)).merged()
boxes = sorted((polygon.bbox() for polygon in areas.each()), key=lambda box: (box.left, box.bottom))

# The changed wires are drawn widened by 0.6 um, to show at the scale of an
# area of change.
widen = round(0.6 / final.dbu)
top.shapes(final.layer(*added_layer)).insert(added.sized(widen))
top.shapes(final.layer(*removed_layer)).insert(removed.sized(widen))
for box in boxes:
    frame = db.Polygon(box.enlarged(round(40 / final.dbu), round(40 / final.dbu)))
    frame.insert_hole(box.enlarged(round(25 / final.dbu), round(25 / final.dbu)))
    top.shapes(final.layer(*box_layer)).insert(frame)

# ============================================================================
# Views
# ============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(final, True)
view.load_layer_props(layer_file)
view.max_hier()


def marker(layer, colour):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/%d" % layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)


marker(added_layer, 0xff2020)
marker(removed_layer, 0x20e0ff)
marker(box_layer, 0xffff00)


def show(keys):
    for properties in view.each_layer():
        properties.visible = (properties.source_layer, properties.source_datatype) in keys
    view.update_content()


# Whole die
show({(1, 0), (5, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), box_layer})
die = top.dbbox()
view.zoom_box(die.enlarged(5, 5))
view.save_image(whole_png, 640, round(640 * die.height() / die.width()))

# Each area of change, with the held wiring in grey
for properties in view.each_layer():
    if (properties.source_layer, properties.source_datatype) in wiring:
        properties.fill_color = 0x303030
        properties.frame_color = 0x404040
        properties.dither_pattern = 1
show(set(wiring) | {added_layer, removed_layer})
for index, box in enumerate(boxes):
    area = box.to_dtype(final.dbu).enlarged(10, 10)
    side = max(area.width(), area.height())
    centre = area.center()
    view.zoom_box(db.DBox(centre.x - side / 2, centre.y - side / 2, centre.x + side / 2, centre.y + side / 2))
    path = "%s_%d.png" % (detail_stem, index)
    view.save_image(path, 640, 640)
    print("eco_picture: area %d (%.1f, %.1f) to (%.1f, %.1f) um in %s" % (index, box.left * final.dbu,
          box.bottom * final.dbu, box.right * final.dbu, box.top * final.dbu, path))
print("eco_picture: %s with %d areas of change" % (whole_png, len(boxes)))
