# ============================================================================
# density_gds.py                    Layer densities of the filled GDS
# ============================================================================
# Usage: density_gds.py GDS TABLE
# Run with a Python that has the klayout module, with PDK_ROOT set and
# THREADS for the merges (default 4).

import json
import math
import os
import sys
import time

import klayout.db as db

gds_file, table = sys.argv[1:3]


def fail(message):
    sys.exit("density_gds: FAIL, %s" % message)


# ============================================================================
# Rules of the kit's density deck
# ============================================================================

# The deck takes its values from the kit's default rule file, overridden by
# the technology's own, and so does this script.
kit_klayout = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
rule_files = [os.path.join(kit_klayout, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
              os.path.join(kit_klayout, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]
values = {}
for path in rule_files:
    try:
        values.update(json.load(open(path))["drc_rules"])
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read the density rules of %s (%s)" % (path, error))


def value(key):
    if key not in values:
        fail("no value for rule %s in the kit's rule files" % key.replace("_", "."))
    return float(values[key])


# Each layer is drawn shapes and fill less slits, as the deck joins them.
# Its rules are given as (name, key) pairs: global minimum and maximum, and
# window minimum and maximum, with None where the kit has no such rule.
LAYERS = [
    ("Activ",     [(1, 0), (1, 20), (1, 22)], [],
     ("AFil.g", "AFil_g"), ("AFil.g1", "AFil_g1"), ("AFil.g2", "AFil_g2"), ("AFil.g3", "AFil_g3")),
    ("GatPoly",   [(5, 0), (5, 22)], [],
     ("GFil.g", "GFil_g"), None, None, None),
    ("Metal1",    [(8, 0), (8, 22)], [(8, 24)],
     ("M1.j", "M1_j"), ("M1.k", "M1_k"), ("M1Fil.h", "MFil_h"), ("M1Fil.k", "MFil_k")),
    ("Metal2",    [(10, 0), (10, 22)], [(10, 24)],
     ("M2.j", "Mn_j"), ("M2.k", "Mn_k"), ("M2Fil.h", "MFil_h"), ("M2Fil.k", "MFil_k")),
    ("Metal3",    [(30, 0), (30, 22)], [(30, 24)],
     ("M3.j", "Mn_j"), ("M3.k", "Mn_k"), ("M3Fil.h", "MFil_h"), ("M3Fil.k", "MFil_k")),
    ("Metal4",    [(50, 0), (50, 22)], [(50, 24)],
     ("M4.j", "Mn_j"), ("M4.k", "Mn_k"), ("M4Fil.h", "MFil_h"), ("M4Fil.k", "MFil_k")),
    ("Metal5",    [(67, 0), (67, 22)], [(67, 24)],
     ("M5.j", "Mn_j"), ("M5.k", "Mn_k"), ("M5Fil.h", "MFil_h"), ("M5Fil.k", "MFil_k")),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)],
     ("TM1.c", "TM1_c"), ("TM1.d", "TM1_d"), None, None),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)],
     ("TM2.c", "TM2_c"), ("TM2.d", "TM2_d"), None, None),
]

# TopMetal2 carries the chip's grid and fill, so the block must leave it
# empty, and its rules are the chip's to meet.
CHIP_LAYERS = {"TopMetal2"}

# Windows of the deck's local rules: the same size for Activ and the metals,
# stepped by half their width
window_um = value("AFil_g_w")
if value("MFil_h_w") != window_um:
    fail("the Activ and metal windows differ (%g and %g um)" % (window_um, value("MFil_h_w")))
step_um = window_um / 2

# ============================================================================
# Block and windows
# ============================================================================

start = time.time()
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu

# The deck measures over the prBoundary where there is one, else over the
# layout's extent, which for the block is its die.
boundary = layout.find_layer(189, 0)
if boundary is not None and not top.bbox(boundary).empty():
    die = top.bbox(boundary)
    outline = "prBoundary"
else:
    die = top.bbox()
    outline = "extent"
die_area = die.width() * die.height()


