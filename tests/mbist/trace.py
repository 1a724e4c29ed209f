#!/usr/bin/env python3
# ============================================================================
# trace.py                         Step table of a proof's counterexample
# ============================================================================

import argparse
import sys


def read_vcd(path):
    codes = {}
    scope = []
    steps = []
    values = {}
    step = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                # Ten time units a step, with the solver's clock event between
                number = int(words[0][1:]) // 10
                if step is not None and number != step:
                    steps.append(dict(values))
                step = number
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
            elif words[0][0] == "b":
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
    if step is not None:
        steps.append(dict(values))
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("signals", nargs="+", help="LABEL=PATH[:HIGH:LOW]")
    args = parser.parse_args()

    steps = read_vcd(args.vcd)
    if not steps:
        sys.exit(f"trace.py: no steps in {args.vcd}")

    columns = []
    for item in args.signals:
        label, _, path = item.partition("=")
        path, *bits = path.split(":")
        if path not in steps[-1]:
            sys.exit(f"trace.py: {path} is not in the trace")
        columns.append((label, path, [int(bit) for bit in bits]))

    # Fields in hexadecimal, each cut from its vector by bit numbers
    rows = [["step"] + [label for label, _, _ in columns]]
    for number, values in enumerate(steps):
        row = [str(number)]
        for _, path, bits in columns:
            value = values.get(path, "x")
            if "x" in value or "z" in value:
                row.append("x")
                continue
            value = int(value, 2)
            if bits:
                high, low = bits
                value = (value >> low) & ((1 << (high - low + 1)) - 1)
            row.append(f"{value:x}")
        rows.append(row)

    widths = [max(len(row[n]) for row in rows) for n in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))


if __name__ == "__main__":
    main()
