# ============================================================================
# swap_pins.py                      Two pins' places exchanged, for bad inputs
# ============================================================================
# Usage: swap_pins.py LAYOUT OUT PIN PIN
#
# Writes a copy of a LEF abstract or a DEF in which the two pins trade their
# shapes (LEF) or their placements (DEF), so that each stands where the
# other stood.

import re
import sys


def pin_lines(lines, name, path):
    """Line numbers of the pin's shapes or placement"""
    found = []
    inside = False
    for number, line in enumerate(lines):
        fields = line.split()
        if path.endswith(".lef"):
            if fields == ["PIN", name]:
                inside = True
            elif inside and fields == ["END", name]:
                inside = False
            elif inside and fields[:1] == ["RECT"]:
                found.append(number)
        else:
            if fields[:2] == ["-", name]:
                inside = True
            if inside and re.search(r"\+ (FIXED|PLACED|COVER) \(", line):
                found.append(number)
            if inside and line.rstrip().endswith(";"):
                inside = False
    return found


if len(sys.argv) != 5 or not sys.argv[1].endswith((".lef", ".def")):
    sys.exit("usage: swap_pins.py LAYOUT.lef|LAYOUT.def OUT PIN PIN")
source, target, first, second = sys.argv[1:]
lines = open(source).read().split("\n")
first_lines = pin_lines(lines, first, source)
second_lines = pin_lines(lines, second, source)
if not first_lines or len(first_lines) != len(second_lines):
    sys.exit("swap_pins: %s has %d places of %s and %d of %s"
             % (source, len(first_lines), first, len(second_lines), second))
for one, other in zip(first_lines, second_lines):
    lines[one], lines[other] = lines[other], lines[one]
with open(target, "w") as file:
    file.write("\n".join(lines))
print("swap_pins: %s, %s and %s exchanged on %d lines" % (target, first, second, 2 * len(first_lines)))
