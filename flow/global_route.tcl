# ============================================================================
# global_route.tcl                  Global route, repair, antennas
# ============================================================================

source flow/settings.tcl
set timing_corners {slow fast}
source flow/common.tcl
source flow/extraction.tcl

set in_dir     $::env(IN_DIR)
set out_dir    $::env(OUT_DIR)

read_db $in_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
load_layer_rc
# The wire estimates follow the extraction rules, at the capacitance of the
# corner that binds each repair: the slow one for slew and setup, the fast
# one for hold. On the platform's wire values alone, the global routes of
# run r08 read the 100 worst setup ends 0.43 ns better than sign-off on
# average, on the nominal rules 0.24 ns.
set setup_rules [corner_rules slow $out_dir]
set hold_rules  [corner_rules fast $out_dir]
estimate_by_extraction_rules $setup_rules
set_dont_use $dont_use_cells
price_workload_power $::env(PORT_VCD)
set_routing_layers -signal $signal_layers
hold_clock_tree

# ============================================================================
# Global route
# ============================================================================

foreach layer [array names layer_adjustments] {
    set_global_routing_layer_adjustment $layer $layer_adjustments($layer)
}
file delete -force $out_dir/5_1_congestion.rpt
global_route -congestion_report_file $out_dir/5_1_congestion.rpt -verbose
write_db $out_dir/5_1_global_route.odb

# Setup is read on the slow corner's wires, hold on the fast corner's.
proc report_slack {when} {
    estimate_by_extraction_rules $::hold_rules
    estimate_parasitics -global_routing
    set hold [sta::worst_slack -min]
    estimate_by_extraction_rules $::setup_rules
    estimate_parasitics -global_routing
    puts "global route: ${when}worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f $hold] ns"
}

report_slack ""

# ============================================================================
# Repair on the global routes
# ============================================================================

# The capture registers stay in the rows beside their pins while the other
# cells give way, through the repairs' own moves too. Free, one that the
# setup repair had sized up was moved a row beyond the capture rows at
# 160 MHz.
set capture_registers [memory_capture_registers]
foreach register $capture_registers { $register setPlacementStatus FIRM }

# Nets from one channel to another detour round the memories, which the
# placement's estimate did not see; the slew margin buffers them here.
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length

# Only a few ends miss the margin on the global routes. Left to size every
# cell together, the repair resized 3,810 cells (2,698 up) for eight ends
# at 160 MHz; here it changes the cells of the failing paths alone.
repair_timing -setup -setup_margin $setup_margin -few_cells

# Slack beyond the recovery margin is given back as smaller cells, on the
# slow corner's wires, ahead of the hold repair.
repair_timing -recover_power $recover_power -setup_margin $recover_margin
estimate_by_extraction_rules $hold_rules
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
estimate_by_extraction_rules $setup_rules
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/5_2_congestion.rpt
report_slack "after repair, "

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
foreach register $capture_registers { $register setPlacementStatus PLACED }
check_placement
connect_supplies
check_antennas -report_file $out_dir/5_global_route_antennas.rpt

# ============================================================================
# Result
# ============================================================================

write_db $out_dir/5_global_route.odb
write_guides $out_dir/5_global_route.guide
