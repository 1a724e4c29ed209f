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
price_workload_power $::env(PORT_VCD)
set_routing_layers -signal $signal_layers

# ============================================================================
# Differential unit
# ============================================================================

# The differential unit's antenna select joins the words captured in
# channels A and B. Under the placer's straight-line wire model its gates
# belong over the memories between the two channels, and the legalizer then
# puts them into the capture rows. The unit is therefore held to a region
# west of the sample memories, across the two channel mouths. Its cells are
# its registers and every gate whose loads all belong to it.
proc feeds_only {inst members} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} { return 0 }
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            if {![dict exists $members [[$load getInst] getName]]} { return 0 }
            incr loads
        }
    }
    expr {$loads > 0}
}

# Registers whose names match the patterns, and every gate whose loads all
# belong to them
proc unit_cells {patterns} {
    set members [dict create]
    foreach inst [[block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { dict set members [$inst getName] $inst }
        }
    }
    set queue [dict values $members]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                set name [$cell getName]
                if {[dict exists $members $name] || [string first . $name] >= 0} continue
                if {[[$cell getMaster] getType] ne "CORE" || ![feeds_only $cell $members]} continue
                dict set members $name $cell
                lappend queue $cell
            }
        }
    }
    return $members
}

# The memory self-test's ports A and B compare the same capture registers
# and join the unit's region. Placed by their wires alone, the ports stood
# in the middle band, 200 to 800 um from the capture registers, and their
# compares then ran through long repair chains.
set diff_cells [unit_cells {u_diff.* u_mbist_a.* u_mbist_b.*}]

set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set row_origin [[[block] getCoreArea] yMin]

# Region of row stripes west of a memory group, with a free row between
# stripes, sized to hold the cells at diff_density
proc hold_in_stripes {name cells region_east first_row last_row} {
    global row_height site_width row_origin diff_density diff_stripe_rows
    set area 0
    foreach inst $cells {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set stripes {}
    for {set row $first_row} {$row < $last_row} {incr row [expr {$diff_stripe_rows + 1}]} {
        lappend stripes [list $row [expr {min($row + $diff_stripe_rows, $last_row)}]]
    }
    set stripe_height 0
    foreach stripe $stripes { incr stripe_height [expr {([lindex $stripe 1] - [lindex $stripe 0]) * $row_height}] }
    set region_width [expr {double($area) / $diff_density / $stripe_height}]
    set region_west  [expr {$region_east - int(ceil($region_width / $site_width)) * $site_width}]

    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    foreach stripe $stripes {
        lassign $stripe low high
        odb::dbBox_create $region $region_west [expr {$row_origin + $low * $row_height}] \
            $region_east [expr {$row_origin + $high * $row_height}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells { $group addInst $inst }
    puts [format "place: %s %d cells, %.0f um2, region x %.2f .. %.2f y %.2f .. %.2f in %d stripes" \
        $name [llength $cells] [expr {$area / pow([[block] getDbUnitsPerMicron], 2)}] \
        [microns $region_west] [microns $region_east] [microns [expr {$row_origin + $first_row * $row_height}]] \
        [microns [expr {$row_origin + $last_row * $row_height}]] [llength $stripes]]
}

# The region spans from the south edge of channel B to the north edge of
# channel A and ends a halo short of the memories, and its width holds the
# unit's cells at diff_density. It is cut into stripes of rows with a free
# row between, since the placer and the legalizer keep every cell outside
# the group out of it, and the clock, tree and repair buffers of the unit
# need sites among its cells. In one solid block those buffers stood in the
# channel mouths, whose route then overflowed.
set samples {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $sample_memory} { lappend samples $inst }
}
hold_in_stripes diff [dict values $diff_cells] \
    [expr {[tcl::mathfunc::min {*}[lmap inst $samples { [$inst getBBox] xMin }]] - [dbu $macro_halo]}] \
    [expr {int(ceil(double([tcl::mathfunc::min {*}[lmap inst $samples { [$inst getBBox] yMax }]] - $row_origin) / $row_height))}] \
    [expr {int(floor(double([tcl::mathfunc::max {*}[lmap inst $samples { [$inst getBBox] yMin }]] - $row_origin) / $row_height))}]

# ============================================================================
# Sign memory inputs
# ============================================================================

# The registers that drive the sign memories' inputs serve pins in channel
# C, but their logic lies in the middle band. Under the straight-line model
# they and their repair buffers stood north of u_sign.u_ram0 and every net
# went round the memory's west end, up to 2 mm for 0.3 mm of half-perimeter.
# They are held in stripes of channel C's rows west of its mouth, so that
# their nets and buffers run along the channel.
set sign_memories {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_sign.* [$inst getName]]} { lappend sign_memories $inst }
}
set sign_registers [dict create]
foreach memory $sign_memories {
    foreach iterm [$memory getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} continue
        while {1} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
            }
            if {$driver eq "" || ![string match {sg13g2_[bi][un][fv]_*} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$driver ne "" && [[$driver getMaster] isSequential]} { dict set sign_registers [$driver getName] $driver }
    }
}

