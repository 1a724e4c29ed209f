#!/bin/sh
# ============================================================================
# sim_mbist.sh                     Memory self-test fault bench with Poppy
# ============================================================================

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${MBIST_OUT:-build/mbist}
rtl=${MBIST_RTL:-rtl}
threads=${SIM_THREADS:-4}
bench=tests/mbist/rcu_mbist_faults_tb.sv
log="$out/faults.log"
mkdir -p "$out"

# Design sources from the RTL folder, behind the kit's memory and cell
# models, with the memories and defines of the design description
design=${DESIGN_JSON:-design.json}
python3 - "$rtl" "$design" "$out/defines.txt" >"$out/files.f" <<'PY'
import json, os, sys
rtl, design_file, defines_file = sys.argv[1:4]
design = json.load(open(design_file))
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
names = [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
names += [f"{kit}/sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
names += [f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
names += [os.path.join(rtl, os.path.basename(name)) for name in design["files"]]
missing = [name for name in names if not os.path.isfile(name)]
if missing:
    sys.exit("sim_mbist.sh: missing " + " ".join(missing))
defines = design.get("defines", []) + design["bench"].get("defines", [])
open(defines_file, "w").write("".join(f"-D{name}\n" for name in defines))
print("\n".join(names))
PY
defines=$(cat "$out/defines.txt")

status=0
timeout 600 poppy sim -f "$out/files.f" "$bench" --top rcu_mbist_faults_tb --seed 1 --threads "$threads" \
    -DFUNCTIONAL $defines -nospecify >"$log" 2>&1 || status=$?
grep -e '^CASE ' -e '^note: T measured' "$log" || true
verdict=$(grep -v -e '^poppy: ' -e 'warning:' -e '^$' "$log" | tail -n 1)
case "$status:$verdict" in
    "0:FAULTS PASS"*)
        echo "memory self-test fault bench passes: $verdict"
        ;;
    *)
        echo "memory self-test fault bench FAILS (exit $status, last line: $verdict), see $log"
        exit 1
        ;;
esac
