# ============================================================================
# compare_pin_order.py              Signal pin order by edge against a reference
# ============================================================================
# Usage: compare_pin_order.py [--list TSV] REFERENCE LAYOUT
#
# REFERENCE and LAYOUT are each a LEF abstract, a DEF or a table of
# flow/abstract_pins.py, told apart by the file's ending. A pin's edge is the
# die edge that its shapes touch. West and east pins are taken from the north
# end, north and south pins from the west end. Positions may differ, only the
# sequence of names on each edge is compared. --list writes the layout's
# pins in that order with their positions.

import sys

EDGES = ("west", "east", "north", "south")
# Coordinates are compared to half the kit's database unit of 1 nm.
TOUCH = 0.0005
# Statements of an abstract that name nothing the comparison reads
LEF_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "DATABASE", "MANUFACTURINGGRID"}
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
PIN_SKIPPED = {"DIRECTION", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "PROPERTY"}
DEF_PIN_FLAGS = {"SPECIAL", "PORT"}
DEF_PIN_VALUES = {"NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


def fail(message):
    print("compare_pin_order: FAIL, %s" % message)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail("%s: unparsed line, '%s' is not a number" % (where, text))


def read_lines(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    if not any(line.strip() for line in lines):
        fail("%s is empty" % path)
    return lines


class Layout:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.shapes = {}
        self.layers = {}
        self.directions = {}

    def add(self, name, layer, box, direction):
        self.shapes.setdefault(name, []).append(box)
        self.layers.setdefault(name, set()).add(layer)
        self.directions[name] = direction


# ============================================================================
# Readers
# ============================================================================

def read_table(path):
    layout = Layout(path)
    for line_number, line in enumerate(read_lines(path), 1):
        where = "%s:%d" % (path, line_number)
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] == "size" and len(fields) == 3:
            layout.die = (0.0, 0.0, number(fields[1], where), number(fields[2], where))
        elif fields[0] == "pin" and len(fields) == 6 and len(fields[5].split()) == 4:
            if fields[3] in ("SIGNAL", "CLOCK"):
                box = tuple(number(value, where) for value in fields[5].split())
                layout.add(fields[1], fields[4], box, fields[2])
        elif fields[0] == "obs" and len(fields) == 3:
            continue
        else:
            fail("%s: unparsed line '%s'" % (where, line))
    return layout


def read_lef(path):
    layout = Layout(path)
    macros = []
    origin = (0.0, 0.0)
    size = None
    block = None
    name = direction = use = layer = ""
    boxes = []
    for line_number, line in enumerate(read_lines(path), 1):
        where = "%s:%d" % (path, line_number)
        fields = line.split("#", 1)[0].replace(";", " ; ").split()
        if not fields:
            continue
        word = fields[0]
        if block is None:
            if word == "MACRO" and len(fields) == 2:
                block = "macro"
                macros.append(fields[1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                block = "skip " + word
            elif word in LEF_SKIPPED or fields == ["END", "LIBRARY"]:
                continue
            else:
                fail("%s: unparsed line '%s'" % (where, line))
        elif block.startswith("skip "):
            if fields == ["END", block[5:]]:
                block = None
        elif block == "macro":
            if word == "SIZE" and len(fields) == 5 and fields[2] == "BY":
                size = (number(fields[1], where), number(fields[3], where))
            elif word == "ORIGIN" and len(fields) == 4:
                origin = (number(fields[1], where), number(fields[2], where))
            elif word == "PIN" and len(fields) == 2:
                if fields[1] in layout.shapes:
                    fail("%s: pin %s given twice" % (where, fields[1]))
                block, name, direction, use, boxes = "pin", fields[1], "", "", []
            elif word == "OBS":
                block = "obs"
            elif fields == ["END", macros[-1]]:
                block = "done"
            elif word in MACRO_SKIPPED:
                continue
            else:
                fail("%s: unparsed line '%s'" % (where, line))
        elif block == "pin":
            if word == "USE" and len(fields) == 3:
                use = fields[1]
            elif word == "DIRECTION":
                direction = fields[1] if len(fields) > 1 else ""
            elif word == "PORT":
                block, layer = "port", ""
            elif fields == ["END", name]:
                if use in ("", "SIGNAL", "CLOCK"):
                    if not boxes:
                        fail("%s: pin %s has no shape" % (where, name))
                    for box_layer, box in boxes:
                        layout.add(name, box_layer, box, direction)
                block = "macro"
            elif word in PIN_SKIPPED or word.startswith("ANTENNA"):
                continue
            else:
                fail("%s: unparsed line '%s'" % (where, line))
        elif block == "port":
            if word == "LAYER" and len(fields) >= 3:
                layer = fields[1]
            elif word == "RECT":
                values = [value for value in fields[1:] if value != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or not layer:
                    fail("%s: unparsed line '%s'" % (where, line))
                x0, y0, x1, y1 = (number(value, where) for value in values)
                boxes.append((layer, (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])))
            elif word in ("CLASS", "WIDTH"):
                continue
            elif fields == ["END"]:
                block = "pin"
            else:
                fail("%s: unparsed line '%s'" % (where, line))
        elif block == "obs":
            if fields == ["END"]:
                block = "macro"
        elif block == "done":
            if fields == ["END", "LIBRARY"]:
                continue
            if word == "MACRO":
                fail("%s: a second macro %s, an abstract holds one" % (where, fields[1] if len(fields) > 1 else ""))
            fail("%s: unparsed line '%s'" % (where, line))
    if block not in (None, "done"):
        fail("%s ends inside a %s block" % (path, block))
    if len(macros) != 1 or size is None:
        fail("%s holds %d macros and %s size" % (path, len(macros), "a" if size else "no"))
    layout.die = (0.0, 0.0, size[0], size[1])
    return layout


def def_statements(lines, path, start):
    """Statements of a DEF section from line start on, each with the number of
    its first line, up to the section's END line."""
    statement = []
    first = None
    for line_number in range(start, len(lines)):
        line = lines[line_number].split("#", 1)[0]
        fields = line.replace(";", " ; ").split()
        if not statement and fields[:2] == ["END", "PINS"]:
            return
        for field in fields:
            if first is None:
                first = line_number + 1
            if field == ";":
                yield first, statement
                statement, first = [], None
            else:
                statement.append(field)
    fail("%s: the PINS section has no END PINS" % path)


def transform(box, point, orientation, where):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    maps = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    if orientation not in maps:
        fail("%s: unparsed orientation '%s'" % (where, orientation))
    moved = [maps[orientation](x, y) for x, y in corners]
    xs = [x + point[0] for x, _ in moved]
    ys = [y + point[1] for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    layout = Layout(path)
    lines = read_lines(path)
    scale = None
    pin_count = None
    pins_seen = 0
    for line_number, line in enumerate(lines):
        if not line.startswith(("UNITS", "DIEAREA", "PINS")):
            continue
        where = "%s:%d" % (path, line_number + 1)
        fields = line.replace(";", " ; ").split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            if len(fields) != 5:
                fail("%s: unparsed line '%s'" % (where, line))
            scale = number(fields[3], where)
        elif fields[:1] == ["DIEAREA"]:
            values = [value for value in fields[1:] if value not in ("(", ")", ";")]
            if len(values) < 4 or len(values) % 2:
                fail("%s: unparsed line '%s'" % (where, line))
            xs = [number(value, where) for value in values[0::2]]
            ys = [number(value, where) for value in values[1::2]]
            layout.die = (min(xs), min(ys), max(xs), max(ys))
        elif fields[:1] == ["PINS"]:
            if len(fields) != 3 or fields[2] != ";":
                fail("%s: unparsed line '%s'" % (where, line))
            pin_count = int(number(fields[1], where))
            for first, statement in def_statements(lines, path, line_number + 1):
                read_def_pin(layout, statement, "%s:%d" % (path, first))
                pins_seen += 1
            break
    if scale is None or layout.die is None:
        fail("%s holds no UNITS DISTANCE MICRONS or no DIEAREA" % path)
    if pin_count is None:
        fail("%s holds no PINS section" % path)
    if pins_seen != pin_count:
        fail("%s: the PINS section counts %d pins and holds %d" % (path, pin_count, pins_seen))
    layout.die = tuple(value / scale for value in layout.die)
    for name, boxes in layout.shapes.items():
        layout.shapes[name] = [tuple(value / scale for value in box) for box in boxes]
    return layout


def read_def_pin(layout, statement, where):
    if len(statement) < 2 or statement[0] != "-":
        fail("%s: unparsed pin '%s'" % (where, " ".join(statement[:8])))
    name = statement[1]
    use = direction = ""
    shapes = []
    placed = []
    index = 2
    while index < len(statement):
        if statement[index] != "+" or index + 1 >= len(statement):
            fail("%s: unparsed pin %s at '%s'" % (where, name, " ".join(statement[index:index + 6])))
        word = statement[index + 1]
        index += 2
        if word in DEF_PIN_FLAGS:
            if word == "PORT":
                placed.append(len(shapes))
            continue
        if word in DEF_PIN_VALUES:
            if index >= len(statement):
                fail("%s: unparsed pin %s at '+ %s'" % (where, name, word))
            if word == "USE":
                use = statement[index]
            elif word == "DIRECTION":
                direction = statement[index]
            index += 1
        elif word == "LAYER":
            layer = statement[index]
            rest = statement[index + 1:]
            if rest[:1] == ["MASK"]:
                rest = rest[2:]
            if rest[:1] in (["SPACING"], ["DESIGNRULEWIDTH"]):
                rest = rest[2:]
            if len(rest) < 8 or rest[0] != "(" or rest[3] != ")" or rest[4] != "(" or rest[7] != ")":
                fail("%s: unparsed pin %s at '+ LAYER %s'" % (where, name, " ".join(statement[index:index + 10])))
            box = tuple(number(value, where) for value in (rest[1], rest[2], rest[5], rest[6]))
            shapes.append([layer, box, None])
            index = len(statement) - len(rest) + 8
        elif word in ("FIXED", "PLACED", "COVER"):
            rest = statement[index:index + 5]
            if len(rest) != 5 or rest[0] != "(" or rest[3] != ")":
                fail("%s: unparsed pin %s at '+ %s'" % (where, name, word))
            point = (number(rest[1], where), number(rest[2], where))
            start = placed[-1] if placed else 0
            for shape in shapes[start:]:
                if shape[2] is None:
                    shape[2] = transform(shape[1], point, rest[4], where)
            index += 5
        elif word.startswith("ANTENNA"):
            while index < len(statement) and statement[index] != "+":
                index += 1
        else:
            fail("%s: unparsed pin %s at '+ %s'" % (where, name, word))
    if use not in ("", "SIGNAL", "CLOCK"):
        return
    if name in layout.shapes:
        fail("%s: pin %s given twice" % (where, name))
    if not shapes:
        fail("%s: pin %s has no shape" % (where, name))
    for layer, _, box in shapes:
        if box is None:
            fail("%s: pin %s is not placed" % (where, name))
        layout.add(name, layer, box, direction)


def read_layout(path):
    if path.endswith(".tsv"):
        return read_table(path)
    if path.endswith(".lef"):
        return read_lef(path)
    if path.endswith(".def"):
        return read_def(path)
    fail("%s is neither a table (.tsv), an abstract (.lef) nor a DEF (.def)" % path)


# ============================================================================
# Pins by edge
# ============================================================================

def by_edge(layout):
    if not layout.shapes:
        fail("%s holds no signal pin" % layout.path)
    left, bottom, right, top = layout.die
    if right <= left or top <= bottom:
        fail("%s: the die is empty" % layout.path)
    edges = {edge: [] for edge in EDGES}
    for name, boxes in layout.shapes.items():
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        if x0 < left - TOUCH or y0 < bottom - TOUCH or x1 > right + TOUCH or y1 > top + TOUCH:
            fail("%s: pin %s lies outside the die" % (layout.path, name))
        touched = [edge for edge, gap in zip(EDGES, (x0 - left, right - x1, top - y1, y0 - bottom)) if gap <= TOUCH]
        if len(touched) != 1:
            where = "the %s edges" % " and ".join(touched) if touched else "no edge of the die"
            fail("%s: pin %s touches %s" % (layout.path, name, where))
        edge = touched[0]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        along = -centre[1] if edge in ("west", "east") else centre[0]
        edges[edge].append((along, name, centre, "/".join(sorted(layout.layers[name])), layout.directions[name]))
    for edge, pins in edges.items():
        pins.sort()
        for first, second in zip(pins, pins[1:]):
            if abs(first[0] - second[0]) <= TOUCH:
                fail("%s: pins %s and %s stand at the same place on the %s edge"
                     % (layout.path, first[1], second[1], edge))
    return edges


def write_list(path, edges):
    with open(path, "w") as file:
        file.write("edge\tindex\tpin\tdirection\tlayer\tx_um\ty_um\n")
        for edge in EDGES:
            for index, (_, name, centre, layer, direction) in enumerate(edges[edge], 1):
                file.write("%s\t%d\t%s\t%s\t%s\t%.3f\t%.3f\n"
                           % (edge, index, name, direction, layer, centre[0], centre[1]))


# ============================================================================
# Comparison
# ============================================================================

arguments = sys.argv[1:]
list_path = None
if arguments[:1] == ["--list"] and len(arguments) > 1:
    list_path = arguments[1]
    arguments = arguments[2:]
if len(arguments) != 2:
    sys.exit("usage: compare_pin_order.py [--list TSV] REFERENCE LAYOUT")

reference = read_layout(arguments[0])
layout = read_layout(arguments[1])
old = by_edge(reference)
new = by_edge(layout)
if list_path:
    write_list(list_path, new)

old_edge = {pin[1]: edge for edge in EDGES for pin in old[edge]}
new_edge = {pin[1]: edge for edge in EDGES for pin in new[edge]}
problems = 0
for name in sorted(set(old_edge) - set(new_edge)):
    print("compare_pin_order: missing: %s, on the %s edge of the reference" % (name, old_edge[name]))
    problems += 1
for name in sorted(set(new_edge) - set(old_edge)):
    print("compare_pin_order: extra: %s on the %s edge, not in the reference" % (name, new_edge[name]))
    problems += 1
for name in sorted(set(old_edge) & set(new_edge)):
    if old_edge[name] != new_edge[name]:
        print("compare_pin_order: edge: %s on the %s edge, on the %s edge in the reference"
              % (name, new_edge[name], old_edge[name]))
        problems += 1

# Pin by pin along each edge, over the pins that both hold there
start = {"west": "north end", "east": "north end", "north": "west end", "south": "west end"}
for edge in EDGES:
    old_names = [pin[1] for pin in old[edge]]
    new_names = [pin[1] for pin in new[edge]]
    old_common = [name for name in old_names if new_edge.get(name) == edge]
    new_common = [name for name in new_names if old_edge.get(name) == edge]
    for index, (now, was) in enumerate(zip(new_common, old_common)):
        if now == was:
            continue
        print("compare_pin_order: order: %s edge, %s is pin %d from the %s, where the reference has %s (its pin %d)"
              % (edge, now, new_names.index(now) + 1, start[edge], was, old_names.index(was) + 1))
        problems += 1
        following = index + 1 < len(new_common)
        if following and new_common[index + 1] == was and old_common[index + 1] == now:
            print("compare_pin_order: exchanged: %s and %s on the %s edge, the reference's pins %d and %d from the %s"
                  % (was, now, edge, old_names.index(was) + 1, old_names.index(now) + 1, start[edge]))

counts = ", ".join("%s %d (reference %d)" % (edge, len(new[edge]), len(old[edge])) for edge in EDGES)
if problems:
    fail("%d difference%s in the pin order of %s against %s: %s"
         % (problems, "" if problems == 1 else "s", layout.path, reference.path, counts))
print("compare_pin_order: PASS, %d pins of %s in the order of %s: %s"
      % (len(new_edge), layout.path, reference.path, counts))
