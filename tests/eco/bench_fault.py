# ============================================================================
# bench_fault.py                   Failures of the patched bench on release 1.3
# ============================================================================

import glob
import json
import os
import re
import sys

folder, design_path = sys.argv[1:3]
with open(design_path) as stream:
    runs = [re.search(r"\+test=(\S+)", plusargs).group(1) for plusargs in json.load(stream)["bench"]["plusargs"]]

# The new checks, and the record compares that fail with them
ID_TEXT      = "ID register reads revision 01 in bits 15:8, not 02"
ZERO_TEXT    = "of an all-zero opportunity"
EQUAL        = re.compile(r"at M = H = (\d+) ")
ID_COMPARE   = re.compile(r"readback record \d+ of the readback stream .*expected ([0-9a-f]{16}), got ([0-9a-f]{16})$")
COUNT        = re.compile(r"summary record .*detected codes expected (\d+) got (\d+);")
REQUIRED     = {"extremes": {"all-zero opportunity", "M = H = 0"}, "table_midway": {"M = H > 0", "M = H = 0"}}


def reason(text):
    if ID_TEXT in text:
        return "ID revision"
    if ZERO_TEXT in text:
        return "all-zero opportunity"
    match = EQUAL.search(text)
    if match:
        return "M = H > 0" if int(match.group(1)) else "M = H = 0"
    match = ID_COMPARE.search(text)
    if match:
        want, got = (int(value, 16) for value in match.groups())
        if (want >> 48) == (got >> 48) == 0x4000 and (want >> 16) == (got >> 16) \
                and (want >> 8) & 0xFF == 0x02 and (got >> 8) & 0xFF == 0x01:
            return "ID record"
    match = COUNT.search(text)
    if match and int(match.group(2), 16) > int(match.group(1), 16):
        return "summary count"
    return None


problems = []
for run in runs:
    logs = glob.glob(os.path.join(folder, "bench", f"run.test={run},*.log")) + \
        glob.glob(os.path.join(folder, "bench", f"run.test={run}.log"))
    if len(logs) != 1:
        problems.append(f"test={run}: {len(logs)} logs found")
        continue
    with open(logs[0]) as stream:
        lines = stream.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    counts = {}
    others = []
    for line in lines:
        if "%Error" not in line:
            continue
        text = line.split("rcu_tb.bench.fail: ", 1)[-1]
        found = reason(text)
        if found is None:
            others.append(text)
        else:
            counts[found] = counts.get(found, 0) + 1
    summary = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
    print(f"test={run}: {verdicts[-1] if verdicts else 'no verdict'}: {summary}")
    for text in others:
        print(f"    other failure: {text[:300]}")
    if not verdicts or not verdicts[-1].startswith("BENCH FAIL"):
        problems.append(f"test={run}: the run does not fail on release 1.3's RTL")
    if others:
        problems.append(f"test={run}: {len(others)} failures outside the new checks")
    if "ID revision" not in counts:
        problems.append(f"test={run}: no failure of the ID check")
    for name in sorted(REQUIRED.get(run, set()) - set(counts)):
        problems.append(f"test={run}: no failure for {name}")

for text in problems:
    print("MISSED " + text)
print(f"BENCH FAULT {'FAIL' if problems else 'PASS'}: {len(runs)} runs on release 1.3's RTL, "
      f"{len(problems)} misses")
sys.exit(1 if problems else 0)
