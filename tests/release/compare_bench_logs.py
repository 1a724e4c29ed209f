# ============================================================================
# compare_bench_logs.py             Testbench logs against a reference bench
# ============================================================================
# Builds two copies of the testbench on the same RTL in Verilator, as the
# sign-off's bench check does (--binary --timing, every run from the
# project root with the design file's plusargs and +period_ns last), runs
# all runs of both and compares their logs line by line. Source line
# numbers and the simulator's closing timing lines are taken out of both
# logs first. It also compares the preprocessed text of both benches
# without defines, ignoring blank lines, so that a bench whose changes all
# sit behind a define is shown to hold the reference's code. A build that
# fails, a run without a verdict line, a missing run or any difference
# fails the comparison.

import argparse
import concurrent.futures
import difflib
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")
LOCATION = re.compile(r"([A-Za-z0-9_./-]+\.s?vh?):\d+(:\d+)?")
TIMING = re.compile(r";? *walltime [0-9.]+ s; speed .*$")
REPORT_DROPPED = ("- Verilator: cpu ",)


def log(text):
    print(f"compare_bench_logs: {text}", flush=True)


# ============================================================================
# Sources
# ============================================================================

def model_files(design):
    macros = design.get("macros") or []
    names = [f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in macros]
    names += [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
              f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    return names


def bench_files(design, bench_dir):
    return [os.path.join(bench_dir, os.path.relpath(name, "tb")) for name in design["bench"]["files"]]


def source_list(design, bench_dir):
    names = model_files(design) + list(design["files"]) + bench_files(design, bench_dir)
    missing = [name for name in names if not os.path.isfile(name)]
    if missing:
        raise FileNotFoundError("missing " + " ".join(missing))
    return names


def digest(names, options):
    hasher = hashlib.sha256(" ".join(options).encode())
    for name in names:
        hasher.update(name.encode())
        with open(name, "rb") as stream:
            hasher.update(stream.read())
    return hasher.hexdigest()


# ============================================================================
# Build and runs
# ============================================================================

def build(side, names, defines, folder, threads):
    options = ["+define+FUNCTIONAL"] + [f"+define+{name}" for name in defines]
    stamp = os.path.join(folder, "sources.sha256")
    binary = os.path.join(folder, "obj", "rcu_bench")
    key = digest(names, options)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        log(f"{side}: build is current")
        return binary
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "files.f"), "w") as listing:
        listing.write("\n".join(names) + "\n")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(threads), *options, "--top-module", "rcu_tb",
               "-Mdir", os.path.join(folder, "obj"), "-o", "rcu_bench",
               "-f", os.path.join(folder, "files.f")]
    with open(os.path.join(folder, "build.log"), "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(binary):
        raise RuntimeError(f"{side}: build failed (exit {status}), see {folder}/build.log")
    with open(stamp, "w") as stream:
        stream.write(key)
    log(f"{side}: built")
    return binary


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_one(binary, plusargs, log_path, period_ns):
    command = [os.path.abspath(binary), *plusargs.split(), f"+period_ns={period_ns}"]
    with open(log_path, "w") as output:
        try:
            subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=300)
        except subprocess.TimeoutExpired:
            output.write("compare_bench_logs: run timed out after 300 s\n")


def run_all(binary, plusargs_list, folder, period_ns, threads):
    os.makedirs(folder, exist_ok=True)
    paths = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        jobs = []
        for plusargs in plusargs_list:
            path = os.path.join(folder, run_name(plusargs) + ".log")
            paths[plusargs] = path
            jobs.append(pool.submit(run_one, binary, plusargs, path, period_ns))
        for job in jobs:
            job.result()
    return paths


# ============================================================================
# Comparison
# ============================================================================

def normalised(path):
    lines = []
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith(REPORT_DROPPED):
                continue
            line = LOCATION.sub(lambda match: os.path.basename(match.group(1)), line)
            lines.append(TIMING.sub("", line))
    return lines


def verdict(lines):
    found = [line for line in lines if VERDICT.match(line)]
    return found[-1] if found else None


def compare_runs(reference_paths, revised_paths):
    failures = 0
    for plusargs, reference_path in reference_paths.items():
        name = run_name(plusargs)
        old = normalised(reference_path)
        new = normalised(revised_paths[plusargs])
        old_verdict = verdict(old)
        new_verdict = verdict(new)
        if old_verdict is None or new_verdict is None:
            log(f"{name}: no verdict line (reference {old_verdict}, revised {new_verdict})")
            failures += 1
            continue
        if old == new:
            log(f"{name}: {len(new)} lines equal, {new_verdict}")
            continue
        failures += 1
        changed = [line for line in difflib.unified_diff(old, new, "reference", "revised", n=0, lineterm="")
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        log(f"{name}: {len(old)} and {len(new)} lines, {len(changed)} differ, verdicts {old_verdict} and {new_verdict}")
        for line in changed[:6]:
            log(f"{name}:   {line}")
    return failures


def preprocessed(names):
    command = ["verilator", "-E", "-P", *names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        last = result.stderr.strip().splitlines()[-1:] or [f"exit {result.returncode}"]
        raise RuntimeError(f"preprocessing {' '.join(names)} failed: {last[0]}")
    return [line.rstrip() for line in result.stdout.splitlines() if line.strip()]


def compare_text(design, reference_dir, revised_dir):
    failures = 0
    for old_name, new_name in zip(bench_files(design, reference_dir), bench_files(design, revised_dir)):
        old = preprocessed([old_name])
        new = preprocessed([new_name])
        base = os.path.basename(new_name)
        if old == new:
            log(f"{base}: preprocessed without defines, {len(new)} lines equal to the reference")
            continue
        failures += 1
        changed = [line for line in difflib.unified_diff(old, new, n=0, lineterm="")
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        log(f"{base}: preprocessed without defines, {len(changed)} lines differ from the reference")
        for line in changed[:6]:
            log(f"{base}:   {line}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="folder holding the reference bench (tb/)")
    parser.add_argument("revised", help="folder holding the revised bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/release/bench")
    parser.add_argument("--label", default="revised")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    plusargs_list = design["bench"]["plusargs"]
    period_ns = design["clocks"][0]["period_ns"]
    defines = design.get("defines") or []
    try:
        text_failures = compare_text(design, arguments.reference, arguments.revised)
        binaries = {}
        for side, folder in (("reference", arguments.reference), (arguments.label, arguments.revised)):
            names = source_list(design, folder)
            binaries[side] = build(side, names, defines, os.path.join(arguments.out, side), arguments.threads)
        paths = {}
        for side, binary in binaries.items():
            logs = os.path.join(arguments.out, side, "runs")
            shutil.rmtree(logs, ignore_errors=True)
            paths[side] = run_all(binary, plusargs_list, logs, period_ns, arguments.threads)
    except (RuntimeError, FileNotFoundError) as error:
        log(f"FAIL, {error}")
        return 1
    run_failures = compare_runs(paths["reference"], paths[arguments.label])
    runs = len(plusargs_list)
    if run_failures or text_failures or runs == 0:
        log(f"FAIL, {runs - run_failures} of {runs} runs print the same lines, "
            f"{text_failures} bench files differ in their preprocessed text")
        return 1
    log(f"PASS, {runs} of {runs} runs print the same lines and the bench files preprocess to the reference's text")
    return 0


if __name__ == "__main__":
    sys.exit(main())
