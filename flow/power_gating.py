# ============================================================================
# power_gating.py                   Registers by clock gate, gate enable shares
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

from power_report import LINES, SPARE_LINE, check_clock, fail, line_label, read_summary, read_table, register_group, table, \
    unit_by_name


def read_reasons(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != ["pattern", "flops", "reason"]:
        fail(f"{path} does not start with the columns pattern, flops and reason")
    reasons = []
    for row in rows[1:]:
        if len(row) != 3 or not row[1].isdigit() or not row[2].strip():
            fail(f"unparsed line in {path}: {' '.join(row)}")
        expression = re.compile("".join(".*" if char == "*" else re.escape(char) for char in row[0]) + "$")
        reasons.append((row[0], expression, int(row[1]), row[2]))
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir")
    parser.add_argument("reasons")
    parser.add_argument("--saif", required=True)
    args = parser.parse_args()

    summary = read_summary(os.path.join(args.power_dir, "summary.tsv"))
    cells = read_table(os.path.join(args.power_dir, "instances.tsv"))
    registers = [cell for cell in cells if cell["kind"] == "register"]
    gates = {row["gate"]: row for row in read_table(os.path.join(args.power_dir, "gates.tsv"))}
    reasons = read_reasons(args.reasons)
    print(f"gating: {summary['stage']}, {len(registers)} registers, {len(gates)} clock gates")

    if int(summary.get("strays", "0")) > 0:
        fail(f"the clock reaches {summary['strays']} pins that are neither buffers, gates nor registers (power.log)")
    unclocked = [cell["instance"] for cell in registers if cell["gate"] == "?"]
    if unclocked:
        fail(f"{len(unclocked)} registers are not reached from clk, such as {unclocked[0]}")
    check_clock(args.saif, float(summary["period_ns"]))
    clock_rate = float(summary["clock_rate"])

    # Registers by unit
    counts = defaultdict(lambda: [0, 0])
    free_groups = defaultdict(list)
    for cell in registers:
        name = cell["instance"]
        unit = unit_by_name(name) or "none"
        if cell["gate"] == "-":
            counts[unit][1] += 1
            free_groups[register_group(name)].append(cell)
        else:
            counts[unit][0] += 1
    rows = [[line_label(line), counts[line][0], counts[line][1]] for line in LINES if line in counts]
    rows += [[unit, values[0], values[1]] for unit, values in counts.items() if unit not in LINES]
    rows.append(["total", sum(v[0] for v in counts.values()), sum(v[1] for v in counts.values())])
    print("\nRegisters by unit\n")
    print(table(["Unit", "Behind a gate", "Free-running"], rows))

    # Free-running groups and their reasons
    rows = []
    unmatched = []
    for group, members in sorted(free_groups.items(), key=lambda item: -len(item[1])):
        match = next((reason for reason in reasons if reason[1].match(group)), None)
        if match is None or len(members) > match[2]:
            unmatched.append(f"{group} ({len(members)} flops)")
            continue
        clock_power = sum(float(cell["clock_pin_w"]) for cell in members)
        rows.append([group, len(members), f"{clock_power * 1e3:.3f}", match[3]])
    print("\nFree-running register groups\n")
    print(table(["Group", "Flops", "Clock pins (mW)", "Reason"], rows))
    unused = [reason[0] for reason in reasons if not any(reason[1].match(group) for group in free_groups)]
    for pattern in unused:
        print(f"gating: pattern {pattern} matches no free-running group")

    # Gates and their enable share
    members = defaultdict(int)
    for cell in registers:
        members[cell["gate"]] += 1
    rows = []
    for name, gate in sorted(gates.items(), key=lambda item: (unit_by_name(item[0]) == SPARE_LINE, item[0])):
        share = 100.0 * float(gate["gated_rate"]) / clock_rate
        kind = "spare" if unit_by_name(name) == SPARE_LINE else "functional"
        rows.append([name, kind, members[name], f"{share:.2f}"])
    print("\nClock gates, enabled share of the workload's cycles\n")
    print(table(["Gate", "Kind", "Registers", "Enabled (%)"], rows))
    print()

    functional = [row for row in rows if row[1] == "functional"]
    spare = [row for row in rows if row[1] == "spare"]
    print(f"gating: {len(functional)} functional gates, {len(spare)} spare gates, "
          f"{sum(v[0] for v in counts.values())} registers behind a gate and "
          f"{sum(v[1] for v in counts.values())} free-running")
    if unmatched:
        fail(f"free-running register groups without a reason in {args.reasons}: {', '.join(unmatched)}")
    if unused:
        fail(f"patterns in {args.reasons} that match no free-running group: {', '.join(unused)}")


if __name__ == "__main__":
    main()
