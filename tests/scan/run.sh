#!/bin/bash
# ============================================================================
# run.sh                           Scan chain simulation of a netlist
# ============================================================================
# Usage: tests/scan/run.sh NETLIST OUTDIR

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 NETLIST OUTDIR" >&2
    exit 2
fi
netlist=$(realpath "$1")
out=$2
here=$(cd "$(dirname "$0")" && pwd)
liberty=${FLOW_HOME:?}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
memories=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# Memory models of the design description (default design.json)
design=${DESIGN_JSON:-design.json}
models_text=$(python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name + ".v" for name in json.load(open(sys.argv[1]))["macros"]))' "$design" "$memories") \
    || { echo "scan: FAIL, no macros list in $design"; exit 1; }
mapfile -t models < <(printf '%s' "$models_text")

# Cell models from the Liberty functions
yosys -q -l "$out/cells.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $liberty" \
    -p "write_verilog -noattr $out/cells.v"
if grep -q "^module sg13g2_slgcp_1\b" "$out/cells.v"; then
    echo "scan: the Liberty import now models sg13g2_slgcp_1; drop tests/scan/sg13g2_slgcp_1.v" >&2
    exit 1
fi

# Scan flops in the netlist. Spare flops stay off the chains.
flops=$(grep -E '^ *sg13g2_sdf[a-z0-9_]* ' "$netlist" | grep -c -v -E '^ *sg13g2_sdf[a-z0-9_]* +spare_g' || true)
if [ "$flops" -lt 16 ]; then
    echo "scan: FAIL, $flops scan flops in $netlist"
    exit 1
fi

# Build. The run takes well under a second, so the model's C++ is compiled
# without optimization, which halves the build.
start=$(date +%s)
timeout 900 verilator --binary --timing -j 6 --Mdir "$out/obj" --top-module scan_tb \
    -DFUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -o scan_tb \
    "$out/cells.v" "$here/sg13g2_slgcp_1.v" \
    "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${models[@]}" \
    "$netlist" "$here/scan_tb.sv" >"$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "scan: FAIL, the build stopped"
    exit 1
}
echo "scan: built in $(( $(date +%s) - start )) s"

# Run from a random start state
status=0
timeout 300 "$out/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+1 "+flops=$flops" \
    "+response=$out/capture.txt" >"$out/run.log" 2>&1 || status=$?
grep "^scan:" "$out/run.log" || tail -5 "$out/run.log"
verdict=$(grep "^scan: " "$out/run.log" | tail -n 1)
if [ "$status" -ne 0 ]; then
    echo "scan: FAIL, the simulation exited with $status"
    exit 1
fi
[ "${verdict%%,*}" = "scan: PASS" ]
