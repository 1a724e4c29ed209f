# ============================================================================
# eco.tcl                           Repair on extracted wires, one mode
# ============================================================================

source flow/settings.tcl
set timing_corners {slow fast}
source flow/common.tcl
source flow/extraction.tcl

set in_dir  $::env(IN_DIR)
set out_dir $::env(OUT_DIR)
set mode    $::env(MODE)
set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)

read_db $in_dir/$input.odb
set ::clock_tree_built 1
read_sdc constraints/rcu_$mode.sdc
load_layer_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
hold_clock_tree

# ============================================================================
# Extraction at the sign-off corners
# ============================================================================

read_extraction $out_dir/$output

proc report_violations {when} {
    set setup  [sta::worst_slack -max]
    set hold   [sta::worst_slack -min]
    set slew   [sta::max_slew_violation_count]
    set cap    [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    puts [format "eco: %s: %s, worst setup slack %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout violations" \
        $::mode $when $setup $hold $slew $cap $fanout]
    foreach corner $::timing_corners {
        puts [format "eco: %s: %s, %s corner, worst setup slack %.3f ns, hold %.3f ns" $::mode $when $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    list $setup $hold [expr {$slew + $cap + $fanout}]
}

lassign [report_violations "extracted"] setup_slack hold_slack electrical

# ============================================================================
# Repair
# ============================================================================

proc cell_state {} {
    set state {}
    foreach inst [[block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {} {
    set pins {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# Cells added, removed, resized and moved from one state to another
proc changes {before after} {
    set added   [llength [lmap name [dict keys $after] { if {[dict exists $before $name]} continue; set name }]]
    set removed [llength [lmap name [dict keys $before] { if {[dict exists $after $name]} continue; set name }]]
    set resized 0
    set moved   0
    dict for {name state} $after {
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master location orient
        if {[lindex $state 0] ne $master} { incr resized }
        if {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} { incr moved }
    }
    list $added $removed $resized $moved
}

proc repair {kind needed reason args} {
    if {!$needed} {
        puts "eco: $::mode: $kind: $reason, no repair"
        return 0
    }
    set before [cell_state]
    {*}$args
    lassign [changes $before [cell_state]] added removed resized
    puts "eco: $::mode: $kind: $added cells added, $removed removed, $resized resized"
    expr {$added + $removed + $resized}
}

set needed [expr {$electrical > 0 || $setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin}]
if {$needed} {
    remove_fillers
    set cells_before [cell_state]
    set pins_before  [net_pins]
    global_route -start_incremental
}

# The ECO's legalization moves a resized cell, so the capture registers are
# kept at their size and place beside their pins.
foreach register [memory_capture_registers] { $register setDoNotTouch 1 }

set changed 0
incr changed [repair "slew, capacitance and fanout" [expr {$electrical > 0}] "no net over a limit" \
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -max_wire_length $max_wire_length]
incr changed [repair setup [expr {$setup_slack < $eco_setup_margin}] \
    [format "worst slack %.3f ns against a margin of %.3f ns" $setup_slack $eco_setup_margin] \
    size_setup_in_place $eco_setup_margin]

# Buffering only where sizing leaves setup under the floor, taken back where
# it adds more cells than an ECO may
set sized_slack [sta::worst_slack -max]
set floor_state [format "worst slack %.3f ns against a floor of %.3f ns" $sized_slack $eco_setup_floor]
if {$sized_slack < $eco_setup_floor} {
    begin_layout_trial
    set trial_before [cell_state]
    repair_setup_in_place $eco_setup_floor
    lassign [changes $trial_before [cell_state]] added removed resized
    if {$added > $eco_cell_limit} {
        end_layout_trial undo
        puts "eco: $mode: setup floor: $floor_state, $added cells added over the limit of $eco_cell_limit, taken back"
    } else {
        end_layout_trial keep
        puts "eco: $mode: setup floor: $floor_state, $added cells added, $removed removed, $resized resized"
        incr changed [expr {$added + $removed + $resized}]
    }
} else {
    puts "eco: $mode: setup floor: $floor_state, no repair"
}

incr changed [repair hold [expr {$hold_slack < $eco_hold_margin}] \
    [format "worst slack %.3f ns against a margin of %.3f ns" $hold_slack $eco_hold_margin] \
    repair_hold_in_place $eco_hold_margin]

if {$changed} {
    # Cells that the repairs left alone are locked while the new and resized
    # ones are legalized, so that no other wire needs rerouting.
    set status {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        set placement [$inst getPlacementStatus]
        if {$placement in {FIXED LOCKED COVER}} continue
        dict set status $name $placement
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name placement} $status { [[block] findInst $name] setPlacementStatus $placement }
    check_placement

    # Nets whose pins changed, moved or were resized lose their wires.
    set cells_after [cell_state]
    lassign [changes $cells_before $cells_after] added removed resized moved
    set changed_cells {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { dict set changed_cells $name 1 }
    }
    set rerouted 0
    dict for {net pins} [net_pins] {
        set touched [expr {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins}]
        foreach pin $pins {
            if {[dict exists $changed_cells [lindex $pin 0]]} { set touched 1 }
        }
        if {!$touched} continue
        set wire [[[block] findNet $net] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }

    # Incremental route
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    set drc_report $out_dir/${output}_drc.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
    set file [open $drc_report]
    set routing_violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file

    filler_placement $fill_cells
    connect_supplies
    check_placement
    set antenna_violations [check_antennas -report_file $out_dir/${output}_antennas.rpt]
    puts "eco: $mode: route: $added cells added, $removed removed, $resized resized, $moved moved,\
        $rerouted nets rerouted, $routing_violations routing and $antenna_violations antenna violations"
    report_violations "repaired, new wires estimated"
    if {$routing_violations || $antenna_violations} {
        error "eco: $mode: the incremental route left violations"
    }
} else {
    # A repair that found nothing to change leaves the wires as they were.
    if {$needed} {
        global_route -end_incremental
        filler_placement $fill_cells
        connect_supplies
    }
    puts "eco: $mode: no change"
}

# ============================================================================
# Result
# ============================================================================

write_db      $out_dir/$output.odb
write_def     $out_dir/$output.def
write_verilog $out_dir/$output.v
