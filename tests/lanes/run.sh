#!/bin/sh
# ============================================================================
# run.sh                           Records against the model at 2 to 6 lanes
# ============================================================================
# Arguments: bench runs, each as plusargs joined by commas (default: the
# workload and table_midway cases and the extremes run). LANES_OUT sets the
# build folder, LANES_LIST the lane counts and DESIGN_JSON the design
# description (default design.json), whose files, memories and defines the
# build takes.

set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${LANES_OUT:-build/lanes}
lanes_list=${LANES_LIST:-"2 3 4 5 6"}
runs=${*:-"test=workload test=workload,case=table_midway test=extremes"}
jobs=${LANES_JOBS:-2}
mkdir -p "$out"

# Design sources, with the kit's memory and cell models
design=${DESIGN_JSON:-design.json}
python3 - "$design" "$out/defines.txt" >"$out/files.f" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
defines = design.get("defines", []) + design["bench"].get("defines", [])
open(sys.argv[2], "w").write("".join(f"+define+{name}\n" for name in defines))
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
listed = [os.path.expandvars(name) for name in design["files"]]
models = [f"{kit}/sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
models += [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
           f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
           f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
for name in [m for m in models if m not in listed] + listed:
    print(name)
for name in ("tb/rcu_handshake_checks.sv", "tb/rcu_bench.sv", "tests/lanes/rcu_lanes_tb.sv"):
    print(name)
PY

# Each lane count builds and runs in a job of its own, and the summaries are
# printed in the order of the list.
lane_count() {
    lanes=$1
    build="$out/lanes$lanes"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j "$jobs" \
            +define+FUNCTIONAL $(cat "$out/defines.txt") -GLANES="$lanes" --top-module rcu_lanes_tb \
            -Mdir "$build" -o rcu_lanes_tb -f "$out/files.f" >"$build.build.log" 2>&1; then
        echo "lanes $lanes: build failed, see $build.build.log"
        return
    fi
    for run in $runs; do
        log="$out/lanes$lanes.$(echo "$run" | tr '=,' '_.').log"
        "$build/rcu_lanes_tb" $(echo "+$run" | sed 's/,/ +/g') +verilator+error+limit+20 +period_ns=7.5 >"$log" 2>&1 || true
        verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -n 1)
        cycles=$(sed -n 's/^FIGURE opportunity_cycles //p' "$log")
        if [ "$verdict" = "BENCH PASS" ]; then
            echo "lanes $lanes: $run passes${cycles:+, worst opportunity $cycles cycles}"
        else
            echo "lanes $lanes: $run FAILS: $verdict, see $log"
        fi
    done
}

for lanes in $lanes_list; do
    rm -f "$out/lanes$lanes.summary"
    lane_count "$lanes" >"$out/lanes$lanes.summary" 2>&1 &
done
wait

failed=0
for lanes in $lanes_list; do
    summary="$out/lanes$lanes.summary"
    if [ ! -s "$summary" ]; then
        echo "lanes $lanes: no result"
        failed=1
        continue
    fi
    cat "$summary"
    if grep -q -e "FAILS" -e "build failed" "$summary"; then
        failed=1
    fi
    if [ "$(grep -c " passes" "$summary")" -ne "$(echo $runs | wc -w)" ]; then
        failed=1
    fi
done
exit $failed
