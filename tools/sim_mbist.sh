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

# Design sources from the RTL folder, behind the kit's memory and cell models
python3 - "$rtl" >"$out/files.f" <<'PY'
import json, os, sys
rtl = sys.argv[1]
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
names = [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
names += [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x48", "256x64")]
names += [f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
names += [os.path.join(rtl, os.path.basename(name)) for name in json.load(open("design.json"))["files"]]
missing = [name for name in names if not os.path.isfile(name)]
if missing:
    sys.exit("sim_mbist.sh: missing " + " ".join(missing))
print("\n".join(names))
PY

status=0
timeout 600 poppy sim -f "$out/files.f" "$bench" --top rcu_mbist_faults_tb --seed 1 --threads "$threads" \
    -DFUNCTIONAL -nospecify >"$log" 2>&1 || status=$?
grep '^CASE ' "$log" || true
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
