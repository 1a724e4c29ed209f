# ============================================================================
# compare_liberty.py                Two timing models of one block compared
# ============================================================================
# Usage: compare_liberty.py START.lib FINAL.lib LIMIT
#
# The models must hold the same lines but for their numbers, and every
# number must lie within LIMIT of the start's, in the models' own units (ns
# and pF). Prints the largest difference with its pin and table.

import re
import sys

start_file, final_file, limit_text = sys.argv[1:4]
limit = float(limit_text)
number = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def lines(path):
    with open(path) as file:
        return [line for line in file if not line.lstrip().startswith(("date", "comment", "revision"))]


start = lines(start_file)
final = lines(final_file)
if len(start) != len(final):
    sys.exit("compare_liberty: %s has %d lines, %s %d" % (start_file, len(start), final_file, len(final)))

largest = 0.0
where = "none"
pin = ""
table = ""
values = 0
for before, after in zip(start, final):
    if before.strip().startswith("pin("):
        pin = before.strip()
    if re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\b", before):
        table = before.strip().split("(")[0]
    if number.sub("#", before) != number.sub("#", after):
        sys.exit("compare_liberty: the models differ in text at '%s'" % before.strip())
    for a, b in zip(number.findall(before), number.findall(after)):
        values += 1
        difference = abs(float(a) - float(b))
        if difference > largest:
            largest, where = difference, "%s %s" % (pin, table)

print("compare_liberty: %d numbers, largest difference %.4f at %s" % (values, largest, where))
if largest > limit:
    print("FAIL  compare_liberty: %.4f is over the limit of %.4f" % (largest, limit))
    sys.exit(1)
print("compare_liberty: PASS, within %.4f" % limit)
