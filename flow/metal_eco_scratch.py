# ============================================================================
# metal_eco_scratch.py              Routing window of a metal change
# ============================================================================
# Usage: metal_eco_scratch.py TECH.lef PATCHED.def NETS OUT_%d.def MARGIN_UM
#
# The router rips up and moves the wires of neighbouring nets, whatever
# their wire type. So the changed nets are routed in a scratch design that
# holds them alone: the cells and supply wiring of a window around their
# pins, every other net's wires in the window as routing blockages, and
# blockages on every routing layer outside it.

import re
import sys

tech_lef, patched_def, nets_file, out_def, margin_um = sys.argv[1:6]

# ============================================================================
# Technology
# ============================================================================

widths = {}
spacings = {}
vias = {}
layer = None
via = None
with open(tech_lef) as file:
    for line in file:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "LAYER" and len(fields) == 2 and via is None:
            layer = fields[1]
        elif fields[0].upper() == "VIA" and len(fields) >= 2 and layer is None:
            via = fields[1]
            vias[via] = []
        elif fields[0] == "END" and len(fields) == 2 and fields[1] in (layer, via):
            if fields[1] == via:
                via = None
            layer = None
        elif via is not None and fields[0] == "LAYER":
            via_layer = fields[1]
        elif via is not None and fields[0] == "RECT":
            numbers = [float(value) for value in fields[1:5]]
            vias[via].append((via_layer, numbers))
        elif layer is not None and via is None and fields[0] == "WIDTH" and len(fields) == 3:
            widths.setdefault(layer, round(float(fields[1].rstrip(";")) * 1000))
        elif layer is not None and via is None and fields[0] == "SPACING" and len(fields) == 3:
            spacings.setdefault(layer, round(float(fields[1].rstrip(";")) * 1000))

# Metal spacing comes from the first entry of each layer's spacing table.
with open(tech_lef) as file:
    text = file.read()
for match in re.finditer(r"LAYER (Metal\d)\b.*?SPACINGTABLE.*?WIDTH 0\.00\s+([\d.]+)", text, re.S):
    spacings[match.group(1)] = round(float(match.group(2)) * 1000)

routing_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
for name in routing_layers:
    if name not in widths or name not in spacings:
        sys.exit("metal_eco_scratch: no width or spacing for %s in %s" % (name, tech_lef))

# ============================================================================
# Design
# ============================================================================

with open(nets_file) as file:
    changed = {line.strip() for line in file if line.strip()}

with open(patched_def) as file:
    lines = file.readlines()


def section(name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start, end


def plain(name):
    return name.replace("\\", "")


def statements(start, end):
    """The statements of a section, from each '- ' to its ';'."""
    items = []
    current = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and not current:
            current = [line]
        elif current:
            current.append(line)
        if current and line.rstrip().endswith(";"):
            items.append(current)
            current = []
    return items


units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:20])).group(1))
margin = round(float(margin_um) * units)
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", "".join(lines[:20])).groups()]

components_start, components_end = section("COMPONENTS")
places = {}
for item in statements(components_start, components_end):
    text = " ".join(item)
    match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
    if match:
        places[plain(match.group(1))] = (int(match.group(3)), int(match.group(4)), item)

nets_start, nets_end = section("NETS")
net_items = statements(nets_start, nets_end)
boxes = {}
changed_items = {}
for item in net_items:
    name = plain(item[0].split()[1])
    if name not in changed:
        continue
    changed_items[name] = item
    if "ROUTED" in "".join(item):
        sys.exit("metal_eco_scratch: changed net %s still has wires" % name)
    points = []
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", "".join(item)):
        if instance == "PIN":
            sys.exit("metal_eco_scratch: changed net %s reaches a port" % name)
        points.append(places[plain(instance)][:2])
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    boxes[name] = [min(xs), min(ys), max(xs), max(ys)]
if set(changed_items) != changed:
    sys.exit("metal_eco_scratch: changed nets missing from the design: " + " ".join(sorted(changed - set(changed_items))))

# Nets whose windows meet are routed together, each group in a design of
# its own.
groups = [([name], box) for name, box in boxes.items()]
merged = True
while merged:
    merged = False
    for first in range(len(groups)):
        for second in range(first + 1, len(groups)):
            a, b = groups[first][1], groups[second][1]
            if a[0] - 2 * margin <= b[2] and b[0] - 2 * margin <= a[2] and a[1] - 2 * margin <= b[3] and b[1] - 2 * margin <= a[3]:
                groups[first] = (groups[first][0] + groups[second][0],
                                 [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])])
                del groups[second]
                merged = True
                break
        if merged:
            break

pins_start, pins_end = section("PINS")
ports = []
for item in statements(pins_start, pins_end):
    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(item))
    if match:
        ports.append((item[0].split()[1], int(match.group(1)), int(match.group(2))))

# ============================================================================
# Held wires
# ============================================================================

