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
price_workload_power $::env(PORT_VCD)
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

# ============================================================================
# Spare flop clock gates
# ============================================================================

# The spare flops hang on clock gates that stay shut, so that their branches
# of the tree never switch. Each gate serves the spare flops of one patch
# and a flop of its own, held in clear, whose output drives the gate's
# enable. The timer can't see that flop's value, so it times the spare flops
# as clocked, as they will be once a metal change ties an enable high.
set spare_flops {}
foreach inst [[block] getInsts] {
    if {[string match spare_g* [$inst getName]] && [[$inst getMaster] isSequential]} { lappend spare_flops $inst }
}

# Patches by halving the flops across the wider side, as many patches as
# the gate's loads require
proc split_patch {flops count} {
    if {$count == 1} { return [list $flops] }
    set xs [lmap inst $flops { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $flops { lindex [$inst getLocation] 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] [lmap inst $flops { list {*}[$inst getLocation] $inst }]]
    set sorted [lmap entry $sorted { lindex $entry 2 }]
    set low_count [expr {$count / 2}]
    set low_size  [expr {round(double([llength $flops]) * $low_count / $count)}]
    concat [split_patch [lrange $sorted 0 [expr {$low_size - 1}]] $low_count] \
        [split_patch [lrange $sorted $low_size end] [expr {$count - $low_count}]]
}

set patch_size [expr {$spare_gate_loads - 1}]
set patches    [split_patch $spare_flops [expr {([llength $spare_flops] + $patch_size - 1) / $patch_size}]]
set gate_master [[ord::get_db] findMaster $spare_clock_gate]
set flop_master [[ord::get_db] findMaster [lindex $spare_group 0]]
set tie_master  [[ord::get_db] findMaster $spare_tie]
set index 0
foreach patch $patches {
    if {[llength $patch] > $patch_size} { error "spare clock gates: a patch of [llength $patch] flops" }
    set prefix    [format spare_gate%02d $index]
    set gate      [odb::dbInst_create [block] $gate_master $prefix]
    set hold      [odb::dbInst_create [block] $flop_master ${prefix}_hold]
    set tie       [odb::dbInst_create [block] $tie_master ${prefix}_tie]
    set gated_net [odb::dbNet_create [block] ${prefix}_clk]
    set hold_net  [odb::dbNet_create [block] ${prefix}_enable]
    set low_net   [odb::dbNet_create [block] ${prefix}_low]
    $gated_net setSigType CLOCK

    [$gate findITerm CLK]  connect [[[block] findBTerm clk] getNet]
    [$gate findITerm GATE] connect $hold_net
    [$gate findITerm SCE]  connect $low_net
    [$gate findITerm GCLK] connect $gated_net
    [$hold findITerm Q]    connect $hold_net
    [$hold findITerm CLK]  connect $gated_net
    foreach pin {D SCD SCE RESET_B} { [$hold findITerm $pin] connect $low_net }
    [$tie findITerm L_LO]  connect $low_net
    foreach flop $patch {
        set clock_pin [$flop findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $gated_net
    }

    # The new cells start at the patch's centre and the legalizer finds
    # them room.
    set x [expr {round([tcl::mathop::+ {*}[lmap flop $patch { lindex [$flop getLocation] 0 }]] / double([llength $patch]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap flop $patch { lindex [$flop getLocation] 1 }]] / double([llength $patch]))}]
    foreach inst [list $gate $hold $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set_dont_touch [get_cells [$tie getName]]
    set_dont_touch [get_nets [$low_net getName]]
    incr index
}
puts "spare clock gates: [llength $patches] gates for [llength $spare_flops] spare flops"
detailed_placement

# ============================================================================
# Clock tree
# ============================================================================

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size {*}[clock_tree_limits $clock_max_skew $clock_max_slew]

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
