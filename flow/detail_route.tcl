# ============================================================================
# detail_route.tcl                  Detailed route, fill and checks
# ============================================================================

source flow/settings.tcl
set timing_corners {slow fast}
source flow/common.tcl

set in_dir     $::env(IN_DIR)
set out_dir    $::env(OUT_DIR)

read_db $in_dir/5_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
load_layer_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
hold_clock_tree

# ============================================================================
# Detailed route
# ============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out_dir/6_1_route_drc.rpt -verbose 1
write_db $out_dir/6_1_route.odb

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
connect_supplies
check_placement
write_db $out_dir/6_2_fill.odb

# ============================================================================
# Checks
# ============================================================================

set antenna_violations [check_antennas -report_file $out_dir/6_2_fill_antennas.rpt]
puts "route: $antenna_violations antenna violations"
check_power_grid -net VDD
check_power_grid -net VSS
