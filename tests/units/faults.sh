#!/bin/sh
# ============================================================================
# faults.sh                        Unit benches run on faulty RTL copies
# ============================================================================

set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${UNITS_OUT:-build/units}/faults
rm -rf "$out"
mkdir -p "$out"

# Each fault: a name, the unit, and the text that it replaces and its new text
python3 - "$out" <<'PY'
import pathlib, shutil, sys

out = pathlib.Path(sys.argv[1])
faults = [
    ("started_stuck", "rcu_sample_buf",
     "        started <= 1'b1;\n", "        started <= 1'b0;\n"),
    ("broken_held", "rcu_sample_buf",
     "accept | opp_start | samples_done | broken;", "accept | opp_start | samples_done;"),
    ("fill_kept", "rcu_corr_seq",
     "      if (fill_pass == 5'd31) begin\n        fill_active <= 1'b0;\n",
     "      if (fill_pass == 5'd31) begin\n        fill_active <= 1'b1;\n"),
    ("fill_gate_late", "rcu_corr_seq",
     "(take & (fill_step == 3'd7))", "(take & (fill_step == 3'd6))"),
    ("order_gate_start", "rcu_sign_fetch",
     ".enable      (opp_start | sign_issue),", ".enable      (sign_issue),"),
]
with open(out / "list.txt", "w") as listing:
    for name, unit, old, new in faults:
        rtl = out / name / "rtl"
        shutil.copytree("rtl", rtl)
        source = rtl / f"{unit}.sv"
        text = source.read_text()
        if text.count(old) != 1:
            sys.exit(f"faults.sh: {name}: the text to replace is not found once in {unit}.sv")
        source.write_text(text.replace(old, new))
        listing.write(f"{name} {unit}\n")
PY

failed=0
while read -r name unit; do
    if UNITS_RTL="$out/$name/rtl" UNITS_OUT="$out/$name" sh tools/sim_unit.sh "$unit" >"$out/$name.log" 2>&1; then
        echo "$name: $unit bench passes on the faulty copy"
        failed=1
    elif grep -q "unit bench FAILS" "$out/$name.log"; then
        echo "$name: $unit bench fails, as it should: $(grep -h '^UNIT FAIL' "$out/$name/$unit.log" | head -n 1)"
    else
        echo "$name: no verdict, see $out/$name.log"
        failed=1
    fi
done <"$out/list.txt"
exit $failed
