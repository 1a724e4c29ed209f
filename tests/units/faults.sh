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

# Each fault: a name, the unit, the text that it replaces and its new text,
# and the text that the bench's first error must hold. A fault changes the
# unit's own RTL file unless the table of files below names another. The
# one-table derivative adds faults of its own table addressing and inject
# enable.
design=${DESIGN_JSON:-design.json}
python3 - "$out" "$design" <<'PY'
import json, pathlib, shutil, sys

out = pathlib.Path(sys.argv[1])
defines = json.load(open(sys.argv[2])).get("defines", [])
faults = [
    # Function
    ("started_stuck", "rcu_sample_buf",
     "        started <= 1'b1;\n", "        started <= 1'b0;\n",
     "after the start complete"),
    ("broken_held", "rcu_sample_buf",
     "accept | opp_start | samples_done | broken;", "accept | opp_start | samples_done;",
     "broken pulses"),
    ("fill_kept", "rcu_corr_seq",
     "      if (fill_pass == 5'd31) begin\n        fill_active <= 1'b0;\n",
     "      if (fill_pass == 5'd31) begin\n        fill_active <= 1'b1;\n",
     "products taken"),
    ("fill_gate_late", "rcu_corr_seq",
     "(take & (fill_step == 3'd7))", "(take & (fill_step == 3'd6))",
     "products taken"),
    ("order_gate_start", "rcu_sign_fetch",
     ".enable      (opp_start | sign_issue),", ".enable      (sign_issue),",
     "sign bytes"),
    ("detect_strict", "rcu_detector",
     "            product      <= 34'd1 << 24;\n", "            product      <= '0;\n",
     "item of code"),
    ("select_bank_swapped", "rcu_detector",
     "8'd1 << {select_bank, select_pair}", "8'd1 << {~select_bank, select_pair}",
     "select_onehot:"),
    ("selects_kept", "rcu_detector",
     "assign select_enable  = read_next || (state == READ);", "assign select_enable  = read_next;",
     "selects_zero:"),
    ("rounding_dropped", "rcu_diff",
     "assign scaled_re = raw_re[13:1] + 13'(raw_re[0]);", "assign scaled_re = raw_re[13:1];",
     "product"),
    ("priority_swapped", "rcu_result",
     "                    if (det_valid) begin", "                    if (det_valid && !cinr_valid) begin",
     "CINR item taken before"),
    ("ranging_double_level", "rcu_result",
     "- {8'd0, level_a};", "- {7'd0, level_a, 1'b0};",
     "ranging M = 4096, target 0: record"),
    ("cinr_from_power", "rcu_result",
     "assign cinr               = {1'b0, level_s}", "assign cinr               = {1'b0, level_a}",
     "cinr P > R: record"),
    ("signal_wrapped", "rcu_result",
     "signal_difference[32] ? 32'd0 : signal_difference[31:0];", "signal_difference[31:0];",
     "cinr P < R: record"),
    ("signal_borrow_bit31", "rcu_result",
     "signal_difference[32] ? 32'd0", "signal_difference[31] ? 32'd0",
     "cinr R = 0, P full scale: record"),
    ("power_level_of_signal", "rcu_result",
     "7'd0, level_a};", "7'd0, level_s};",
     "cinr P > R: record"),
    ("writeback_dropped", "rcu_cinr",
     "assign writeback_now = stage1_valid && stage1_new_run && run_open;",
     "assign writeback_now = stage1_valid && stage1_new_run && 1'b0;",
     "residual read"),

    # Gates held open in idle states
    ("stage_table_held", "rcu_sign_fetch",
     " | (stage_table != 3'd0)),", " | 1'b1),",
     "stage_gate_closed:"),
    ("order_gate_open", "rcu_sign_fetch",
     ".enable      (opp_start | sign_issue),", ".enable      (opp_start | 1'b1),",
     "order_gate_closed:"),
    ("queue_gate_open", "rcu_sign_fetch",
     ".enable      (push | sign_pop),", ".enable      (push | 1'b1),",
     "queue_gate_closed:"),
    ("address_gate_open", "rcu_sign_fetch",
     ".enable      (code_valid | sign_issue | test_select),", ".enable      (1'b1),",
     "address_gate_closed:"),
    ("fill_gate_open", "rcu_corr_seq",
     "(start_now | (take & (fill_step == 3'd7)))", "(start_now | 1'b1)",
     "fill_gate_closed:"),
    ("pass_gate_open", "rcu_corr_seq",
     "| handover | bank_release;", "| handover | 1'b1;",
     "pass_gate_closed:"),
    ("assembly_gate_open", "rcu_sample_buf",
     "accept | opp_start | samples_done | broken;", "accept | opp_start | samples_done | 1'b1;",
     "assembly_gate_closed:"),
    ("code_gate_open", "rcu_csr",
     ".enable      (table_valid | code_valid),", ".enable      (table_valid | 1'b1),",
     "code_gate_closed:"),
    ("count_gate_open", "rcu_csr",
     "(broken | opp_start | (lone_count != 2'd0))", "(broken | opp_start | 1'b1)",
     "count_gate_closed:"),
    ("request_gate_open", "rcu_csr",
     "| record_now | rb_valid;", "| record_now | 1'b1;",
     "request_gate_closed:"),
    ("step_compare_held", "rcu_detector",
     "|| (state == COMPARE);", "|| 1'b1;",
     "step_gate_closed:"),
    ("product_gate_open", "rcu_detector",
     "assign product_enable = opp_start | product_busy;", "assign product_enable = opp_start | 1'b1;",
     "product_gate_closed:"),
    ("context_gate_open", "rcu_detector",
     "assign context_enable = pass_take || pair_done;", "assign context_enable = pass_take || 1'b1;",
     "context_gate_closed:"),
    ("det_count_gate_open", "rcu_detector",
     "assign count_enable = opp_start || item_take;", "assign count_enable = opp_start || 1'b1;",
     "count_gate_closed:"),
    ("select_gate_open", "rcu_detector",
     "assign select_enable  = read_next || (state == READ);", "assign select_enable  = read_next || 1'b1;",
     "select_gate_closed:"),
    ("engine_gate_open", "rcu_detector",
     "assign engine_enable = load | negate | step;", "assign engine_enable = load | negate | 1'b1;",
     "engine0_gate_closed:"),
    ("tile_gate_open", "rcu_diff",
     "(opp_start | (advance & (step == 5'd25)))", "(opp_start | 1'b1)",
     "tile_gate_closed:"),
    ("level_gate_open", "rcu_result",
     "((state == NORMALIZE) || (state == LEVEL))", "((state == NORMALIZE) || 1'b1)",
     "level_gate_closed:"),
    ("stat_gate_open", "rcu_cinr",
     "assign stat_step    = stat_take || stat_busy;", "assign stat_step    = stat_take || 1'b1;",
     "stat_gate_closed:"),
    ("report_gate_open", "rcu_cinr",
     "assign report_step  = report_take || (report_state != REPORT_IDLE);",
     "assign report_step  = report_take || 1'b1;",
     "report_gate_closed:"),
    ("clear_gate_open", "rcu_cinr",
     ".enable      (clear_busy || stat_clear),", ".enable      (1'b1),",
     "clear_gate_closed:"),
    ("launch_gate_open", "rcu_cinr",
     "assign launch_step = op_valid || ram_enable || capture_enable;",
     "assign launch_step = op_valid || ram_enable || 1'b1;",
     "launch_gate_closed:"),

    # Reset pipeline and the early reset at its loads in test mode
    ("reset_bypass_held", "rcu_reset_sync",
     "assign rst_early_n = test_mode ? rst_n : stage_early;",
     "assign rst_early_n = test_mode ? 1'b1 : stage_early;",
     "rst_early_n in test mode"),
    ("early_held", "rcu_reset_sync",
     "    stage_early <= rst_n;\n", "    stage_early <= 1'b1;\n",
     "rst_early_n in function"),
    ("clear_bypass_held", "rcu_reset_sync",
     "assign clear_n     = test_mode ? rst_n : stage_clear;",
     "assign clear_n     = test_mode ? 1'b1 : stage_clear;",
     "clear_n in test mode"),
    ("gate_reset_dropped", "rcu_reset_sync",
     ".SCE  (test_enable | ~rst_early_n),", ".SCE  (test_enable),",
     "block: head gate clock rose 0 times"),
    ("gate_held_open", "rcu_reset_sync",
     ".SCE  (test_enable | ~rst_early_n),", ".SCE  (1'b1),",
     "after the release"),
    ("head_load_in_reset", "rcu_reset_sync",
     "(accept & (head_pop | ~head_valid));", "(accept & (head_pop | ~head_valid)) | ~ready_reg;",
     "block: head gate enable is 1 in reset"),
    ("head_clear_dropped", "rcu_reset_sync",
     "      head_data <= '0;\n", "      head_data <= '1;\n",
     "block: head registers not cleared"),
    ("out_data_set", "rcu_reset_sync",
     "      out_data <= '0;\n", "      out_data <= '1;\n",
     "block: out_data is"),
    ("out_valid_in_reset", "rcu_reset_sync",
     "assign out_valid = main_valid & rst_early_n;", "assign out_valid = main_valid | ~rst_early_n;",
     "out_valid 1 in reset"),

    # Benches whose checks never run
    ("idle_never_seen", "rcu_result",
     "!(dut.state inside {NORMALIZE, LEVEL})", "1'b0",
     "level_gate_closed: no idle edge was checked"),

    # A bench whose hand-worked figure is wrong
    ("hand_figure_wrong", "rcu_result",
     "'{24'd4_096, 0, -145,", "'{24'd4_096, 0, -290,",
     "reference: ranging M = 4096"),
    ("bypass_never_run", "rcu_reset_sync",
     "    test_mode = 1'b1;\n", "    test_mode = 1'b0;\n",
     "a part of the bench made no check"),
]

