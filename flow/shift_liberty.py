# ============================================================================
# shift_liberty.py                  Copy of a timing view with arcs shifted
# ============================================================================
# Usage: shift_liberty.py SOURCE TARGET OFFSET PIN...
# Adds OFFSET ns to every value of the setup, hold and delay tables of each
# named pin, and leaves the transition tables as they are. It makes the bad
# input on which the comparison of the views must fail.

import re
import sys

source, target, offset, pins = sys.argv[1], sys.argv[2], float(sys.argv[3]), set(sys.argv[4:])
if not pins:
    sys.exit("shift_liberty: no pins named")

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TABLE = re.compile(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(")
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")


def shifted(match):
    return "%.6g" % (float(match.group(0)) + offset)


def shift_quoted(line):
    parts = line.split('"')
    for index in range(1, len(parts), 2):
        parts[index] = NUMBER.sub(shifted, parts[index])
    return '"'.join(parts)


depth = 0
pin = None
pin_depth = 0
in_table = False
in_values = False
tables = {}
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        match = PIN.match(line)
        if match and pin is None:
            pin = match.group(1)
            pin_depth = depth
        if pin in pins:
            if TABLE.match(line):
                in_table = True
                tables[pin] = tables.get(pin, 0) + 1
            if in_table and "values" in line:
                in_values = True
            if in_values:
                line = shift_quoted(line)
                if ");" in line:
                    in_values = False
        depth += line.count("{") - line.count("}")
        if in_table and "}" in line and not in_values:
            in_table = False
        if pin is not None and depth <= pin_depth:
            pin = None
        writer.write(line)

for name in sorted(pins):
    if not tables.get(name):
        sys.exit("shift_liberty: no delay or constraint table of pin %s in %s" % (name, source))
    print("shift_liberty: %s, %d tables of %s shifted by %+g ns" % (target, tables[name], name, offset))