# Window origins along one side: from the low edge by the step, and one
# more that ends on the high edge where the steps fall short of it. Every
# window lies inside the block, and every point of the block lies in one.
def origins(low, length, window, step):
    if length <= window:
        return [low]
    count = 1 + math.floor((length - window) / step)
    found = [low + index * step for index in range(count)]
    if found[-1] + window < low + length:
        found.append(low + length - window)
    return found


window = round(window_um / dbu)
step = round(step_um / dbu)
windows = [db.Box(x, y, min(x + window, die.right), min(y + window, die.top))
           for x in origins(die.left, die.width(), window, step)
           for y in origins(die.bottom, die.height(), window, step)]

# ============================================================================
# Densities
# ============================================================================


# The layers are merged in the layout's hierarchy, which took half the
# time of a flat merge and gave the same areas.
store = db.DeepShapeStore()
store.threads = int(os.environ.get("THREADS", "4"))


def region(pairs):
    found = db.Region()
    for number, purpose in pairs:
        index = layout.find_layer(number, purpose)
        if index is not None:
            found += db.Region(top.begin_shapes_rec(index), store)
    return found


def percent(ratio):
    return "%.2f" % (100 * ratio)


rows = []
details = []
misses = []
for name, drawn, slits, global_min, global_max, window_min, window_max in LAYERS:
    shapes = region(drawn) - region(slits)
    shapes.merge()
    if shapes.is_empty():
        if name in CHIP_LAYERS:
            rows.append((name, "0.00", "0.00", "0.00", "the chip's", "empty, the chip's"))
            print("density_gds: %-9s no shapes, the chip's layer" % name)
            continue
        misses.append("%s has no shapes in %s" % (name, gds_file))
        rows.append((name, "", "", "", "", "missing"))
        continue
    if name in CHIP_LAYERS:
        misses.append("%s holds shapes, and the layer is the chip's" % name)

    overall = shapes.area(die) / die_area
    local = []
    for box in windows:
        ratio = shapes.area(box) / (box.width() * box.height())
        local.append(ratio)
        details.append((name, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu, ratio))

    limits = []
    verdict = []
    for rule, measured, low in ((global_min, [overall], True), (global_max, [overall], False),
                                (window_min, local, True), (window_max, local, False)):
        if rule is None:
            continue
        label, key = rule
        limit = value(key)
        worst = min(measured) if low else max(measured)
        kind = "global" if len(measured) == 1 else "window"
        limits.append("%s %s %s" % (label, ">=" if low else "<=", percent(limit)))
        if (worst < limit) if low else (worst > limit):
            verdict.append(label)
            misses.append("%s %s density %s%%, rule %s %s %s%%"
                          % (name, kind, percent(worst), label, "at least" if low else "at most", percent(limit)))
    result = "chip's layer" if name in CHIP_LAYERS else ("fails " + ", ".join(verdict) if verdict else "pass")
    rows.append((name, percent(min(local)), percent(max(local)), percent(overall), ", ".join(limits), result))
    print("density_gds: %-9s global %6s %%, windows %6s to %6s %%, %s"
          % (name, percent(overall), percent(min(local)), percent(max(local)), result))

# ============================================================================
# Table
# ============================================================================

with open(table.rsplit(".", 1)[0] + ".tsv", "w") as channel:
    channel.write("layer\tx_low_um\ty_low_um\tx_high_um\ty_high_um\tdensity_pct\n")
    for name, x_low, y_low, x_high, y_high, ratio in details:
        channel.write("%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\n" % (name, x_low, y_low, x_high, y_high, 100 * ratio))

header = ("Layer", "Window min (%)", "Window max (%)", "Global (%)", "Limits (%)", "Result")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
with open(table, "w") as channel:
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    channel.write("\n".join(lines + [rule]) + "\n")

print("density_gds: %s over the %s, %.2f x %.2f um, %d windows of %g um stepped by %g um, %.0f s"
      % (top.name, outline, die.width() * dbu, die.height() * dbu, len(windows), window_um, step_um,
         time.time() - start))
for miss in misses:
    print("density_gds: miss: %s" % miss)
if misses:
    fail("%d density misses in %s" % (len(misses), gds_file))
print("density_gds: PASS, every layer of the block within the kit's density rules, table %s" % table)
