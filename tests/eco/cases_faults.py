# ============================================================================
# cases_faults.py                  Bad copies of the patched cases
# ============================================================================

import importlib
import os
import shutil
import sys

model_folder, cases, out = sys.argv[1:4]
sys.path.insert(0, model_folder)
rcu = importlib.import_module("rcu_model")
gen_cases = importlib.import_module("gen_cases")


def edit(name, case, change):
    folder = os.path.join(out, name)
    shutil.copytree(cases, folder)
    path = os.path.join(folder, case + ".expect.hex")
    with open(path) as stream:
        lines = stream.read().split()
    lines = change(lines)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def kind(line):
    return int(line, 16) >> 60


# One CINR record of the workload with its power level one higher
def unrelated(lines):
    line = next(number for number, text in enumerate(lines) if number and kind(text) == 3)
    lines[line] = f"{int(lines[line], 16) + 1:016x}"
    return lines


# Code 77 of the noise opportunity of broken, where M > H, left out with its
# summary count lowered as for M = H
def removed(lines):
    line = next(number for number, text in enumerate(lines)
                if number and kind(text) == 1 and (int(text, 16) >> 48) & 0xFF == 77)
    summary = next(number for number in range(line, len(lines)) if kind(lines[number]) == 2)
    lines[summary] = f"{int(lines[summary], 16) - (1 << 50):016x}"
    del lines[line]
    lines[0] = f"{len(lines) - 1:016x}"
    return lines


# The first ID record of config with revision 0x03
def revision(lines):
    line = next(number for number, text in enumerate(lines)
                if number and kind(text) == 4 and (int(text, 16) >> 48) & 0xFFF == 0)
    lines[line] = f"{(int(lines[line], 16) & ~0xFF00) | 0x0300:016x}"
    return lines


shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)
edit("unrelated", "workload", unrelated)
edit("removed", "broken", removed)
edit("revision", "config", revision)

# Every case under revision 0x01's rule and ID, from the same generator
rcu.ID_VERSION = 0x01
rcu.detected = lambda magnitude, threshold_register, received_energy: \
    magnitude >= rcu.threshold(threshold_register, received_energy)
sys.exit(gen_cases.main(["--out", os.path.join(out, "revision_0x01")]))
