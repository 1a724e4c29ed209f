# ============================================================================
# clock_tree_picture.py             Clock tree pictures coloured by level
# ============================================================================
# Usage: clock_tree_picture.py SHAPES.tsv PICTURE.png [SOURCE]
#
# Run with a Python that has the klayout module. SHAPES.tsv comes from
# flow/report_clock_tree.tcl. PICTURE.png shows the whole tree over the die
# and macros, and PICTURE_levels.png one panel for each level. SOURCE names
# the layout in the title.

import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, picture_file = sys.argv[1:3]
source = sys.argv[3] if len(sys.argv) > 3 else shapes_file
panels_file = os.path.splitext(picture_file)[0] + "_levels.png"
picture_width = 1200

palette = [0xffffff, 0xe6194b, 0xf58231, 0xffe119, 0xbfef45, 0x3cb44b, 0x42d4f4, 0x4363d8,
           0x911eb4, 0xf032e6, 0xfabed4, 0xdcbeff, 0x9a6324, 0xaaffc3, 0x808000]

# ============================================================================
# Shapes
# ============================================================================

die = None
macros = []
cells = {}
wires = {}
with open(shapes_file) as table:
    for number, line in enumerate(table, 1):
        fields = line.rstrip("\n").split("\t")
        try:
            kind, level = fields[0], fields[1]
            x0, y0, x1, y1 = (float(value) for value in fields[2:6])
        except (ValueError, IndexError):
            sys.exit("clock_tree_picture: %s line %d does not parse" % (shapes_file, number))
        if len(fields) != 6:
            sys.exit("clock_tree_picture: %s line %d does not parse" % (shapes_file, number))
        if kind == "die":
            die = db.DBox(x0, y0, x1, y1)
        elif kind == "macro":
            macros.append(db.DBox(x0, y0, x1, y1))
        elif kind in ("buffer", "inverter", "gate"):
            cells.setdefault(int(level), []).append((kind, db.DBox(x0, y0, x1, y1)))
        elif kind in ("wire", "line"):
            wires.setdefault(int(level), []).append((kind, x0, y0, x1, y1))
        else:
            sys.exit("clock_tree_picture: %s line %d has an unknown kind %s" % (shapes_file, number, kind))
if die is None:
    sys.exit("clock_tree_picture: %s has no die" % shapes_file)
if not wires:
    sys.exit("clock_tree_picture: %s has no clock net" % shapes_file)
levels = sorted(set(wires) | set(cells))

# Wire by level as the report gives it, routed or estimated
levels_file = shapes_file.replace("_shapes.tsv", "_levels.tsv")
if not os.path.exists(levels_file):
    sys.exit("clock_tree_picture: no levels table %s" % levels_file)
with open(levels_file) as table:
    wire_um = {int(row["level"]): float(row["wire_um"]) for row in csv.DictReader(table, delimiter="\t")}
if sorted(wire_um) != levels:
    sys.exit("clock_tree_picture: %s gives levels %s, the shapes %s" % (levels_file, sorted(wire_um), levels))
if levels[-1] >= len(palette):
    sys.exit("clock_tree_picture: %d levels, the palette has %d colours" % (levels[-1] + 1, len(palette)))

# ============================================================================
# Drawing
# ============================================================================