if "RCU_CT512" in defines:
    faults += [
        ("table_bit8_dropped", "rcu_sign_fetch",
         "      memory_address <= {access_memory, code_valid ? code_word : sign_word};\n",
         "      memory_address <= {1'b0, code_valid ? code_word : sign_word};\n",
         "word 5 of memory 0 read"),
        ("test_bit8_dropped", "rcu_sign_fetch",
         "      memory_address <= test_address;\n", "      memory_address <= {1'b0, test_address[7:0]};\n",
         "word 0 of memory 0 read"),
        ("inject_enable_bit14", "rcu_csr",
         "      mbist_inject_enable <= config_data[15];\n", "      mbist_inject_enable <= config_data[14];\n",
         "enable alone: inject ports"),
    ]

# The engines' gate sits in the CORDIC module, which the detector bench runs.
# The reset bench's checks at the block change its clock gate, ingress or egress
files = {
    "engine_gate_open":   "rtl/rcu_cordic.sv",
    "idle_never_seen":    "tests/units/rcu_result_tb.sv",
    "hand_figure_wrong":  "tests/units/rcu_result_tb.sv",
    "gate_reset_dropped": "rtl/rcu_clock_gate.sv",
    "gate_held_open":     "rtl/rcu_clock_gate.sv",
    "head_load_in_reset": "rtl/rcu_ingress.sv",
    "head_clear_dropped": "rtl/rcu_ingress.sv",
    "out_data_set":       "rtl/rcu_egress.sv",
    "out_valid_in_reset": "rtl/rcu_egress.sv",
    "bypass_never_run":   "tests/units/rcu_reset_sync_tb.sv",
}

