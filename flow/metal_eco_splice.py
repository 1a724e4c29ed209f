# ============================================================================
# metal_eco_splice.py               Routed changed nets into the patched DEF
# ============================================================================
# Usage: metal_eco_splice.py PATCHED.def NETS OUT.def ROUTED.def...
#
# Each changed net's statement, with its new wiring, replaces its unrouted
# statement in the patched design; every other line is copied unchanged.

import sys

patched_def, nets_file, out_def = sys.argv[1:4]
routed_defs = sys.argv[4:]

with open(nets_file) as file:
    changed = {line.strip() for line in file if line.strip()}


def net_statements(lines):
    """Statements of the NETS section by net name, and the section's span."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    found = {}
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = lines[first].split()[1].replace("\\", "")
        found[name] = (first, index + 1)
        index += 1
    return found


routed = {}
for path in routed_defs:
    with open(path) as file:
        lines = file.readlines()
    for name, (first, last) in net_statements(lines).items():
        if name in routed:
            sys.exit("metal_eco_splice: %s routed in two windows" % name)
        if " ROUTED " not in "".join(lines[first:last]) and "+ ROUTED" not in "".join(lines[first:last]):
            sys.exit("metal_eco_splice: %s has no wiring in %s" % (name, path))
        routed[name] = lines[first:last]
if set(routed) != changed:
    sys.exit("metal_eco_splice: routed nets differ from the changed ones: %s"
             % " ".join(sorted(set(routed) ^ changed)))

with open(patched_def) as file:
    lines = file.readlines()
statements = net_statements(lines)
replaced = {statements[name][0]: name for name in changed}
out = []
index = 0
while index < len(lines):
    if index in replaced:
        name = replaced[index]
        out.extend(routed[name])
        index = statements[name][1]
        continue
    out.append(lines[index])
    index += 1

with open(out_def, "w") as file:
    file.writelines(out)
print("metal_eco_splice: %d nets spliced from %d windows into %s" % (len(changed), len(routed_defs), out_def))
