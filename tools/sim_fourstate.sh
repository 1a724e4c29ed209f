#!/bin/sh
# ============================================================================
# sim_fourstate.sh                 Four-state bench runs with Poppy
# ============================================================================
# Arguments: the bench runs (default test=reset_phase test=config test=extremes).
# FOURSTATE_OUT sets the output folder, FOURSTATE_DESIGN the design file
# (default design.json) and FOURSTATE_ARGS plusargs added to every run. A run
# passes when Poppy exits 0, the bench's last line is BENCH PASS and no
# control output was unknown after reset.

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${FOURSTATE_OUT:-build/fourstate}
design_file=${FOURSTATE_DESIGN:-design.json}
extra=${FOURSTATE_ARGS:-}
runs=${*:-"test=reset_phase test=config test=extremes"}
mkdir -p "$out"

# Design sources, with the kit's memory and cell models and the defines of
# the design and its bench. A bench that leaves the self-test ports out is
# run from a copy that holds mbist_start at 0.
python3 - "$out" "$design_file" >"$out/files.f" <<'PY'
import json, os, sys
out = sys.argv[1]
design = json.load(open(sys.argv[2]))
defines = design.get("defines", []) + design["bench"].get("defines", [])
open(os.path.join(out, "defines.txt"), "w").write("".join(f"-D{name}\n" for name in defines))
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
listed = [os.path.expandvars(name) for name in design["files"]]
models = [f"{kit}/sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
models += [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
           f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
           f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
for name in [m for m in models if m not in listed] + listed:
    print(name)
for name in design["bench"]["files"]:
    text = open(name).read()
    if "rcu dut (" in text and "mbist_start" not in text:
        last = "    .scan_out     (scan_out)\n  );"
        if text.count(last) != 1:
            sys.exit(f"sim_fourstate.sh: {name}: the end of the rcu instance is not found once")
        text = text.replace(last, "    .scan_out     (scan_out),\n    .mbist_start  (1'b0),\n    .mbist_done   (),\n    .mbist_fail   ()\n  );")
        name = os.path.join(out, os.path.basename(name))
        open(name, "w").write(text)
    print(name)
PY

failed=0
for run in $runs; do
    log="$out/$(echo "$run" | tr '=+ ' '__,').log"
    status=0
    poppy sim -f "$out/files.f" --top rcu_tb --seed 1 -DFUNCTIONAL $(cat "$out/defines.txt") -nospecify \
        "+$run" $extra +period_ns=7.5 >"$log" 2>&1 || status=$?
    verdict=$(grep -v -e '^FIGURE ' -e '^poppy: ' -e 'warning:' -e '^$' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e "unknown at edge" -e "unknown after reset" -e "unknown while out_valid" "$log"; then
        echo "$run: four-state run passes"
    else
        echo "$run: four-state run FAILS (exit $status, last line: $verdict), see $log"
        failed=1
    fi
done
exit $failed
