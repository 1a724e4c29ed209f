# ============================================================================
# place.tcl                         Placement, scan stitching, repair
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set in_dir     $::env(IN_DIR)
set out_dir    $::env(OUT_DIR)

read_db $in_dir/2_floorplan.odb
read_sdc $sdc_file
load_layer_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ============================================================================
# First placement
# ============================================================================

global_placement -density $place_density
source flow/capture.tcl
write_db $out_dir/3_1_global.odb

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl
write_db $out_dir/3_2_scan_stitch.odb

# ============================================================================
# Timing-driven placement
# ============================================================================

# Nets of many loads are kept out of the placement's repairs and get
# cluster trees after repair_design, which here also takes scan_en, a net
# that the functional constraints hold at 0.
source flow/fanout_trees.tcl
set fanout_nets [high_fanout_nets $fanout_limit]
puts "place: [llength $fanout_nets] nets of more than $fanout_limit loads"
foreach name $fanout_nets { set_dont_touch [get_nets $name] }
global_placement -skip_initial_place -timing_driven -density $place_density
foreach name $fanout_nets { unset_dont_touch [get_nets $name] }
buffer_ports
write_db $out_dir/3_3_global_timing.odb

# ============================================================================
# Repair and legalize
# ============================================================================

estimate_parasitics -placement
repair_design_case_ports
set tree_index 0
foreach name $fanout_nets {
    build_fanout_tree $name fanout_[incr tree_index]
}
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
foreach register $capture_registers { $register setPlacementStatus PLACED }
detailed_placement

# Setup repair on the legal placement, then slew and load once more
estimate_parasitics -placement
repair_timing -setup
repair_design_case_ports
detailed_placement
check_placement
connect_supplies
write_db $out_dir/3_4_detailed.odb

# ============================================================================
# Checks
# ============================================================================

# The stage stops on an unconstrained endpoint, a clock gap, a loop or an
# unconnected supply, before it writes its result.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks \
    > $out_dir/3_place_check_setup.rpt
if {[file size $out_dir/3_place_check_setup.rpt] > 0} {
    error "place: the constraints leave gaps, see $out_dir/3_place_check_setup.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS
set open_supplies 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { error "place: $open_supplies supply pins unconnected" }

# ============================================================================
# Result
# ============================================================================

write_db      $out_dir/3_place.odb
write_def     $out_dir/3_place.def
write_verilog $out_dir/3_place.v

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $out_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $out_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/3_place_electrical.rpt
write_path_table $out_dir/3_place_failing.tsv -max_count 200

# Congestion estimate from a trial global route, not saved; the report is
# written only where the route overflows.
file delete -force $out_dir/3_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $out_dir/3_place_congestion.rpt
report_wire_length -summary -global_route
