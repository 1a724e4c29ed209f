# ============================================================================
# report_timing.tcl                 Timing of a saved stage in each mode
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set stage   $::env(STAGE)
set mode    $::env(MODE)
set out_dir $::env(OUT_DIR)
read_db $out_dir/$stage.odb
read_sdc constraints/rcu_$mode.sdc
load_layer_rc
estimate_parasitics -placement

set report $out_dir/${stage}_$mode
puts "$mode: worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"
puts "$mode: worst hold slack  [format %.3f [sta::worst_slack -min]] ns"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} > $report.setup.rpt
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end > $report.setup_ends.rpt
report_checks -path_delay min -group_path_count 10 > $report.hold.rpt
report_failing_paths -format tsv -slack_max 1.0 -file $report.paths.tsv