with open(out / "list.txt", "w") as listing:
    for name, unit, old, new, expect in faults:
        shutil.copytree("rtl", out / name / "rtl")
        shutil.copytree("tests/units", out / name / "bench")
        changed = files.get(name, f"rtl/{unit}.sv")
        source = out / name / changed.replace("tests/units", "bench")
        text = source.read_text()
        if text.count(old) != 1:
            sys.exit(f"faults.sh: {name}: the text to replace is not found once in {changed}")
        source.write_text(text.replace(old, new))
        listing.write(f"{name} {unit} {expect}\n")
PY

failed=0
count=0
while read -r name unit expect; do
    count=$((count + 1))
    if UNITS_RTL="$out/$name/rtl" UNITS_BENCH="$out/$name/bench" UNITS_OUT="$out/$name" \
        sh tools/sim_unit.sh "$unit" >"$out/$name.log" 2>&1; then
        echo "$name: $unit bench passes on the faulty copy"
        failed=1
        continue
    fi
    first=$(grep -h '^UNIT FAIL' "$out/$name/$unit.log" 2>/dev/null | head -n 1 || true)
    if ! grep -q "unit bench FAILS" "$out/$name.log" || [ -z "$first" ]; then
        echo "$name: no verdict, see $out/$name.log"
        failed=1
    elif printf '%s\n' "$first" | grep -qF -- "$expect"; then
        echo "$name: $unit bench fails, as it should: $first"
    else
        echo "$name: $unit bench fails, but its first error is not \"$expect\": $first"
        failed=1
    fi
done <"$out/list.txt"
echo "faults: $count faulty copies run"
exit $failed