# Edges of the channel that a memory's pins open onto: from its top to the
# next memory above where its pins face north, from the next memory below
# to its bottom where they face south
proc pin_channel {memory} {
    set box [$memory getBBox]
    set south [[[block] getCoreArea] yMin]
    set north [[[block] getCoreArea] yMax]
    foreach other [[block] getInsts] {
        if {![[$other getMaster] isBlock] || $other eq $memory} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax]} { set north [expr {min($north, [$other_box yMin])}] }
        if {[$other_box yMax] <= [$box yMin]} { set south [expr {max($south, [$other_box yMax])}] }
    }
    if {[$memory getOrient] eq "MX"} { return [list [$box yMax] $north] }
    return [list $south [$box yMin]]
}
lassign [pin_channel [lindex $sign_memories 0]] sign_south sign_north
hold_in_stripes sign_inputs [dict values $sign_registers] \
    [expr {[tcl::mathfunc::min {*}[lmap inst $sign_memories { [$inst getBBox] xMin }]] - [dbu $macro_halo]}] \
    [expr {int(ceil(double($sign_south - $row_origin) / $row_height))}] \
    [expr {int(floor(double($sign_north - $row_origin) / $row_height))}]

# ============================================================================
# Self-test ports of the code-table and statistics memories
# ============================================================================

# Port C compares channel C's capture registers. The rows of channel C west
# of its mouth hold the sign memories' input registers, so the port is held
# in stripes of the rows beside u_sign.u_ram0, just north of the mouth.
set table_upper [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $sign_memories] 0]
hold_in_stripes table_port [dict values [unit_cells u_mbist_c.*]] \
    [expr {[[$table_upper getBBox] xMin] - [dbu $macro_halo]}] \
    [expr {int(ceil(double([[$table_upper getBBox] yMin] - $row_origin) / $row_height))}] \
    [expr {int(floor(double([[$table_upper getBBox] yMax] - $row_origin) / $row_height))}]

# Port D compares the statistics memory's capture registers, which face
# channel D, and is held in stripes of that channel's rows west of its mouth.
# Where the statistics memory faces the code table across one channel, the
# sign memory's input registers take those rows, and the port is held in the
# rows beside the statistics memory, just south of the mouth.
set statistics_memory [[block] findInst u_cinr.u_ram.u_macro]
lassign [pin_channel $statistics_memory] statistics_south statistics_north
if {$statistics_south == $sign_south} {
    set statistics_box [$statistics_memory getBBox]
    set statistics_south [$statistics_box yMin]
    set statistics_north [$statistics_box yMax]
} else {
    set statistics_south [expr {$statistics_south + [dbu $macro_halo]}]
    set statistics_north [expr {$statistics_north - [dbu $macro_halo]}]
}
hold_in_stripes statistics_port [dict values [unit_cells u_mbist_d.*]] \
    [expr {[[$statistics_memory getBBox] xMin] - [dbu $macro_halo]}] \
    [expr {int(ceil(double($statistics_south - $row_origin) / $row_height))}] \
    [expr {int(floor(double($statistics_north - $row_origin) / $row_height))}]

# ============================================================================
# First placement
# ============================================================================

