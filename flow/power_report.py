# ============================================================================
# power_report.py                   Workload power by unit, class and group
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

import power_compare

UNITS = ["u_reset", "u_ingress", "u_csr", "u_sample", "u_diff", "u_sign", "u_seq"] \
    + [f"g_lane[{lane}]" for lane in range(6)] \
    + ["u_file", "u_det", "u_cinr", "u_result", "u_egress"] \
    + ["u_mbist", "u_mbist_a", "u_mbist_b", "u_mbist_c", "u_mbist_d"]
CLOCK_LINE = "clock tree"
SPARE_LINE = "spare cells"
LINES = UNITS + [CLOCK_LINE, SPARE_LINE]
CLASSES = ["clock tree", "register clock pins", "register data", "logic", "memories", "leakage"]
PORT_UNITS = [("out_", "u_egress"), ("in_", "u_ingress"), ("rst_n", "u_reset"), ("test_mode", "u_reset"),
              ("mbist_", "u_mbist")]
COMPARE_LIMIT = 2.0


def fail(message):
    print(f"power: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


SUMMARY_KEYS = ["stage", "parasitics", "memory_views", "period_ns", "pins", "annotated", "from_nets", "dropped",
                "clock_rate", "strays"]


def read_summary(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    summary = {}
    for line in open(path):
        key, _, value = line.rstrip("\n").partition("\t")
        summary[key] = value
    missing = [key for key in SUMMARY_KEYS if key not in summary]
    if missing:
        fail(f"{path} gives no {missing[0]}")
    return summary


# Toggles of the clock port in the activity file, and the file's length in
# clock periods
def saif_clock(path, period_ns):
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    duration = scale = None
    inside = False
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = float(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s*(\d+)\s*(\w+)\)", text)
                units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
                if not match or match.group(2) not in units:
                    fail(f"unparsed timescale in {path}: {text}")
                scale = int(match.group(1)) * units[match.group(2)]
            elif text == "(INSTANCE dut":
                inside = True
            elif inside and text.startswith("(clk "):
                match = re.search(r"\(TC (\d+)\)", text)
                if not match or duration is None or scale is None:
                    fail(f"unparsed clock line in {path}: {text}")
                return int(match.group(1)), duration * scale / period_ns
    fail(f"no clock clk in the block's scope of {path}")


def check_clock(path, period_ns):
    toggles, periods = saif_clock(path, period_ns)
    print(f"power: clk toggles {toggles} times in {periods:.0f} periods of the activity file")
    if toggles == 0:
        fail("no activity: the clock clk does not toggle")
    return toggles, periods


def unit_by_name(name):
    head = name.split(".", 1)[0]
    if "." in name and head in UNITS:
        return head
    if name.startswith("spare_g"):
        return SPARE_LINE
    return None


def line_label(line):
    if line.startswith("g_lane["):
        return f"lane {line[7:-1]}"
    return line


# ============================================================================
# Attribution
# ============================================================================

# A cell on the clock network makes the clock tree line and a spare cell the
# spare line. Any other cell whose name begins with a unit's instance belongs
# to that unit. A cell without one takes the unit most common among the cells
# that it drives, an unnamed load counting with the unit that it took in turn
# and a stream output port with the unit that drives it. Where that finds no
# unit, as on the scan outputs, it takes the unit most common among its
# drivers, traced back alike, with the stream inputs in their units and
# rst_n and test_mode in u_reset. Ties go to the earlier line of the
# specification's unit table.
def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return None


def attribute(cells, ports):
    by_name = {cell["instance"]: cell for cell in cells}
    drivers = defaultdict(list)
    for cell in cells:
        for load in cell["loads"]:
            drivers[load].append(cell["instance"])
    for port, loads in ports.items():
        for load in loads:
            drivers[load].append("port:" + port)
    home = {}
    for cell in cells:
        name = cell["instance"]
        unit = unit_by_name(name)
        if cell["kind"] in ("buffer", "gate") and unit != SPARE_LINE:
            home[name] = unit if unit else CLOCK_LINE
            cell["line"] = CLOCK_LINE
        elif unit:
            home[name] = unit
            cell["line"] = unit

    def majority(votes):
        counts = defaultdict(int)
        for vote in votes:
            if vote:
                counts[vote] += 1
        if not counts:
            return None
        return max(counts, key=lambda unit: (counts[unit], -LINES.index(unit)))

    forward = {}
    sys.setrecursionlimit(100000)

    def load_unit(name):
        if name.startswith("port:"):
            return port_unit(name[5:])
        if name in home:
            return home[name]
        if name in forward:
            return forward[name]
        forward[name] = None
        cell = by_name.get(name)
        if cell is not None:
            forward[name] = majority(load_unit(load) for load in cell["loads"])
        return forward[name]

    for cell in cells:
        if "line" not in cell:
            cell["line"] = load_unit(cell["instance"])
    backward = {}

    def driver_unit(name):
        if name.startswith("port:"):
            return port_unit(name[5:])
        if name in home:
            return home[name]
        if forward.get(name):
            return forward[name]
        if name in backward:
            return backward[name]
        backward[name] = None
        backward[name] = majority(driver_unit(driver) for driver in drivers[name])
        return backward[name]

    for cell in cells:
        if cell["line"] is None:
            cell["line"] = driver_unit(cell["instance"])
    return [cell for cell in cells if cell["line"] is None]


def classes_of(cell):
    internal, switching, leakage = cell["internal"], cell["switching"], cell["leakage"]
    parts = dict.fromkeys(CLASSES, 0.0)
    parts["leakage"] = leakage
    if cell["kind"] == "memory":
        parts["memories"] = internal + switching
    elif cell["kind"] == "register":
        parts["register clock pins"] = cell["clock_pin"]
        parts["register data"] = internal - cell["clock_pin"] + switching
    elif cell["kind"] in ("buffer", "gate"):
        parts["clock tree"] = internal + switching
    else:
        parts["logic"] = internal + switching
    return parts


def register_group(name):
    if name.startswith("spare_g"):
        return "spare flops and gate holds"
    return re.sub(r"\[\d+\]", "[*]", name.split("$", 1)[0])


# ============================================================================
# Tables
# ============================================================================

def table(columns, rows):
    widths = [max(len(str(column)), *(len(str(row[i])) for row in rows)) for i, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    def number(value):
        return re.fullmatch(r"[-+]?[\d,.]+%?", str(value)) is not None

    def text(row):
        return "  ".join(str(value).rjust(width) if i > 0 and number(value) else str(value).ljust(width)
                         for i, (value, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, text(columns), rule] + [text(row) for row in rows] + [rule])


def mw(watts):
    return f"{watts * 1e3:.3f}"


# ============================================================================
# Comparison with the sign-off
# ============================================================================

def compare(total, power_dir, report_path, def_path):
    if not os.path.isfile(report_path):
        fail(f"no sign-off report {report_path}")
    report = json.load(open(report_path))
    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest() if os.path.isfile(def_path) else ""
    if not digest or digest not in report.get("inputs", {}).values():
        fail(f"{report_path} is not a sign-off run of {def_path}")
    signoff = report.get("figures", {}).get("power_mw")
    if not isinstance(signoff, (int, float)) or signoff <= 0:
        fail(f"{report_path} has no power_mw")

    # The sign-off's own instance table lies beside its report.
    instances = os.path.join(os.path.dirname(report_path), "power", "instances.tsv")
    if os.path.isfile(instances):
        power_compare.compare(power_compare.read_report(power_dir), power_compare.read_signoff(instances))
    else:
        print(f"power: no instance table {instances}, totals compared alone")

    ours = total * 1e3
    difference = 100.0 * (ours - signoff) / signoff
    print(f"power: total {ours:.4f} mW, sign-off {signoff:.4f} mW ({report.get('name', '?')}), "
          f"{ours - signoff:+.4f} mW, {difference:+.3f} %")
    if abs(difference) > COMPARE_LIMIT:
        fail(f"{difference:+.3f} % from the sign-off's power, more than {COMPARE_LIMIT} %")
    print(f"power: within {COMPARE_LIMIT} % of the sign-off")


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--signoff-report", default="")
    parser.add_argument("--def", dest="def_path", default="")
    parser.add_argument("--groups", type=int, default=12)
    parser.add_argument("--min-annotated", type=float, default=99.0)
    parser.add_argument("--absent", default="",
                        help="units that the layout's own commit does not have, comma-separated")
    args = parser.parse_args()

    summary = read_summary(os.path.join(args.power_dir, "summary.tsv"))
    cells = []
    for row in read_table(os.path.join(args.power_dir, "instances.tsv")):
        if row["kind"] == "none":
            continue
        try:
            cells.append({"instance": row["instance"], "cell": row["cell"], "kind": row["kind"], "gate": row["gate"],
                          "internal": float(row["internal_w"]), "switching": float(row["switching_w"]),
                          "leakage": float(row["leakage_w"]), "clock_pin": float(row["clock_pin_w"]),
                          "loads": row["loads"].split()})
        except (TypeError, ValueError):
            fail(f"unparsed line for {row.get('instance')} in instances.tsv")

    # Activity
    pins, annotated = int(summary["pins"]), int(summary["annotated"])
    clock_rate = float(summary["clock_rate"])
    share = 100.0 * annotated / pins if pins else 0.0
    print(f"power: {summary['stage']}, {summary['parasitics']} parasitics, typical corner, period {summary['period_ns']} ns, "
          f"memories with {summary['memory_views']}")
    print(f"power: {annotated} of {pins} pins annotated ({share:.2f} %), {summary['from_nets']} of them from their nets")
    if annotated == 0 or share < args.min_annotated:
        fail(f"no activity: {annotated} of {pins} pins annotated, under {args.min_annotated} %")
    dropped = int(summary["dropped"])
    if dropped:
        first = open(os.path.join(args.power_dir, "dropped.txt")).readline().split("\t")[0]
        fail(f"the power engine took another activity than the file's on {dropped} annotated pins, such as {first}")
    check_clock(args.saif, float(summary["period_ns"]))
    registers = [cell for cell in cells if cell["kind"] == "register"]
    if not any(cell["internal"] + cell["switching"] > 0 for cell in registers):
        fail("no activity: no register draws dynamic power")

    ports = {row["port"]: row["loads"].split() for row in read_table(os.path.join(args.power_dir, "ports.tsv"))}
    unassigned = attribute(cells, ports)
    if unassigned:
        fail(f"{len(unassigned)} cells belong to no unit, such as {unassigned[0]['instance']}")

    # Units
    by_line = {line: dict.fromkeys(CLASSES, 0.0) for line in LINES}
    counts = defaultdict(lambda: [0, 0])
    for cell in cells:
        parts = classes_of(cell)
        cell["parts"] = parts
        for name, value in parts.items():
            by_line[cell["line"]][name] += value
        counts[cell["line"]][0] += 1
        if cell["kind"] == "register":
            counts[cell["line"]][1] += 1
    absent = [unit for unit in args.absent.split(",") if unit]
    for unit in absent:
        if unit not in UNITS:
            fail(f"no unit {unit} to leave out")
        if counts[unit][0]:
            fail(f"unit {unit} is given as absent but holds {counts[unit][0]} cells")
    empty = [line_label(line) for line in LINES if counts[line][0] == 0 and line not in absent]
    if empty:
        fail(f"units without cells: {', '.join(empty)}")
    total = sum(sum(parts.values()) for parts in by_line.values())

    rows = []
    for line in LINES:
        parts = by_line[line]
        line_total = sum(parts.values())
        rows.append([line_label(line), counts[line][0], counts[line][1]] + [mw(parts[name]) for name in CLASSES]
                    + [mw(line_total), f"{100.0 * line_total / total:.1f}"])
    rows.append(["total", len(cells), len(registers)]
                + [mw(sum(by_line[line][name] for line in LINES)) for name in CLASSES] + [mw(total), "100.0"])
    print("\nPower by unit (mW)\n")
    print(table(["Unit", "Cells", "Flops", "Clock", "Clock pins", "Data", "Logic", "Memories", "Leakage",
                 "Total", "%"], rows))

    # Classes
    class_totals = {name: sum(by_line[line][name] for line in LINES) for name in CLASSES}
    buffers = sum(cell["parts"]["clock tree"] for cell in cells if cell["kind"] == "buffer")
    gates = sum(cell["parts"]["clock tree"] for cell in cells if cell["kind"] == "gate")
    rows = [[name, mw(value), f"{100.0 * value / total:.1f}"] for name, value in class_totals.items()]
    rows.append(["total", mw(total), "100.0"])
    print("\nPower by class (mW)\n")
    print(table(["Class", "Power", "%"], rows))
    print(f"\npower: clock tree {mw(buffers)} mW in {sum(1 for c in cells if c['kind'] == 'buffer')} buffers and "
          f"{mw(gates)} mW in {sum(1 for c in cells if c['kind'] == 'gate')} clock gates, with the nets they drive")

    # Register groups
    groups = defaultdict(lambda: {"flops": 0, "gated": 0, "clock": 0.0, "data": 0.0, "leakage": 0.0})
    for cell in registers:
        group = groups[register_group(cell["instance"])]
        group["flops"] += 1
        group["gated"] += cell["gate"] not in ("-", "?")
        group["clock"] += cell["parts"]["register clock pins"]
        group["data"] += cell["parts"]["register data"]
        group["leakage"] += cell["parts"]["leakage"]
    ranked = sorted(groups.items(), key=lambda item: -(item[1]["clock"] + item[1]["data"] + item[1]["leakage"]))
    rows = []
    for name, group in ranked[:args.groups]:
        group_total = group["clock"] + group["data"] + group["leakage"]
        clocking = "gated" if group["gated"] == group["flops"] else "free" if group["gated"] == 0 else "mixed"
        rows.append([name, group["flops"], clocking, mw(group["clock"]), mw(group["data"]), mw(group_total),
                     f"{100.0 * group_total / total:.1f}"])
    print(f"\nRegister groups, the {len(rows)} highest of {len(groups)} (mW)\n")
    print(table(["Group", "Flops", "Clock", "Clock pins", "Data", "Total", "%"], rows))
    print()

    print(f"power: total {mw(total)} mW on the workload")
    if args.signoff_report:
        compare(total, args.power_dir, args.signoff_report, args.def_path)


if __name__ == "__main__":
    main()
