# ============================================================================
# formulas_before.py                Scale tests on the RTL before revision 0x03
# ============================================================================
# Builds the testbench on two RTL trees as the testbench log comparison
# does, and runs test=ranging_steps and test=cinr_snr on each. On the
# revised tree both runs must pass. On the tree before the mend, whose ID
# already reads revision 0x03, both must fail, and every error must follow
# from revision 0x02's formulas: the adjustment falls twice as far as the
# received power rises, and cinr measures 1 + C / N. An error of any other
# kind, a missing verdict or a run that passes fails the check.

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "release"))
import compare_bench_logs as bench  # noqa: E402

RUNS = {
    "ranging_steps": "+test=ranging_steps +verilator+error+limit+100",
    "cinr_snr": "+test=cinr_snr +verilator+error+limit+100",
}
ERROR = re.compile(r"%Error: .*Assertion failed in [^:]*: (.*)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(?: \((\d+) errors\))?")
FALL = re.compile(r"^ranging steps: the power adjustment of code \d+ fell by (-?\d+) from opportunity 0 to (\d), "
                  r"where the received power rose (-?[0-9.]+) units")
ADJUSTMENT_RECORD = re.compile(r"^ranging record \d+ of the ranging and summary stream \(bench reference\): "
                               r"power adjustment expected [0-9a-f]+ got [0-9a-f]+; expected")
CINR = re.compile(r"^cinr snr: user (\d+) reports cinr (-?\d+), where 40 log10\(C / N\) of the pairs sent is (-?[0-9.]+)")
CINR_RECORD = re.compile(r"^CINR record \d+ of the CINR stream \(bench reference\): "
                         r"(adjustment expected [0-9a-f]+ got [0-9a-f]+; )?cinr expected [0-9a-f]+ got [0-9a-f]+; expected")


def log(text):
    print(f"formulas_before: {text}", flush=True)


# ============================================================================
# Build and runs
# ============================================================================

def build(design, tree, out, threads):
    defines = (design.get("defines") or []) + (design["bench"].get("defines") or [])
    names = bench.model_files(design) + [os.path.join(tree, name) for name in design["files"]] \
        + bench.bench_files(design, "tb")
    missing = [name for name in names if not os.path.isfile(name)]
    if missing:
        raise FileNotFoundError("missing " + " ".join(missing))
    key = bench.digest(names, defines)[:12]
    return bench.build(tree, names, defines, os.path.join(out, "bench-" + key), threads)


def run(binary, folder, period_ns):
    os.makedirs(folder, exist_ok=True)
    results = {}
    for test, plusargs in RUNS.items():
        path = os.path.join(folder, test + ".log")
        bench.run_one(binary, plusargs, path, period_ns)
        lines = open(path, errors="replace").read().splitlines()
        verdicts = [VERDICT.match(line) for line in lines if VERDICT.match(line)]
        errors = [ERROR.search(line).group(1) for line in lines if ERROR.search(line)]
        results[test] = (verdicts[-1] if verdicts else None, errors, path)
    return results


# ============================================================================
# Judgement
# ============================================================================

def judge_after(results):
    failures = 0
    for test, (verdict, errors, path) in results.items():
        if verdict is None or verdict.group(1) != "PASS" or errors:
            log(f"after: {test}: {verdict.group(0) if verdict else 'no verdict'}, {len(errors)} errors, "
                f"where it must pass ({path})")
            failures += 1
        else:
            log(f"after: {test}: BENCH PASS")
    return failures


def explain_ranging(errors):
    falls = []
    other = []
    records = 0
    for text in errors:
        fall = FALL.match(text)
        if fall:
            falls.append((int(fall.group(1)), int(fall.group(2)), float(fall.group(3))))
        elif ADJUSTMENT_RECORD.match(text):
            records += 1
        else:
            other.append(text)
    problems = [f"fall {fall} to opportunity {index} is not twice the rise of {rise:.2f}"
                for fall, index, rise in falls if abs(fall - 2.0 * rise) > 2.0]
    if sorted(index for _, index, _ in falls) != [1, 2]:
        problems.append(f"{len(falls)} falls found, not those to opportunities 1 and 2")
    summary = ", ".join(f"fell by {fall} to opportunity {index} against a rise of {rise:.2f}" for fall, index, rise in falls)
    return summary + f", {records} ranging records differ in the power adjustment alone", problems, other


def explain_cinr(errors):
    users = []
    other = []
    records = 0
    for text in errors:
        scale = CINR.match(text)
        if scale:
            users.append((int(scale.group(1)), int(scale.group(2)), float(scale.group(3))))
        elif CINR_RECORD.match(text):
            records += 1
        else:
            other.append(text)

    # Revision 0x02 reports L(P) - L(R), which measures 1 + C / N
    problems = []
    for user, cinr, wanted in users:
        old = 40.0 * math.log10(1.0 + 10.0 ** (wanted / 40.0))
        if abs(cinr - old) > 4.0:
            problems.append(f"user {user} cinr {cinr} is not 40 log10(1 + C / N) = {old:.2f}")
    if not users:
        problems.append("no cinr outside 1 dB of 40 log10(C / N)")
    summary = ", ".join(f"user {user} cinr {cinr} against {wanted:.2f}" for user, cinr, wanted in users)
    return summary + f", {records} CINR records differ in cinr and adjustment alone", problems, other


def judge_before(results):
    failures = 0
    explain = {"ranging_steps": explain_ranging, "cinr_snr": explain_cinr}
    for test, (verdict, errors, path) in results.items():
        if verdict is None or verdict.group(1) != "FAIL":
            log(f"before: {test}: {verdict.group(0) if verdict else 'no verdict'}, where it must fail ({path})")
            failures += 1
            continue
        if int(verdict.group(2)) != len(errors):
            log(f"before: {test}: {verdict.group(2)} errors counted but {len(errors)} printed ({path})")
            failures += 1
            continue
        summary, problems, other = explain[test](errors)
        log(f"before: {test}: {verdict.group(0)}: {summary}")
        for text in problems:
            log(f"before: {test}: {text}")
        for text in other:
            log(f"before: {test}: unexplained error: {text}")
        if problems or other:
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="folder holding the RTL before the mend (rtl/)")
    parser.add_argument("--after", default=".", help="folder holding the revised RTL")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/revision", help="folder of the builds")
    parser.add_argument("--logs", help="folder of the run logs (default: the builds' folder)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    logs = arguments.logs or arguments.out
    period_ns = design["clocks"][0]["period_ns"]
    try:
        binaries = {side: build(design, tree, arguments.out, arguments.threads)
                    for side, tree in (("before", arguments.before), ("after", arguments.after))}
    except (RuntimeError, FileNotFoundError) as error:
        log(f"FAIL, {error}")
        return 1
    failures = judge_before(run(binaries["before"], os.path.join(logs, "before"), period_ns))
    failures += judge_after(run(binaries["after"], os.path.join(logs, "after"), period_ns))
    if failures:
        log(f"FAIL, {failures} of 4 runs not as required")
        return 1
    log("PASS, both tests fail on the RTL before the mend for its formulas and pass on the revised RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
