# ============================================================================
# report_timing.tcl                 Timing of a saved stage in each mode
# ============================================================================

source flow/settings.tcl
set timing_corners {slow fast}
source flow/common.tcl
source flow/extraction.tcl

set stage   $::env(STAGE)
set mode    $::env(MODE)
set out_dir $::env(OUT_DIR)
read_db $out_dir/$stage.odb
set ::clock_tree_built [expr {![string match 3_* $stage]}]
read_sdc constraints/rcu_$mode.sdc
load_layer_rc
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { read_extraction $out_dir/${stage}_timing_$mode }
    default        { error "report_timing: PARASITICS must be placement, global_routing or extracted" }
}

set report $out_dir/${stage}_$mode
puts "$mode: worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"
puts "$mode: worst hold slack  [format %.3f [sta::worst_slack -min]] ns"
foreach corner $timing_corners {
    puts [format "%s: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} > $report.setup.rpt
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end > $report.setup_ends.rpt
report_checks -path_delay min -group_path_count 10 > $report.hold.rpt
report_checks -path_delay min -group_path_count 300 -endpoint_path_count 1 -format end > $report.hold_ends.rpt
write_path_table $report.paths.tsv -slack_max 1.0
