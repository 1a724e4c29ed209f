# ============================================================================
# scale_spef.py                     Corner parasitics from the nominal SPEF
# ============================================================================
# Usage: scale_spef.py NOMINAL CORNER FACTOR
# Every ground and coupling capacitance and each net's total is multiplied
# by FACTOR, and resistance is left nominal, as the sign-off's corners do.
# The unit line stays at 1 PF, since the standard allows a multiplier of 1,
# 10 or 100 alone.

import sys

nominal, corner, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])


def scaled(value):
    return "%.6g" % (float(value) * factor)


nets = 0
capacitances = 0
section = None
with open(nominal) as source, open(corner, "w") as target:
    for number, line in enumerate(source, 1):
        fields = line.split()
        keyword = fields[0] if fields else ""

        if keyword == "*C_UNIT" and fields[1:] != ["1", "PF"]:
            sys.exit("scale_spef: %s:%d: unit '%s', not 1 PF" % (nominal, number, line.strip()))

        if keyword == "*D_NET":
            if len(fields) != 3:
                sys.exit("scale_spef: %s:%d: unread net line '%s'" % (nominal, number, line.strip()))
            line = "%s %s %s\n" % (keyword, fields[1], scaled(fields[2]))
            nets += 1
        elif keyword.startswith("*"):
            section = keyword
        elif section == "*CAP" and fields:
            if len(fields) not in (3, 4):
                sys.exit("scale_spef: %s:%d: unread capacitance '%s'" % (nominal, number, line.strip()))
            line = " ".join(fields[:-1] + [scaled(fields[-1])]) + "\n"
            capacitances += 1

        target.write(line)

if not nets or not capacitances:
    sys.exit("scale_spef: no nets or capacitances in %s" % nominal)
print("scale_spef: %s, %d nets, %d capacitances times %g" % (corner, nets, capacitances, factor))
