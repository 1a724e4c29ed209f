# ============================================================================
# congestion_picture.py             Map of a global route's congested gcells
# ============================================================================
# Usage: congestion_picture.py DEF CONGESTION.rpt OUT.svg LEF...
# Draws the die, the memories and every gcell that the global route's
# congestion report lists, orange where it lacks one track and red where it
# lacks more. ImageMagick turns the SVG into a PNG.

import re
import sys

def_file, report_file, out_file = sys.argv[1:4]
lef_files = sys.argv[4:]

# Memory sizes from their abstracts
sizes = {}
for lef in lef_files:
    macro = None
    for line in open(lef):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))
if not sizes:
    sys.exit("congestion_picture: no macro sizes in " + " ".join(lef_files))

# Die and memories
units = None
die = None
memories = []
for line in open(def_file):
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = float(match.group(1))
    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if match:
        die = [int(value) / units for value in match.groups()]
    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
    if match and match.group(2) in sizes:
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        memories.append((match.group(1), x, y, width, height))
    if line.startswith("END COMPONENTS"):
        break
if die is None or not memories:
    sys.exit("congestion_picture: no die or no memories in " + def_file)

# Congested gcells
cells = []
text = open(report_file).read()
for block in text.split("violation type:")[1:]:
    kind = block.split("\n", 1)[0].strip()
    congestion = re.search(r"congestion:(\d+)", block)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    if not congestion or not box:
        sys.exit("congestion_picture: unread entry in " + report_file)
    cells.append((kind, int(congestion.group(1)), [float(value) for value in box.groups()]))

scale = 0.5
width = (die[2] - die[0]) * scale
height = (die[3] - die[1]) * scale


def rect(x0, y0, x1, y1, style):
    return '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" style="%s"/>\n' % (
        x0 * scale, height - y1 * scale, (x1 - x0) * scale, (y1 - y0) * scale, style)


out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">\n' % (width + 20, height + 20)]
out.append('<g transform="translate(10,10)">\n')
out.append(rect(die[0], die[1], die[2], die[3], "fill:#f4f4f4;stroke:black;stroke-width:1"))
for name, x, y, w, h in memories:
    out.append(rect(x, y, x + w, y + h, "fill:#c8c8d8;stroke:#404060;stroke-width:0.5"))
for kind, congestion, (x0, y0, x1, y1) in cells:
    shade = "#e08000" if congestion == 1 else "#d00000"
    out.append(rect(x0, y0, x1, y1, "fill:%s;stroke:none" % shade))
out.append('</g>\n')
out.append("</svg>\n")
open(out_file, "w").write("".join(out))
print("congestion_picture: %d gcells, %d memories, %s" % (len(cells), len(memories), out_file))
