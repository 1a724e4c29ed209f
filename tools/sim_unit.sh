#!/bin/sh
# ============================================================================
# sim_unit.sh                      Unit bench runs with Poppy
# ============================================================================
# Arguments: the units (default every bench in tests/units), each run by
# its bench UNIT_tb.sv with every file of the RTL folder, so that a unit's
# own submodules are found, and the kit's cell and memory models.
# UNITS_OUT sets the output folder, UNITS_RTL the RTL folder and UNITS_BENCH
# the bench folder. The memory models and defines come from the design
# description DESIGN_JSON (default design.json). A run passes when Poppy
# exits 0 and the bench's last line is UNIT PASS.

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${UNITS_OUT:-build/units}
rtl=${UNITS_RTL:-rtl}
bench=${UNITS_BENCH:-tests/units}
units=${*:-$(cd "$bench" && ls *_tb.sv | sed 's/_tb\.sv$//')}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
design=${DESIGN_JSON:-design.json}
mkdir -p "$out"
models=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name + ".v" for name in json.load(open(sys.argv[1]))["macros"]))' "$design" "$memories")
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join("-D" + name for name in d.get("defines", []) + d["bench"].get("defines", [])))' "$design")

failed=0
for unit in $units; do
    log="$out/$unit.log"
    status=0
    begin=$(date +%s)
    timeout 600 poppy sim --top "${unit}_tb" --seed 1 -DFUNCTIONAL $defines -nospecify \
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
        "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        $models \
        "$rtl"/*.sv "$bench/${unit}_tb.sv" \
        >"$log" 2>&1 || status=$?
    seconds=$(($(date +%s) - begin))
    verdict=$(grep -v -e '^poppy: ' -e 'warning:' -e '^$' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$verdict" = "UNIT PASS" ]; then
        echo "$unit: unit bench passes in $seconds s"
    else
        echo "$unit: unit bench FAILS in $seconds s (exit $status, last line: $verdict), see $log"
        failed=1
    fi
done
exit $failed
