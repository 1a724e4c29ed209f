# ============================================================================
# fill_gds.py                       Fill around and after the kit's filler
# ============================================================================
# Run with a Python that has the klayout module, as
#   fill_gds.py frame IN.gds OUT.gds     before the kit's filler.py
#   fill_gds.py finish IN.gds OUT.gds [PLAN]    after it, PLAN standard
#                                               or compact

import sys
import time

import klayout.db as db

mode, in_file, out_file = sys.argv[1:4]
plan = sys.argv[4] if len(sys.argv) > 4 else "standard"
if plan not in ("standard", "compact"):
    sys.exit("fill_gds: unknown fill plan " + plan)

# The kit's filler fills only the holes of EdgeSeal, which a block has
# none of, so a frame on EdgeSeal is drawn round the die for the run and
# taken out again after it. The nofill markers keep diffusion and poly
# fill off the cells and every fill off TopMetal2, which is the chip's.
edge_seal      = (39, 0)
activ_nofill   = (1, 23)
poly_nofill    = (5, 23)
top_nofill     = (134, 23)
markers        = (edge_seal, activ_nofill, poly_nofill, top_nofill)
top_metal      = ((134, 0), (134, 2), (134, 22))
cell_outline   = (189, 4)
front_end      = ((1, 0), (5, 0), (31, 0))
edge_margin_um = 1.0
macro_um       = 10.0

start = time.time()
layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu


def units(value_um):
    return round(value_um / dbu)


def outlines(macros_only=False):
    """Outlines of the placed cells and memories, which vias and fill lack."""
    boundary = layout.find_layer(*cell_outline)
    layers = [layout.find_layer(*layer) for layer in front_end]
    drawn = {cell.cell_index() for cell in layout.each_cell()
             if any(layer is not None and not cell.bbox(layer).empty() for layer in layers)}
    found = db.Region()
    for instance in top.each_inst():
        tall = instance.bbox().height() > units(macro_um)
        if instance.cell_index not in drawn or macros_only and not tall:
            continue
        if boundary is not None and not instance.cell.bbox(boundary).empty():
            found.insert(instance.cell.bbox(boundary).transformed(instance.cplx_trans))
        elif tall:
            found.insert(instance.bbox())
    found.merge()
    return found


# ============================================================================
# Frame
# ============================================================================

if mode == "frame":
    for marker in markers:
        found = layout.find_layer(*marker)
        if found is not None and not top.bbox(found).empty():
            sys.exit("fill_gds: %s already holds layer %d/%d" % (in_file, *marker))

    die = top.bbox()
    margin = units(edge_margin_um)
    frame = db.Polygon(die.enlarged(10 * margin, 10 * margin))
    frame.insert_hole(die.enlarged(-margin, -margin))
    top.shapes(layout.layer(*edge_seal)).insert(frame)

    cells = outlines()
    top.shapes(layout.layer(*activ_nofill)).insert(cells)
    top.shapes(layout.layer(*poly_nofill)).insert(cells)
    top.shapes(layout.layer(*top_nofill)).insert(die)

    layout.write(out_file)
    print("fill_gds: framed %s, %d cell outlines, to %s" % (top.name, cells.count(), out_file))
    sys.exit(0)

if mode != "finish":
    sys.exit("fill_gds: unknown mode " + mode)

# ============================================================================
# Markers off
# ============================================================================

for marker in markers:
    found = layout.find_layer(*marker)
    if found is not None:
        top.shapes(found).clear()
die = top.bbox()

# Nothing on TopMetal2
for layer in top_metal:
    found = layout.find_layer(*layer)
    if found is not None and not top.bbox(found).empty():
        sys.exit("fill_gds: shapes on TopMetal2 %d/%d" % layer)

# ============================================================================
# Own fill
# ============================================================================

# The kit's metal fill (1 um and 3.5 um squares, 1.5 to 2 um apart) left
# Metal1 to Metal5 at 24 to 28% against their 35% minimum, and its Activ
# fill left Activ at 33.9%. So the flow runs it without metal, and these
# layers get boxes of up to 4.5 um, 0.5 um apart, in the space that the
# kit's rules leave free. Metal5 has the most room, and its boxes stand
# 1.5 um apart to keep it well under its 60% maximum. The boxes are placed
# on the 5 nm grid, with the origin chosen for each free polygon.
grid_um       = 0.005
fill_space_um = 0.42
spacing_um    = {1: 0.5, 8: 0.5, 10: 0.5, 30: 0.5, 50: 0.5, 67: 1.5}
box_sizes     = [(4.5, 4.5), (4.5, 2.0), (2.0, 4.5), (4.5, 1.0), (1.0, 4.5), (2.0, 2.0), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0)]
inner         = db.Region(die.enlarged(-units(edge_margin_um), -units(edge_margin_um)))

