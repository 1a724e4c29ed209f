# ============================================================================
# power_compare.py                  Instance power against the sign-off's table
# ============================================================================

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

CLASS_OF_KIND = {"buffer": "clock tree", "gate": "clock tree", "register": "registers", "logic": "logic",
                 "memory": "memories", "none": "other"}
CLASS_ORDER = ["clock tree", "registers", "logic", "memories", "leakage", "other"]
PARTS = ["internal", "switching", "leakage"]


def fail(message):
    print(f"power: FAIL, {message}")
    sys.exit(1)


def read_rows(path, columns):
    if not os.path.isfile(path):
        fail(f"no {path}")
    rows = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {missing[0]}")
        for number, row in enumerate(reader, 2):
            try:
                rows[row["instance"]] = {"cell": row["cell"], "kind": row.get("kind", ""),
                                         **{part: float(row[f"{part}_w"]) for part in PARTS}}
            except (TypeError, ValueError):
                fail(f"unparsed line {number} of {path}")
    return rows


def read_signoff(path):
    return read_rows(path, ["instance", "cell"] + [f"{part}_w" for part in PARTS])


def read_report(power_dir):
    return read_rows(os.path.join(power_dir, "instances.tsv"), ["instance", "cell", "kind"] +
                     [f"{part}_w" for part in PARTS])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(columns, rows):
    widths = [max(len(str(column)), *(len(str(row[i])) for row in rows)) for i, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def number(value):
        return re.fullmatch(r"[-+]?[\d,.]+%?", str(value)) is not None

    def text(row):
        return "  ".join(str(value).rjust(width) if i > 0 and number(value) else str(value).ljust(width)
                         for i, (value, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, text(columns), rule] + [text(row) for row in rows] + [rule])


# Sign-off less this report, by class, by cell and by instance, on the
# instances that both tables hold
def compare(ours, theirs, count=8):
    here = [name for name in ours if name not in theirs]
    there = [name for name in theirs if name not in ours]
    print(f"power: {len(ours)} instances here, {len(theirs)} in the sign-off's table, "
          f"{len(here)} here alone ({mw(sum(sum(ours[n][p] for p in PARTS) for n in here))} mW), "
          f"{len(there)} there alone ({mw(sum(sum(theirs[n][p] for p in PARTS) for n in there))} mW)")

    by_class = defaultdict(lambda: [0.0, 0.0])
    by_cell = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_instance = []
    for name, cell in ours.items():
        if name not in theirs:
            continue
        other = theirs[name]
        kind_class = CLASS_OF_KIND.get(cell["kind"], "other")
        for part in ("internal", "switching"):
            by_class[kind_class][0] += cell[part]
            by_class[kind_class][1] += other[part]
        by_class["leakage"][0] += cell["leakage"]
        by_class["leakage"][1] += other["leakage"]
        entry = by_cell[cell["cell"]]
        entry[0] += 1
        for i, part in enumerate(PARTS):
            entry[i + 1] += other[part] - cell[part]
        by_instance.append((sum(other[p] - cell[p] for p in PARTS), name, cell))

    rows = [[name, mw(by_class[name][0]), mw(by_class[name][1]), mw(by_class[name][1] - by_class[name][0])]
            for name in CLASS_ORDER if name in by_class]
    ours_total = sum(value[0] for value in by_class.values())
    theirs_total = sum(value[1] for value in by_class.values())
    rows.append(["total", mw(ours_total), mw(theirs_total), mw(theirs_total - ours_total)])
    print("\nPower by class against the sign-off (mW)\n")
    print(table(["Class", "This report", "Sign-off", "Sign-off less this"], rows))

    ranked = sorted(by_cell.items(), key=lambda item: -abs(sum(item[1][1:])))[:count]
    print(f"\nCells of the {len(ranked)} largest differences, sign-off less this (mW)\n")
    print(table(["Cell", "Count", "Internal", "Switching", "Leakage", "Total"],
                [[name, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(sum(entry[1:]))]
                 for name, entry in ranked]))

    by_instance.sort(key=lambda item: -abs(item[0]))
    print(f"\nInstances of the {min(count, len(by_instance))} largest differences, sign-off less this (uW)\n")
    print(table(["Instance", "Cell", "Kind", "This report", "Sign-off less this"],
                [[name, cell["cell"], cell["kind"], f"{sum(cell[p] for p in PARTS) * 1e6:.3f}",
                  f"{difference * 1e6:.3f}"] for difference, name, cell in by_instance[:count]]))
    print()
    return ours_total, theirs_total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir")
    parser.add_argument("signoff_instances")
    parser.add_argument("--count", type=int, default=8)
    args = parser.parse_args()
    compare(read_report(args.power_dir), read_signoff(args.signoff_instances), args.count)


if __name__ == "__main__":
    main()
