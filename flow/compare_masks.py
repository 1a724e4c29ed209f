# ============================================================================
# compare_masks.py                  Masks that differ between two layouts
# ============================================================================
# Usage: compare_masks.py START.gds FINAL.gds ALLOWED
#
# Run with a Python that has the klayout module. The cells of both layouts
# must stand in the same places with the same views, so the drawn layers
# inside them are equal. The shapes of the top cell (wires, vias, fill,
# pins) are compared layer by layer; ALLOWED is a comma-separated list of
# the layer names that may differ, and any other difference fails.

import sys

import klayout.db as db

start_file, final_file, allowed_text = sys.argv[1:4]
allowed = set(allowed_text.split(","))

# Layer names of the kit by GDS number; datatype 0 is drawing, 2 pin, 22
# fill and 25 text.
names = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
         49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
         134: "TopMetal2", 189: "prBoundary"}
purposes = {0: "drawing", 2: "pin", 22: "fill", 25: "text"}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


start, start_top = load(start_file)
final, final_top = load(final_file)
failures = []

# ============================================================================
# Cells
# ============================================================================

# The routed DEF's vias arrive as cells of their own, drawn on metal and cut
# layers alone. They count as wiring; every other cell must keep its place.
wiring_layers = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


via_cells = {}


def is_via(layout, cell):
    key = (id(layout), cell.cell_index())
    if key not in via_cells:
        drawn = [info.layer for info in layout.layer_infos() if not cell.bbox(layout.layer(info)).empty()]
        via_cells[key] = bool(drawn) and all(number in wiring_layers for number in drawn)
    return via_cells[key]


def placements(layout, top):
    cells = []
    vias = []
    for instance in top.each_inst():
        if is_via(layout, instance.cell):
            vias.append(instance)
        else:
            cells.append((instance.cell.name, str(instance.dcplx_trans)))
    return sorted(cells), vias


start_cells, start_vias = placements(start, start_top)
final_cells, final_vias = placements(final, final_top)
if start_cells != final_cells:
    moved = len(set(start_cells) ^ set(final_cells))
    failures.append("%d cell placements differ (%d before, %d after)" % (moved, len(start_cells), len(final_cells)))
for cell in start.each_cell():
    if cell.cell_index() == start_top.cell_index() or is_via(start, cell):
        continue
    other = final.cell_by_name(cell.name)
    if other is None:
        failures.append("cell %s is missing from %s" % (cell.name, final_file))
        continue
    for info in start.layer_infos():
        mine = db.Region(cell.begin_shapes_rec(start.layer(info)))
        index = final.find_layer(info)
        theirs = db.Region(final.cell(other).begin_shapes_rec(index)) if index is not None else db.Region()
        if not (mine ^ theirs).is_empty():
            failures.append("cell %s differs on layer %d/%d" % (cell.name, info.layer, info.datatype))


def wiring(layout, top, vias, number, datatype):
    """The top cell's shapes of a layer with those of its vias."""
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region(), 0
    region = db.Region(top.shapes(index))
    count = region.count()
    for instance in vias:
        shapes = db.Region(instance.cell.begin_shapes_rec(index))
        if not shapes.is_empty():
            region.insert(shapes.transformed(instance.cplx_trans))
            count += 1
    return region, count


# ============================================================================
# Top-level shapes by layer
# ============================================================================

layers = sorted({(info.layer, info.datatype) for info in start.layer_infos()}
                | {(info.layer, info.datatype) for info in final.layer_infos()})
print("compare_masks: %d cell placements and %d vias before, %d after, %d layers" % (len(start_cells), len(start_vias), len(final_vias), len(layers)))
print("%-10s %-8s %10s %10s %14s  %s" % ("layer", "purpose", "before", "after", "changed um2", "changed area"))
changed_masks = set()
unit = start.dbu
for number, datatype in layers:
    regions = []
    counts = []
    for layout, top, vias in ((start, start_top, start_vias), (final, final_top, final_vias)):
        region, count = wiring(layout, top, vias, number, datatype)
        counts.append(count)
        regions.append(region.merged())
    difference = regions[0] ^ regions[1]
    name = names.get(number, "%d" % number)
    purpose = purposes.get(datatype, "%d" % datatype)
    if difference.is_empty():
        print("%-10s %-8s %10d %10d %14s  %s" % (name, purpose, counts[0], counts[1], "0", "-"))
        continue
    box = difference.bbox()
    area = difference.area() * unit * unit
    print("%-10s %-8s %10d %10d %14.2f  (%.1f, %.1f) to (%.1f, %.1f)" % (name, purpose, counts[0], counts[1], area,
          box.left * unit, box.bottom * unit, box.right * unit, box.top * unit))
    if datatype in (0, 22):
        changed_masks.add(name)
    if name not in allowed:
        failures.append("layer %s (%d/%d) changed, %.2f um2, and is not among %s" % (name, number, datatype, area,
                        ", ".join(sorted(allowed))))

print("compare_masks: masks changed: %s" % (", ".join(sorted(changed_masks, key=lambda layer: [k for k, v in names.items() if v == layer][0])) or "none"))
for failure in failures:
    print("FAIL  compare_masks: " + failure)
if failures:
    sys.exit(1)
print("compare_masks: PASS, only %s may differ and the cells are unchanged" % ", ".join(sorted(allowed)))
