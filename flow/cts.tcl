# ============================================================================
# cts.tcl                           Clock tree and functional repair
# ============================================================================

source flow/settings.tcl
set timing_corners {slow fast}
source flow/common.tcl

set in_dir     $::env(IN_DIR)
set out_dir    $::env(OUT_DIR)

read_db $in_dir/3_place.odb
read_sdc $sdc_file
load_layer_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ============================================================================
# Channels
# ============================================================================

# The hold delay cells of the memory inputs belong in the channels, so the
# channels' placement blockages are taken out.
foreach blockage [[block] getBlockages] { odb::dbBlockage_destroy $blockage }

# The placement's legalizer moved some capture registers far from their
# memory pins, once to the far side of the memory, where logic had taken the
# rows beside the pins. They are put back at their pins and held there while
# the other cells give way.
source flow/capture.tcl

# Each register is held on the nearest row and site, beside the registers
# already held there.
set rows {}
foreach row [[block] getRows] {
    lassign [$row getOrigin] row_x row_y
    set box [$row getBBox]
    lappend rows [list $row_y $row_x [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
array set taken {}
foreach register $capture_registers {
    lassign [$register getLocation] x y
    set width [[$register getMaster] getWidth]
    set best {}
    foreach entry $rows {
        lassign $entry row_y row_x row_end
        if {$x < $row_x || $x + $width > $row_end} continue
        if {![llength $best] || abs($row_y - $y) < abs([lindex $best 0] - $y)} { set best $entry }
    }
    lassign $best row_y row_x row_end orient site
    set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
    if {![info exists taken($row_y)]} { set taken($row_y) {} }
    foreach span [lsort -integer -index 0 $taken($row_y)] {
        lassign $span start end
        if {$x < $end && $x + $width > $start} { set x $end }
    }
    lappend taken($row_y) [list $x [expr {$x + $width}]]
    $register setPlacementStatus PLACED
    $register setOrient $orient
    $register setLocation $x $row_y
    $register setPlacementStatus FIRM
}
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size {*}[clock_tree_limits $clock_max_skew]

# The tree builder may put its root buffer among the sinks and leave the
# port to drive the wire to it (550 um and 66 fF on one layout), which
# lengthens the insertion delay and loads the top's clock net. The root
# buffer is moved beside the pin, so the port drives one input.
set clock_port [[block] findBTerm clk]
set pin_box    [$clock_port getBBox]
set pin_y      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach iterm [[$clock_port getNet] getITerms] {
    set root [$iterm getInst]
    $root setLocation [dbu $core_margin_x] $pin_y
    puts "clock root: [$root getName] moved beside the clock pin"
}
detailed_placement
source flow/macro_clock.tcl

# Later repairs keep the tree as it now stands, with the memories' lead.
hold_clock_tree
report_cts
write_db $out_dir/4_1_tree.odb

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach register $capture_registers { $register setPlacementStatus PLACED }
check_placement
connect_supplies
write_db $out_dir/4_2_func_repair.odb

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