# The compact outline's memories take 29 % of the die, where Metal1 to
# Metal4 get no fill, and the standard plan left its Metal2 at 34.3 %. Its
# Metal2 boxes therefore stand at the kit's least fill spacing, 0.42 um,
# and after the large boxes the passes go on in steps of 2.5 and 1.5 um,
# which fit the gaps between the vertical routes better.
dense_layers  = {"standard": (), "compact": (10,)}[plan]
dense_spacing_um = 0.42
dense_box_sizes  = [(4.5, 4.5), (2.5, 2.5), (2.5, 1.0), (1.0, 2.5), (1.5, 1.5), (1.5, 1.0), (1.0, 1.5), (1.0, 1.0)]


def shapes(number, purpose, near=None):
    layer = layout.find_layer(number, purpose)
    if layer is None:
        return db.Region()
    if near is None:
        return db.Region(top.begin_shapes_rec(layer))
    return db.Region(db.RecursiveShapeIterator(layout, top, layer, near, True)) & near


def boxes(free, spacing, sizes=None):
    """Fill boxes in free, in passes from large to small."""
    scale = round(grid_um / dbu)
    grid = db.Layout()
    grid.dbu = grid_um
    holder = grid.create_cell("holder")
    rest = free.scaled_and_snapped(1, 1, scale, 1, 1, scale)
    step = units(spacing) // scale
    for width, height in sizes or box_sizes:
        box = db.Box(0, 0, round(width / grid_um), round(height / grid_um))
        piece = grid.create_cell("box_%g_%g" % (width, height))
        piece.shapes(grid.layer(1, 0)).insert(box)
        left = db.Region()
        holder.fill_region(rest.merged(True, 0), piece.cell_index(), box, db.Vector(box.width() + step, 0),
                           db.Vector(0, box.height() + step), None, left, db.Vector(step, step), None)
        rest = left
    placed = db.Region(holder.begin_shapes_rec(grid.layer(1, 0)))

    # Each free polygon takes its own origin, and boxes of two polygons
    # that meet at a corner can stand closer than the rule allows. Both
    # boxes of such a pair are dropped.
    close = placed.space_check(round(fill_space_um / grid_um))
    placed -= placed.interacting(close.polygons(1))
    return placed.scaled_and_snapped(1, scale, 1, 1, scale, 1)


def add_fill(number, region):
    top.shapes(layout.layer(number, 22)).insert(region)
    total = (shapes(number, 0) | shapes(number, 22)).area() / db.Region(die).area()
    print("fill_gds: layer %d, %d boxes, %.2f%% with fill, %.0f s" % (number, region.count(), 100 * total, time.time() - start))


# Activ, off the cells
around = inner - outlines()
near = around.sized(units(2.0))
blocked = ((shapes(1, 0, near) | shapes(1, 22, near)).sized(units(0.42))
           | (shapes(5, 0, near) | shapes(5, 22, near) | shapes(6, 0, near)).sized(units(1.1))
           | shapes(31, 0, near).sized(units(1.0))
           | shapes(26, 0, near).sized(units(1.0))
           | shapes(46, 21, near).sized(units(1.5)))
add_fill(1, boxes(around - blocked, spacing_um[1]))

# Metal1 to Metal5. The memories' abstracts block Metal1 to Metal4, and
# those layers get no fill over them.
memories = outlines(macros_only=True)
for number in (8, 10, 30, 50, 67):
    blocked = (shapes(number, 0) | shapes(number, 2) | shapes(number, 22)).sized(units(0.42)) | shapes(26, 0).sized(units(1.0))
    if number != 67:
        blocked |= memories
    if number in dense_layers:
        add_fill(number, boxes(inner - blocked, dense_spacing_um, dense_box_sizes))
    else:
        add_fill(number, boxes(inner - blocked, spacing_um[number]))

# ============================================================================
# Result
# ============================================================================

layout.write(out_file)
print("fill_gds: %s written to %s with the %s plan in %.0f s" % (top.name, out_file, plan, time.time() - start))
