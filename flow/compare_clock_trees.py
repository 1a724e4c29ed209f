# ============================================================================
# compare_clock_trees.py            Two clock tree reports level by level
# ============================================================================
# Usage: compare_clock_trees.py BEFORE_STEM AFTER_STEM OUT.txt
#
# Each stem is the OUT of flow/report_clock_tree.tcl, whose tables
# STEM_levels.tsv, STEM_cells.tsv, STEM_depths.tsv and STEM_gates.tsv are
# read. Power columns stay empty where a report had no power table.

import csv
import os
import sys
from collections import defaultdict

before_stem, after_stem, out_file = sys.argv[1:4]


def read(stem, part, key):
    path = "%s_%s.tsv" % (stem, part)
    if not os.path.exists(path):
        sys.exit("compare_clock_trees: no %s" % path)
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or key not in rows[0]:
        sys.exit("compare_clock_trees: %s has no %s column" % (path, key))
    return rows


def number(text):
    return None if text == "-" else float(text)


def total(values):
    values = list(values)
    return None if not values or None in values else sum(values)


reports = []
for stem in (before_stem, after_stem):
    try:
        levels = {int(row["level"]): row for row in read(stem, "levels", "level")}
        cells = read(stem, "cells", "cell")
        depths = {int(row["depth"]): row for row in read(stem, "depths", "depth")}
        gates = {row["gate"]: row for row in read(stem, "gates", "gate")}
        for row in cells:
            row["total"] = number(row["total_mw"])
            row["level"] = int(row["level"])
            row["gated"] = row["gated"] == "1"
    except (KeyError, ValueError) as problem:
        sys.exit("compare_clock_trees: %s does not parse (%s)" % (stem, problem))
    reports.append({"levels": levels, "cells": cells, "depths": depths, "gates": gates})
before, after = reports
lines = []


def say(line=""):
    lines.append(line)


def pair(values, width, digits):
    def one(value):
        if value is None:
            return "-".rjust(width)
        return ("%*.*f" % (width, digits, value)) if digits else ("%*d" % (width, value))
    return " ".join(one(value) for value in values)


say("before %s" % before_stem)
say("after  %s" % after_stem)
say()

# ============================================================================
# Totals
# ============================================================================

say("Totals, before and after")
for label, select in (("all cells", lambda row: True),
                      ("free-running", lambda row: not row["gated"]),
                      ("  clock gates", lambda row: not row["gated"] and row["kind"] == "gate"),
                      ("  buffers and inverters", lambda row: not row["gated"] and row["kind"] != "gate"),
                      ("behind clock gates", lambda row: row["gated"])):
    counts = [sum(1 for row in report["cells"] if select(row)) for report in reports]
    wires = [sum(float(row["wire_um"]) for row in report["cells"] if select(row)) / 1000 for report in reports]
    powers = [total(row["total"] for row in report["cells"] if select(row)) for report in reports]
    say("%-24s cells %s   wire mm %s   mW %s" % (label, pair(counts, 5, 0), pair(wires, 7, 2), pair(powers, 6, 3)))
say("Wire counts each net with its driver. The port net is left out.")
say()

# ============================================================================
# Levels
# ============================================================================

say("Levels, before and after: cells, free-running cells, gates and flops driven, wire, power")
say("%5s %11s %11s %11s %11s %15s %13s %13s" % ("level", "cells", "free", "gates", "flops", "wire mm", "mW", "free mW"))
for level in range(max(max(before["levels"]), max(after["levels"])) + 1):
    def values(key, scale=1.0, kind=float):
        result = []
        for report in reports:
            row = report["levels"].get(level)
            result.append(None if row is None or row[key] == "-" else kind(float(row[key]) * scale))
        return result
    say("%5d %s %s %s %s %s %s %s" % (level, pair(values("drivers", kind=int), 5, 0), pair(values("free_cells", kind=int), 5, 0),
                                      pair(values("driven_gates", kind=int), 5, 0), pair(values("driven_flops", kind=int), 5, 0),
                                      pair(values("wire_um", 0.001), 7, 2), pair(values("total_mw"), 6, 3),
                                      pair(values("free_mw"), 6, 3)))
say()

# ============================================================================
# Sink depth
# ============================================================================

say("Sink depth, before and after")
say("%5s %13s %13s %11s" % ("depth", "plain", "gated", "memory"))
for depth in sorted(set(before["depths"]) | set(after["depths"])):
    columns = []
    for key, width in (("plain", 6), ("gated", 6), ("memory", 5)):
        columns.append(pair([int(report["depths"][depth][key]) if depth in report["depths"] else 0 for report in reports], width, 0))
    say("%5d %s" % (depth, " ".join(columns)))
say()

# ============================================================================
# Free-running cells by master
# ============================================================================

say("Free-running cells by master, before and after")
masters = defaultdict(lambda: [[0, 0], [0.0, 0.0]])
for side, report in enumerate(reports):
    for row in report["cells"]:
        if row["gated"]:
            continue
        entry = masters[row["master"]]
        entry[0][side] += 1
        entry[1][side] = None if entry[1][side] is None or row["total"] is None else entry[1][side] + row["total"]
for master in sorted(masters):
    counts, powers = masters[master]
    say("%-16s cells %s   mW %s" % (master, pair(counts, 5, 0), pair(powers, 6, 3)))
say()

# ============================================================================
# Clock gates
# ============================================================================

say("Clock gates of both layouts by the change of their level and of the levels below them")
changes = defaultdict(lambda: [0, 0])
for name, row in before["gates"].items():
    if name not in after["gates"]:
        continue
    key = (int(after["gates"][name]["level"]) - int(row["level"]),
           int(after["gates"][name]["levels_below"]) - int(row["levels_below"]))
    changes[key][0] += 1
    changes[key][1] += int(after["gates"][name]["flops"])
for (level_change, below_change), (count, flops) in sorted(changes.items()):
    say("level %+d, below %+d: %3d gates, %5d flops after" % (level_change, below_change, count, flops))
for label, mine, other in (("before only", before, after), ("after only", after, before)):
    names = sorted(set(mine["gates"]) - set(other["gates"]))
    flops = sum(int(mine["gates"][name]["flops"]) for name in names)
    say("%s: %d gates, %d flops" % (label, len(names), flops))
    for name in names:
        row = mine["gates"][name]
        say("  %-36s level %s, %s below, %s flops" % (name, row["level"], row["levels_below"], row["flops"]))

with open(out_file, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
