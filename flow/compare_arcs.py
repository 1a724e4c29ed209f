# ============================================================================
# compare_arcs.py                   Timing view arcs against the routed block
# ============================================================================
# Usage: compare_arcs.py TOLERANCE TABLE CORNER MODEL_LOG BLOCK_LOG [...]
# Each log holds the port_arc lines of flow/port_arcs.tcl and its count line.
# Every bit's arc of the model is compared with the routed block's, and the
# script fails where one differs by more than TOLERANCE ns. TABLE receives a
# reStructuredText table with each bus's worst arc and largest difference,
# and the same name with .tsv every bit's figures.

import re
import sys

ARC_LINE = re.compile(r"^port_arc: (\S+) +(setup|hold|output_max|output_min) +(\S+) +(-?\d+\.\d+)$")
COUNT_LINE = re.compile(r"^port_arcs: (\S+) corner, (\d+) inputs, (\d+) outputs$")
INPUT_ARCS = ("setup", "hold")
OUTPUT_ARCS = ("output_max", "output_min")
LABELS = {
    "setup": "setup",
    "hold": "hold",
    "output_max": "clock to output, latest",
    "output_min": "clock to output, earliest",
}


def fail(message):
    sys.exit("compare_arcs: FAIL, %s" % message)


def read_arcs(path, corner):
    arcs = {}
    counts = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        if line.startswith("port_arc:"):
            match = ARC_LINE.match(line)
            if not match:
                fail("%s:%d: unparsed line '%s'" % (path, number, line))
            line_corner, arc, port, value = match.groups()
            if line_corner != corner:
                fail("%s:%d: corner %s, expected %s" % (path, number, line_corner, corner))
            if (arc, port) in arcs:
                fail("%s:%d: %s of %s given twice" % (path, number, arc, port))
            arcs[(arc, port)] = float(value)
        elif line.startswith("port_arcs:"):
            match = COUNT_LINE.match(line)
            if not match or match.group(1) != corner:
                fail("%s:%d: unparsed line '%s'" % (path, number, line))
            counts.append((int(match.group(2)), int(match.group(3))))

    if len(counts) != 1:
        fail("%s: %d count lines, expected one" % (path, len(counts)))
    inputs, outputs = counts[0]
    if not inputs or not outputs:
        fail("%s: %d inputs and %d outputs" % (path, inputs, outputs))

    ports = {}
    for arc, port in arcs:
        ports.setdefault(port, set()).add(arc)
    input_ports = [port for port, kinds in ports.items() if kinds == set(INPUT_ARCS)]
    output_ports = [port for port, kinds in ports.items() if kinds == set(OUTPUT_ARCS)]
    for port, kinds in sorted(ports.items()):
        if kinds != set(INPUT_ARCS) and kinds != set(OUTPUT_ARCS):
            fail("%s: port %s has the arcs %s" % (path, port, ", ".join(sorted(kinds))))
    if len(input_ports) != inputs or len(output_ports) != outputs:
        fail("%s: %d inputs and %d outputs with arcs, the count line gives %d and %d"
             % (path, len(input_ports), len(output_ports), inputs, outputs))
    return arcs


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def figure(value, form="%.3f"):
    text = form % value
    return "0.000" if text in ("+0.000", "-0.000") else text


if len(sys.argv) < 6 or (len(sys.argv) - 3) % 3:
    sys.exit("usage: compare_arcs.py TOLERANCE TABLE CORNER MODEL_LOG BLOCK_LOG [CORNER MODEL_LOG BLOCK_LOG ...]")
tolerance = float(sys.argv[1])
table = sys.argv[2]
runs = [sys.argv[index:index + 3] for index in range(3, len(sys.argv), 3)]

# Bit by bit
rows = []
misses = []
for corner, model_log, block_log in runs:
    model = read_arcs(model_log, corner)
    block = read_arcs(block_log, corner)
    unmatched = sorted(set(model) ^ set(block))
    for arc, port in unmatched:
        side = "model" if (arc, port) in model else "block"
        print("compare_arcs: %s %s %s is timed in the %s alone" % (corner, arc, port, side))
    if unmatched:
        fail("%d arcs of the model and %d of the block at the %s corner, %d unmatched"
             % (len(model), len(block), corner, len(unmatched)))
    for arc, port in block:
        difference = model[(arc, port)] - block[(arc, port)]
        rows.append((corner, arc, port, model[(arc, port)], block[(arc, port)], difference))
        if abs(difference) > tolerance:
            misses.append("%s %s %s: model %.4f, layout %.4f, difference %+.4f ns"
                          % (corner, arc, port, model[(arc, port)], block[(arc, port)], difference))

# Worst difference by corner and kind of arc
for corner, _, _ in runs:
    for arc in INPUT_ARCS + OUTPUT_ARCS:
        bits = [row for row in rows if row[0] == corner and row[1] == arc]
        if not bits:
            fail("no %s arcs at the %s corner" % (arc, corner))
        worst = max(bits, key=lambda row: abs(row[5]))
        print("compare_arcs: %-4s %-10s largest difference %+.4f ns at %s, %d bits"
              % (corner, arc, worst[5], worst[2], len(bits)))

# Table by bus, with the worst value of each side and the largest difference
with open(table.rsplit(".", 1)[0] + ".tsv", "w") as channel:
    channel.write("corner\tarc\tport\tmodel_ns\tlayout_ns\tdifference_ns\n")
    for row in rows:
        channel.write("%s\t%s\t%s\t%.4f\t%.4f\t%+.4f\n" % row)

lines = []
for corner, _, _ in runs:
    for arc in INPUT_ARCS + OUTPUT_ARCS:
        buses = []
        for row in rows:
            if row[0] == corner and row[1] == arc and bus(row[2]) not in buses:
                buses.append(bus(row[2]))
        for name in buses:
            bits = [row for row in rows if row[0] == corner and row[1] == arc and bus(row[2]) == name]
            pick = min if arc == "output_min" else max
            largest = max(bits, key=lambda row: abs(row[5]))
            lines.append(("``%s`` %s" % (name, LABELS[arc]), corner,
                          figure(pick(row[3] for row in bits)), figure(pick(row[4] for row in bits)),
                          figure(largest[5], "%+.3f"), "``%s``" % largest[2]))
header = ("Arc", "Corner", "Model", "Layout", "Difference", "Bit")
widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
right = (False, False, True, True, True, False)


def cells(line):
    return "  ".join(text.rjust(width) if align else text.ljust(width)
                     for text, width, align in zip(line, widths, right)).rstrip()


with open(table, "w") as channel:
    channel.write("\n".join([rule, cells(header), rule] + [cells(line) for line in lines] + [rule]) + "\n")

for miss in misses:
    print("compare_arcs: beyond %.3f ns: %s" % (tolerance, miss))
if misses:
    fail("%d of %d arcs differ from the routed block by more than %.3f ns" % (len(misses), len(rows), tolerance))
print("compare_arcs: PASS, %d arcs within %.3f ns of the routed block, table %s" % (len(rows), tolerance, table))