rules = {}
if any(line.startswith("NONDEFAULTRULES") for line in lines):
    rules_start, rules_end = section("NONDEFAULTRULES")
    for item in statements(rules_start, rules_end):
        text = " ".join(item)
        rule = item[0].split()[1]
        rules[rule] = {found_layer: (int(width), int(space)) for found_layer, width, space in
                       re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", text)}


def wire_shapes(item):
    """Rectangles of a net's regular wiring: segments, vias and patches."""
    text = " ".join(line.strip() for line in item)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    rule = rules.get(rule.group(1), {}) if rule else {}
    shapes = []
    routed = re.split(r"\+ ROUTED |\bNEW ", text)[1:]
    for path in routed:
        path = re.split(r" \+ (?!RECT)| ;", path)[0]
        tokens = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|\S+", path)
        wire_layer = tokens[0]
        tapered = "TAPER" in tokens
        width, space = widths[wire_layer], spacings[wire_layer]
        if wire_layer in rule and not tapered:
            width, space = rule[wire_layer]
        grow = space - spacings[wire_layer]
        points = []
        last = None
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
                last = (x, y)
            elif token.startswith("RECT"):
                dx1, dy1, dx2, dy2 = [int(value) for value in token[4:].strip(" ()").split()]
                shapes.append((wire_layer, (last[0] + dx1 - grow, last[1] + dy1 - grow, last[0] + dx2 + grow, last[1] + dy2 + grow)))
            elif token in ("TAPER", "TAPERRULE"):
                continue
            elif token in vias:
                for via_layer, (a, b, c, d) in vias[token]:
                    via_grow = grow if via_layer in widths and via_layer.startswith("Metal") else 0
                    shapes.append((via_layer, (last[0] + round(a * units) - via_grow, last[1] + round(b * units) - via_grow,
                                               last[0] + round(c * units) + via_grow, last[1] + round(d * units) + via_grow)))
            else:
                sys.exit("metal_eco_scratch: unread token %s in the wiring of %s" % (token, item[0].split()[1]))
        half = width // 2 + grow
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if x1 == x2:
                low, high = sorted(((y1, e1), (y2, e2)))
                shapes.append((wire_layer, (x1 - half, low[0] - low[1] - grow, x1 + half, high[0] + high[1] + grow)))
            elif y1 == y2:
                low, high = sorted(((x1, e1), (x2, e2)))
                shapes.append((wire_layer, (low[0] - low[1] - grow, y1 - half, high[0] + high[1] + grow, y1 + half)))
            else:
                sys.exit("metal_eco_scratch: diagonal segment in the wiring of %s" % item[0].split()[1])
    return shapes


shapes_of = {}
for item in net_items:
    name = plain(item[0].split()[1])
    if name not in changed:
        shapes_of[name] = wire_shapes(item)

# ============================================================================
# Scratch designs
# ============================================================================

special_start, special_end = section("SPECIALNETS")
for index, (names, box) in enumerate(groups):
    window = [max(die[0], box[0] - margin), max(die[1], box[1] - margin),
              min(die[2], box[2] + margin), min(die[3], box[3] + margin)]

    def inside(x, y, grow=0):
        return window[0] - grow <= x <= window[2] + grow and window[1] - grow <= y <= window[3] + grow

    def overlaps(shape):
        return shape[0] <= window[2] and shape[2] >= window[0] and shape[1] <= window[3] and shape[3] >= window[1]

    for port, x, y in ports:
        if inside(x, y, round(20 * units)):
            sys.exit("metal_eco_scratch: port %s lies in the routing window" % port)

    held = []
    held_nets = 0
    for shapes in shapes_of.values():
        near = [shape for shape in shapes if overlaps(shape[1])]
        held_nets += bool(near)
        held.extend(near)

    # Everything outside the window is closed on every routing layer.
    outside = [
        (die[0], die[1], die[2], window[1]),
        (die[0], window[3], die[2], die[3]),
        (die[0], window[1], window[0], window[3]),
        (window[2], window[1], die[2], window[3]),
    ]
    for name in routing_layers:
        for rectangle in outside:
            if rectangle[2] > rectangle[0] and rectangle[3] > rectangle[1]:
                held.append((name, rectangle))

    kept = [item for x, y, item in places.values() if inside(x, y, round(30 * units))]
    path = out_def % index
    with open(path, "w") as out:
        out.writelines(lines[:components_start])
        out.write("COMPONENTS %d ;\n" % len(kept))
        for item in kept:
            out.writelines(item)
        out.write("END COMPONENTS\n")
        out.writelines(lines[special_start:special_end + 1])
        out.write("BLOCKAGES %d ;\n" % len(held))
        for name, (a, b, c, d) in held:
            out.write("    - LAYER %s RECT ( %d %d ) ( %d %d ) ;\n" % (name, a, b, c, d))
        out.write("END BLOCKAGES\n")
        out.write("NETS %d ;\n" % len(names))
        for name in names:
            out.writelines(changed_items[name])
        out.write("END NETS\nEND DESIGN\n")

    print("metal_eco_scratch: %s: window (%.1f, %.1f) to (%.1f, %.1f) um, %d cells, %d changed nets (%s), %d held nets as %d blockages"
          % (path, window[0] / units, window[1] / units, window[2] / units, window[3] / units, len(kept), len(names),
             " ".join(names), held_nets, len(held)))
