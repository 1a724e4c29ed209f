#!/bin/bash
# ============================================================================
# sim_activity.sh                  Workload activity of a netlist with Poppy
# ============================================================================
# Usage: [BENCH_DIR=DIR] [DESIGN_JSON=FILE] tools/sim_activity.sh NETLIST OUTDIR PERIOD_NS [THREADS]

set -euo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: $0 NETLIST OUTDIR PERIOD_NS [THREADS]" >&2
    exit 2
fi
netlist=$(realpath "$1")
out=$2
period=$3
threads=${4:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
bench_dir=$(realpath "${BENCH_DIR:-$root}")
liberty=${FLOW_HOME:?}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
memories=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/activity.saif" "$out/run.log"

# Cell models from the Liberty functions, with the clock gate's own model
yosys -q -l "$out/cells.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $liberty" \
    -p "write_verilog -noattr $out/cells.v"
if grep -q "^module sg13g2_slgcp_1\b" "$out/cells.v"; then
    echo "activity: the Liberty import now models sg13g2_slgcp_1; drop tests/scan/sg13g2_slgcp_1.v" >&2
    exit 1
fi

# Bench files, defines and memory models from the design description of
# the bench's checkout, which also holds the cases that the bench reads
cd "$bench_dir"
design=${DESIGN_JSON:-design.json}
test -f "$design" || { echo "activity: FAIL, no design description $design in $bench_dir"; exit 1; }
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t models < <(python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name + ".v" for name in json.load(open(sys.argv[1]))["macros"]))' "$design" "$memories")
mapfile -t defines < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); sys.stdout.write("".join("-D" + name + "\n" for name in d.get("defines", []) + d["bench"].get("defines", [])))' "$design")

# Workload from reset, four states, activity of every net and pin below dut
status=0
/usr/bin/time -f "activity: simulation took %e s, peak memory %M kB" -o "$out/time.txt" \
    timeout 3600 poppy sim --threads "$threads" --build-threads "$threads" --top rcu_tb --seed 1 \
    -DFUNCTIONAL -nospecify --timescale 1ns/1ps ${defines[@]+"${defines[@]}"} \
    "$out/cells.v" "$root/tests/scan/sg13g2_slgcp_1.v" \
    "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${models[@]}" \
    "$netlist" "${bench[@]}" \
    +test=workload "+period_ns=$period" \
    --activity "$out/activity.saif" --activity-scope rcu_tb.dut \
    >"$out/run.log" 2>&1 || status=$?
cat "$out/time.txt"
verdict=$(grep -v -e '^poppy: ' -e 'warning:' -e '^$' "$out/run.log" | grep -v '^- ' | tail -n 1)
grep -E "^note: [0-9]+ records received" "$out/run.log" || true
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "activity: FAIL, the workload exited with $status, last line: $verdict (see $out/run.log)"
    exit 1
fi
if [ ! -s "$out/activity.saif" ]; then
    echo "activity: FAIL, no activity file written"
    exit 1
fi
echo "activity: $out/activity.saif, workload at $period ns, bench of $bench_dir"