# Wires are drawn 2 um wide and cells at least 8 um across, to show at
# about 1.3 um a pixel. Each picture takes a layout of its own, since the
# view keeps the layout that it shows.
wire_width = 2.0
cell_size = 8.0
text_font = db.TextGenerator.default_generator()


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("clock_tree")
        self.die = self.layout.layer(1, 0)
        self.macro = self.layout.layer(2, 0)
        self.text_layer = self.layout.layer(3, 0)
        self.gate = self.layout.layer(4, 0)
        self.level = {level: self.layout.layer(100 + level, 0) for level in levels}

    def insert(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def text(self, string, x, y, height):
        region = text_font.text(string, self.layout.dbu, height / text_font.dheight())
        self.insert(self.text_layer, region.moved(round(x / self.layout.dbu), round(y / self.layout.dbu)))

    def outline(self, offset):
        ring = db.DPolygon(die.moved(offset).enlarged(1.5, 1.5))
        ring.insert_hole(die.moved(offset).enlarged(-1.5, -1.5))
        self.insert(self.die, ring)
        for box in macros:
            self.insert(self.macro, box.moved(offset))

    def tree_level(self, level, offset):
        for kind, x0, y0, x1, y1 in wires.get(level, []):
            self.insert(self.level[level], db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], wire_width).moved(offset))
        for kind, box in cells.get(level, []):
            centre = box.center()
            side = max(cell_size, box.width(), box.height())
            square = db.DBox(centre.x - side / 2, centre.y - side / 2, centre.x + side / 2, centre.y + side / 2)
            self.insert(self.gate if kind == "gate" else self.level[level], square.moved(offset))

    def save(self, path, area):
        view = lay.LayoutView()
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # Later layers are drawn over earlier ones, so the trunk stays in
        # sight over the leaves.
        layers = [(self.macro, 0x505050)] + [(self.level[level], palette[level]) for level in reversed(levels)] \
            + [(self.die, 0xc0c0c0), (self.gate, 0xffffff), (self.text_layer, 0xffffff)]
        for layer, colour in layers:
            info = self.layout.get_info(layer)
            properties = lay.LayerPropertiesNode()
            properties.source = "%d/%d" % (info.layer, info.datatype)
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(area)
        height = round(picture_width * area.height() / area.width())
        view.save_image(path, picture_width, height)
        return height


def cell_label(level):
    count = len(cells.get(level, []))
    return "port" if level == 0 else "%d cell%s" % (count, "" if count == 1 else "s")


# ============================================================================
# Whole tree
# ============================================================================

# Legend east of the die
canvas = Canvas()
origin = db.DVector(0, 0)
canvas.outline(origin)
for level in levels:
    canvas.tree_level(level, origin)
legend_x = die.right + 60
row = 44.0
legend_top = die.top - 120
canvas.text(os.path.basename(picture_file), die.left, die.top + 60, 24)
canvas.text(source, die.left, die.top + 24, 16)
canvas.text("level, cells, wire", legend_x, legend_top + row, 22)
for index, level in enumerate(levels):
    y = legend_top - index * row
    canvas.insert(canvas.level[level], db.DBox(legend_x, y, legend_x + 40, y + 26))
    canvas.text("%d  %s  %.2f mm" % (level, cell_label(level), wire_um[level] / 1000), legend_x + 56, y, 22)
y = legend_top - len(levels) * row
canvas.insert(canvas.gate, db.DBox(legend_x + 12, y + 6, legend_x + 28, y + 22))
canvas.text("clock gate", legend_x + 56, y, 22)
canvas.insert(canvas.macro, db.DBox(legend_x, y - row, legend_x + 40, y - row + 26))
canvas.text("macro", legend_x + 56, y - row, 22)
area = db.DBox(die.left - 20, die.bottom - 20, legend_x + 480, die.top + 100)
height = canvas.save(picture_file, area)
print("clock_tree_picture: %s, %d levels, %d x %d px" % (picture_file, len(levels), picture_width, height))

# ============================================================================
# One panel for each level
# ============================================================================

canvas = Canvas()
columns = 4
gap = 80.0
pitch_x = die.width() + gap
pitch_y = die.height() + gap + 80
for index, level in enumerate(levels):
    offset = db.DVector((index % columns) * pitch_x, -(index // columns) * pitch_y)
    canvas.outline(offset)
    canvas.tree_level(level, offset)
    canvas.text("level %d, %s, %.2f mm" % (level, cell_label(level), wire_um[level] / 1000),
                die.left + offset.x, die.top + offset.y + 24, 48)
rows = (len(levels) + columns - 1) // columns
canvas.text("%s, one panel for each level" % source, die.left, die.top + 110, 36)
area = db.DBox(die.left - 20, die.top - rows * pitch_y + gap, die.left + columns * pitch_x, die.top + 180)
height = canvas.save(panels_file, area)
print("clock_tree_picture: %s, %d panels, %d x %d px" % (panels_file, len(levels), picture_width, height))