global_placement -density $place_density {*}[placement_seed]
source flow/capture.tcl
write_db $out_dir/3_1_global.odb

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl
write_db $out_dir/3_2_scan_stitch.odb
source flow/spare_cells.tcl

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
global_placement -skip_initial_place -timing_driven -density $place_density {*}[placement_seed]
foreach name $fanout_nets { unset_dont_touch [get_nets $name] }
buffer_ports
write_db $out_dir/3_3_global_timing.odb

# ============================================================================
# Repair and legalize
# ============================================================================

estimate_parasitics -placement
repair_design_case_ports

# The capture registers stay in the rows beside their pins, on the nearest
# row and free site clear of the channel keep-outs, while the other cells
# give way. Freed, the legalizer moved some to the far side of their memory,
# and the fanout trees cut by channel then crossed the memory until the
# clock tree stage put them back.
set keep_outs [lmap blockage [[block] getBlockages] { $blockage getBBox }]
proc kept_out {x_low y_low x_high y_high} {
    foreach box $::keep_outs {
        if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} { return 1 }
    }
    return 0
}
set rows {}
foreach row [[block] getRows] {
    lassign [$row getOrigin] row_x row_y
    lappend rows [list $row_y $row_x [[$row getBBox] xMax] [$row getOrient] [[$row getSite] getWidth]]
}
array set taken {}
foreach register $capture_registers {
    lassign [$register getLocation] x y
    set width [[$register getMaster] getWidth]
    set candidates {}
    foreach entry $rows {
        lassign $entry row_y row_x row_end
        if {$x < $row_x || $x + $width > $row_end} continue
        lappend candidates [list [expr {abs($row_y - $y)}] {*}$entry]
    }
    set placed 0
    foreach entry [lsort -integer -index 0 $candidates] {
        lassign $entry distance row_y row_x row_end orient site
        set free_x [expr {$row_x + (($x - $row_x) / $site) * $site}]
        if {![info exists taken($row_y)]} { set taken($row_y) {} }
        foreach span [lsort -integer -index 0 $taken($row_y)] {
            lassign $span start end
            if {$free_x < $end && $free_x + $width > $start} { set free_x $end }
        }
        if {$free_x + $width > $row_end} continue
        if {[kept_out $free_x $row_y [expr {$free_x + $width}] [expr {$row_y + $row_height}]]} continue
        lappend taken($row_y) [list $free_x [expr {$free_x + $width}]]
        $register setPlacementStatus PLACED
        $register setOrient $orient
        $register setLocation $free_x $row_y
        $register setPlacementStatus FIRM
        set placed 1
        break
    }
    if {!$placed} { error "place: no free row for [$register getName] beside its memory pin" }
}

# The trees are cut on legal places: the global placement leaves cells over
# the channels' keep-outs, which the legalizer then moves out of the channel.
# The keep-outs are then taken out, as the clock tree stage does for its hold
# cells, so that the tree buffers of the capture registers stand beside them
# in the channel. In the full capture rows the legalizer moved them into the
# next channel and across the memory.
detailed_placement
foreach blockage [[block] getBlockages] { odb::dbBlockage_destroy $blockage }
set tree_index 0
foreach name $fanout_nets {
    build_fanout_tree $name fanout_[incr tree_index]
}
puts "place: $held_tree_spaced held tree nets with double spacing"

# A tree buffer whose cluster centre lies over a memory has loads on both
# sides of it. The legalizer put one such buffer of the clear tree into
# channel C, and its net went round the memory's west end for 1.2 mm, with
# a noise warning. Such buffers are moved to the memory's west end, from
# where both sides are reached without a detour.
set memory_boxes {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memory_boxes [$inst getBBox] }
}
set moved_buffers 0
foreach inst [[block] getInsts] {
    if {![string match fanout_*_tree_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach memory $memory_boxes {
        if {$x <= [$memory xMin] || $x >= [$memory xMax] || $y <= [$memory yMin] || $y >= [$memory yMax]} continue
        $inst setLocation [expr {[$memory xMin] - 2 * [dbu $macro_halo] - [$box dx]}] [$box yMin]
        incr moved_buffers
        break
    }
}
puts "place: $moved_buffers tree buffers moved off the memories"
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement

# Setup repair on the legal placement, then slew and load once more
estimate_parasitics -placement
repair_timing -setup
repair_design_case_ports
detailed_placement
check_placement
foreach register $capture_registers { $register setPlacementStatus PLACED }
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
