#!/bin/sh
# ============================================================================
# faults.sh                        Fault bench run on faulty self-test copies
# ============================================================================

set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${MBIST_OUT:-build/mbist}/faults
rm -rf "$out"
mkdir -p "$out"

# Two copies leave out one element that reads, with the test still ending at
# its usual edge, and one ends the test an edge early
python3 - "$out" <<'PY'
import pathlib, shutil, sys

out = pathlib.Path(sys.argv[1])
step = "        next_element = element + 4'd1;\n"
last = "  localparam logic [12:0] LastCount   = 13'd6659;\n"
copies = [
    ("skip_element_5", step, "        next_element = (element == 4'd4) ? 4'd6 : element + 4'd1;\n"),
    ("skip_element_14", step, "        next_element = (element == 4'd13) ? 4'd15 : element + 4'd1;\n"),
    ("end_early", last, "  localparam logic [12:0] LastCount   = 13'd6658;\n"),
]
with open(out / "list.txt", "w") as listing:
    for name, old, new in copies:
        rtl = out / name / "rtl"
        shutil.copytree("rtl", rtl)
        source = rtl / "rcu_mbist.sv"
        text = source.read_text()
        if text.count(old) != 1:
            sys.exit(f"faults.sh: {name}: the text to replace is not found once in rcu_mbist.sv")
        source.write_text(text.replace(old, new))
        listing.write(f"{name}\n")
PY

failed=0
while read -r name; do
    log="$out/$name.log"
    if MBIST_RTL="$out/$name/rtl" MBIST_OUT="$out/$name" sh tools/sim_mbist.sh >"$log" 2>&1; then
        echo "$name: the fault bench passes on the faulty copy"
        failed=1
        continue
    fi
    verdict=$(grep -h '^FAULTS FAIL' "$out/$name/faults.log" || true)
    if [ -z "$verdict" ]; then
        echo "$name: no verdict, see $log"
        failed=1
        continue
    fi
    grep '^CASE ' "$log" | grep -v ' 0 in the diagnosis,' | sed "s/^/$name: /" || true
    echo "$name: the fault bench fails, as it should: $verdict"
done <"$out/list.txt"
exit $failed
