# ============================================================================
# power_origin.py                   Workload power by cell class and stage
# ============================================================================
# Usage: power_origin.py INSTANCES.tsv STAGES_DIR
#
# INSTANCES.tsv is a table of each instance's power on the workload (the
# sign-off's, or make power-report's), with columns instance, cell and
# total_w. STAGES_DIR holds one instance list for each saved stage, named
# after the stage (3_1_global.tsv and so on), as flow/list_instances.tcl
# writes them. Each instance is given the first stage whose list holds it,
# and a class by its master and name. Prints power by class, and the power
# and count of the buffers and inverters off the clock by stage of origin
# and by master.

import collections
import os
import re
import sys

CLASSES = ["clock tree", "flops", "buffers and inverters", "logic", "others"]


def cell_class(name, cell):
    if cell.startswith("RM_IHPSG13") or "lgcp" in cell or "dlygate" in cell:
        return "others"
    if re.match(r"sg13g2_s?df", cell):
        return "flops"
    if re.match(r"sg13g2_(buf|inv)_", cell):
        if re.match(r"(clkbuf|clkinv|clkload|memory_clock|cts_)", name):
            return "clock tree"
        return "buffers and inverters"
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell):
        return "others"
    return "logic"


def read_power(path):
    table = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        try:
            name_column, cell_column, total_column = (header.index(key) for key in ("instance", "cell", "total_w"))
        except ValueError:
            sys.exit("power_origin: %s lacks the columns instance, cell and total_w" % path)
        for line in file:
            fields = line.rstrip("\n").split("\t")
            table[fields[name_column].replace("\\", "")] = (fields[cell_column], float(fields[total_column]))
    if not table:
        sys.exit("power_origin: %s holds no instance" % path)
    return table


def read_stages(folder):
    stages = []
    for file_name in sorted(os.listdir(folder)):
        if not file_name.endswith(".tsv"):
            continue
        with open(os.path.join(folder, file_name)) as file:
            names = {}
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 2:
                    names[fields[0].replace("\\", "")] = fields[1]
        stages.append((file_name[:-4], names))
    if not stages:
        sys.exit("power_origin: no stage lists in %s" % folder)
    return stages


power = read_power(sys.argv[1])
stages = read_stages(sys.argv[2])
total = sum(watts for _, watts in power.values())
by_class = collections.Counter()
by_stage = collections.defaultdict(lambda: [0, 0.0])
by_master = collections.defaultdict(lambda: [0, 0.0])
by_resize = collections.defaultdict(lambda: [0, 0.0])
unplaced = 0
for name, (cell, watts) in power.items():
    kind = cell_class(name, cell)
    by_class[kind] += watts
    if kind != "buffers and inverters":
        continue
    origin = next((stage for stage, names in stages if name in names), None)
    sizes = [names[name] for stage, names in stages if name in names]
    last_size = next((stage for stage, names in reversed(stages) if name in names and names[name] != sizes[0]), None)
    if last_size is not None:
        first_after = [stage for stage, names in stages if name in names and names[name] == cell]
        sized_at = first_after[0] if first_after else last_size
        by_resize[(origin, sized_at)][0] += 1
        by_resize[(origin, sized_at)][1] += watts
    if origin is None:
        unplaced += 1
        origin = "not in any stage list"
    by_stage[origin][0] += 1
    by_stage[origin][1] += watts
    by_master[(origin, cell)][0] += 1
    by_master[(origin, cell)][1] += watts

print("power_origin: %s, %d instances, %.3f mW" % (sys.argv[1], len(power), 1e3 * total))
print("%-24s %10s" % ("class", "mW"))
for kind in CLASSES:
    print("%-24s %10.3f" % (kind, 1e3 * by_class[kind]))
print()
print("buffers and inverters off the clock by stage of origin")
print("%-24s %8s %10s" % ("stage", "cells", "mW"))
for stage, _ in stages + [("not in any stage list", None)]:
    if stage in by_stage:
        count, watts = by_stage[stage]
        print("%-24s %8d %10.3f" % (stage, count, 1e3 * watts))
print()
print("by stage and master, largest first")
for (stage, cell), (count, watts) in sorted(by_master.items(), key=lambda item: -item[1][1])[:25]:
    print("%-24s %-18s %6d %10.3f" % (stage, cell, count, 1e3 * watts))
print()
print("of these, resized after their stage of origin, by the stage that gave the final size")
for (stage, sized_at), (count, watts) in sorted(by_resize.items(), key=lambda item: -item[1][1])[:15]:
    print("%-24s %-24s %6d %10.3f" % (stage, sized_at, count, 1e3 * watts))
if unplaced:
    print("power_origin: FAIL, %d buffers or inverters are in no stage list" % unplaced)
    sys.exit(1)
