# ============================================================================
# compare_lef.py                    Two abstracts of one block compared
# ============================================================================
# Usage: compare_lef.py START.lef FINAL.lef
#
# The abstracts must hold the same header, the same pins with the same
# lines and the same obstructions. The order of the pins follows the order
# in which the database holds the ports, which reading a DEF sets anew, so
# the pins are compared by name.

import sys


def blocks(path):
    """Header lines, and the lines of each PIN and OBS block by name."""
    header = []
    found = {}
    order = []
    current = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if current is None and fields[:1] in (["PIN"], ["OBS"]):
                current = fields[1] if fields[0] == "PIN" else "OBS"
                if current in found:
                    sys.exit("compare_lef: %s holds %s twice" % (path, current))
                found[current] = [line]
                order.append(current)
            elif current is not None:
                found[current].append(line)
                if fields == ["END", current] or (current == "OBS" and fields == ["END"]):
                    current = None
            else:
                header.append(line)
    if current is not None:
        sys.exit("compare_lef: %s ends inside %s" % (path, current))
    return header, found, order


start_header, start_blocks, start_order = blocks(sys.argv[1])
final_header, final_blocks, final_order = blocks(sys.argv[2])
failures = []
if start_header != final_header:
    failures.append("the headers differ")
for name in sorted(set(start_blocks) | set(final_blocks)):
    if name not in final_blocks:
        failures.append("%s is missing from %s" % (name, sys.argv[2]))
    elif name not in start_blocks:
        failures.append("%s is new in %s" % (name, sys.argv[2]))
    elif start_blocks[name] != final_blocks[name]:
        failures.append("%s differs" % name)
for failure in failures[:20]:
    print("FAIL  compare_lef: " + failure)
if failures:
    sys.exit(1)
moved = sum(1 for a, b in zip(start_order, final_order) if a != b)
print("compare_lef: PASS, %d pins and the obstructions equal line for line, %d pins in another place of the file"
      % (len(start_blocks) - ("OBS" in start_blocks), moved))
