# ============================================================================
# eco_check.tcl                     Violations left, one mode and corner
# ============================================================================

source flow/settings.tcl
set corner $::env(CORNER)
set timing_corners $corner
# The common corner tables name the slow and fast views only.
array set cell_corner   {typical typ_1p20V_25C}
array set memory_corner {typical typ_1p20V_25C}
source flow/common.tcl
source flow/extraction.tcl

set out_dir $::env(OUT_DIR)
set mode    $::env(MODE)
set stage   $::env(STAGE)

read_db $out_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/rcu_$mode.sdc
load_layer_rc
hold_clock_tree

# ============================================================================
# Extraction
# ============================================================================

read_extraction $out_dir/${stage}_check_$mode

# ============================================================================
# Violations
# ============================================================================

set setup  [sta::worst_slack -max]
set hold   [sta::worst_slack -min]
set slew   [sta::max_slew_violation_count]
set cap    [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
puts [format "eco check: %s %s: worst setup slack %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout violations" \
    $mode $corner $setup $hold $slew $cap $fanout]

set report $out_dir/${stage}_check_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

if {$setup < 0 || $hold < 0 || $slew + $cap + $fanout > 0} {
    puts "eco check: $mode $corner: violations remain"
    exit 1
}
