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
# its usual edge, and one ends the test an edge early. Each change is made in
# the text of both configurations. The one-table derivative adds copies that
# let the sample and statistics memories take the upper addresses, drop the
# test address's bit 8 at the table memory and cut the operation number to
# 13 bits.
design=${DESIGN_JSON:-design.json}
python3 - "$out" "$design" <<'PY'
import json, pathlib, shutil, sys

out = pathlib.Path(sys.argv[1])
defines = json.load(open(sys.argv[2])).get("defines", [])
step = "        next_element = element + 4'd1;\n"
copies = [
    ("skip_element_5", "rcu_mbist.sv", [(step, "        next_element = (element == 4'd4) ? 4'd6 : element + 4'd1;\n", 2)]),
    ("skip_element_14", "rcu_mbist.sv", [(step, "        next_element = (element == 4'd13) ? 4'd15 : element + 4'd1;\n", 2)]),
    ("end_early", "rcu_mbist.sv", [
        ("  localparam logic [12:0] LastCount   = 13'd6659;\n", "  localparam logic [12:0] LastCount   = 13'd6658;\n", 1),
        ("  localparam logic [13:0] LastCount   = 14'd11779;\n", "  localparam logic [13:0] LastCount   = 14'd11778;\n", 1)]),
]
if "RCU_CT512" in defines:
    copies += [
        ("sample_upper", "rcu_mbist.sv", [("        operation_sample  <= valid & ~address[8];\n",
                                           "        operation_sample  <= valid;\n", 1)]),
        ("stat_upper", "rcu_mbist.sv", [("        operation_stat    <= valid & (element < 4'd12) & ~address[8];\n",
                                         "        operation_stat    <= valid & (element < 4'd12);\n", 1)]),
        ("table_bit8_dropped", "rcu_sign_fetch.sv", [("      memory_address <= test_address;\n",
                                                      "      memory_address <= {1'b0, test_address[7:0]};\n", 1)]),
        ("operation_13_bits", "rcu_mbist.sv", [("  assign mbist_fail_op = {2'd0, record_op};\n",
                                                "  assign mbist_fail_op = {3'd0, record_op[12:0]};\n", 1)]),
    ]
with open(out / "list.txt", "w") as listing:
    for name, file_name, changes in copies:
        rtl = out / name / "rtl"
        shutil.copytree("rtl", rtl)
        source = rtl / file_name
        text = source.read_text()
        for old, new, count in changes:
            if text.count(old) != count:
                sys.exit(f"faults.sh: {name}: the text to replace is found {text.count(old)} times in {file_name}, not {count}")
            text = text.replace(old, new)
        source.write_text(text)
        listing.write(f"{name}\n")
PY

failed=0
while read -r name; do
    log="$out/$name.log"
    if DESIGN_JSON="$design" MBIST_RTL="$out/$name/rtl" MBIST_OUT="$out/$name" sh tools/sim_mbist.sh >"$log" 2>&1; then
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
