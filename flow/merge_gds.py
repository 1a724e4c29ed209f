# ============================================================================
# merge_gds.py                      Final layout streamed with cell GDS
# ============================================================================
# Run with a Python that has the klayout module. Reads DEF, GDS and the
# LEF files from the environment (LEF as a space-separated list) and the
# cells' GDS files as arguments.

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
lef_files = [os.path.abspath(name) for name in os.environ["LEF"].split()]
cell_files = [os.path.abspath(name) for name in sys.argv[1:]]

# The memories' GDS holds placeholder cells of the bit array, with no shapes
allowed_empty = ("RM_IHPSG13_1P_BITKIT_",)
top_layer = (134, 0)  # TopMetal2 drawing, which belongs to the chip

# ============================================================================
# Reader
# ============================================================================

# The technology's LEF paths are given in full, since the .lyt counts them
# from the DEF's folder and a DEF read from elsewhere loses its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False

cell_layouts = []
for name in cell_files:
    layout = db.Layout()
    layout.read(name)
    cell_layouts.append(layout)
lefdef.macro_layouts = cell_layouts

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ============================================================================
# Checks
# ============================================================================

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(allowed_empty):
        empty.append(cell.name)
if empty:
    sys.exit("merge_gds: cells without layout: " + " ".join(sorted(empty)[:20]))

top_metal = layout.find_layer(*top_layer)
if top_metal is not None:
    shapes = sum(1 for _ in top.begin_shapes_rec(top_metal))
    if shapes:
        sys.exit("merge_gds: %d shapes on TopMetal2" % shapes)

# ============================================================================
# Result
# ============================================================================

layout.write(gds_file)
print("merge_gds: %s, top cell %s, %d cells, written to %s"
      % (def_file, top.name, len(list(top.called_cells())), gds_file))
