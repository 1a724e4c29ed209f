#!/usr/bin/env python3
# ============================================================================
# slack_classes.py                  Setup endpoints by class below a bound
# ============================================================================
"""Usage: slack_classes.py STA_TSV PERIOD_NS [BOUND_NS] [--at PERIOD_NS]

Reads the sign-off's per-endpoint slack table of one mode and corner and
groups the setup ends whose slack, moved to the period given by --at, lies
below the bound (default 0.2 ns). A class is the start and end register
names with bit and instance indices replaced by '*'."""

import re
import signal
import sys
from collections import defaultdict

INDEX = re.compile(r"\[\d+\]")


def register(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return INDEX.sub("[*]", name)


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    args = sys.argv[1:]
    at = None
    if "--at" in args:
        where = args.index("--at")
        at = float(args[where + 1])
        del args[where:where + 2]
    if len(args) not in (2, 3):
        sys.exit(__doc__)
    table, period = args[0], float(args[1])
    bound = float(args[2]) if len(args) == 3 else 0.2
    shift = (at - period) if at is not None else 0.0

    classes = defaultdict(list)
    setup_rows = 0
    with open(table) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if fields[2] not in ("setup", "output setup"):
                continue
            if len(fields) < 7:
                sys.exit(f"slack_classes: unparsed line: {line.strip()}")
            setup_rows += 1
            try:
                slack = float(fields[4]) + shift
            except ValueError:
                sys.exit(f"slack_classes: unparsed slack: {line.strip()}")
            if slack < bound:
                key = (register(fields[6]), register(fields[5]))
                classes[key].append(slack)
    if setup_rows == 0:
        sys.exit(f"slack_classes: no setup slack in {table}")

    total = sum(len(slacks) for slacks in classes.values())
    print(f"slack classes: {setup_rows} setup ends read, {total} below {bound:+.3f} ns"
          + (f" at {at} ns" if at is not None else ""))
    rows = sorted(classes.items(), key=lambda item: min(item[1]))
    for (start, end), slacks in rows:
        failing = sum(1 for slack in slacks if slack < 0)
        print(f"class\t{min(slacks):+.3f}\t{len(slacks)}\t{failing}\t{start}\t{end}")


if __name__ == "__main__":
    main()
