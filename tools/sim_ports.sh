#!/bin/bash
# ============================================================================
# sim_ports.sh                     Workload port trace of the RTL with Poppy
# ============================================================================
# Usage: tools/sim_ports.sh VCD PERIOD_NS
#
# Runs the locked bench's workload on the RTL at the grade's period and
# writes the block's ports, clock included, as a VCD for the layout steps'
# power pricing. Passes only on exit 0 with the bench's BENCH PASS verdict.
# Files, defines and memory models come from the design description
# DESIGN_JSON (default design.json).

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 VCD PERIOD_NS" >&2
    exit 2
fi
vcd=$1
period=$2
root=$(cd "$(dirname "$0")/.." && pwd)
memories=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$(dirname "$vcd")"
vcd=$(realpath "$vcd")
log=${vcd%.vcd}.log
rm -f "$vcd"

cd "$root"
design=${DESIGN_JSON:-design.json}
test -f "$design" || { echo "ports: FAIL, no design description $design"; exit 1; }
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t models < <(python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name + ".v" for name in json.load(open(sys.argv[1]))["macros"]))' "$design" "$memories")
mapfile -t defines < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); sys.stdout.write("".join("-D" + name + "\n" for name in d.get("defines", []) + d["bench"].get("defines", [])))' "$design")
status=0
timeout 900 poppy sim --threads 2 --top rcu_tb --top rcu_port_dump --seed 1 --timescale 1ns/1ps \
    ${defines[@]+"${defines[@]}"} \
    tests/scan/sg13g2_slgcp_1.v \
    "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${models[@]}" \
    "${rtl[@]}" "${bench[@]}" flow/rcu_port_dump.sv \
    +test=workload "+period_ns=$period" "+port_vcd=$vcd" >"$log" 2>&1 || status=$?
verdict=$(grep -v -e '^poppy: ' -e 'warning:' -e '^$' "$log" | grep -v '^- ' | tail -n 1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ ! -s "$vcd" ]; then
    echo "ports: FAIL, the workload exited with $status, last line: $verdict (see $log)"
    exit 1
fi
grep -E "^note: [0-9]+ records received" "$log" | sed 's/^/ports: /'
echo "ports: $(grep -c '^\$var' "$vcd") signals traced in $vcd"
