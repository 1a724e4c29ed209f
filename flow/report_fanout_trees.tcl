# ============================================================================
# report_fanout_trees.tcl           Clear and scan_en tree depth and timing
# ============================================================================
# Reads ODB and MODE (func or shift) from the environment, with PARASITICS
# set to placement, global_routing or extracted, or taken from the stage's
# number. Global routes are estimated by the extraction rules, as their stage
# does. Exits 1 where a net, a load's path or a figure is missing.

source flow/settings.tcl
set timing_corners {slow fast}
source flow/common.tcl
source flow/extraction.tcl

set odb_file $::env(ODB)
set mode     $::env(MODE)
set stage    [file rootname [file tail $odb_file]]
read_db $odb_file
set ::clock_tree_built [expr {![string match 3_* $stage]}]
read_sdc constraints/rcu_$mode.sdc
load_layer_rc

if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
} elseif {[string match 6_* $stage]} {
    set parasitics extracted
} elseif {[string match 5_* $stage]} {
    set parasitics global_routing
} else {
    set parasitics placement
}
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing {
        estimate_by_extraction_rules $platform/rcx_patterns.rules
        estimate_parasitics -global_routing
    }
    extracted      { read_extraction [file rootname $odb_file]_fanout_trees_$mode }
    default        { error "report_fanout_trees: PARASITICS must be placement, global_routing or extracted" }
}
puts "fanout trees: $odb_file, mode $mode, $parasitics parasitics"

# ============================================================================
# Trees
# ============================================================================

# Buffers and inverters below a net, and its other loads with the number of
# them passed on the way
array set repeater {}
proc walk_tree {net depth} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![info exists ::repeater($master)]} {
            set library_cell [lindex [get_lib_cells $master] 0]
            set ::repeater($master) [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
        }
        if {!$::repeater($master)} {
            lappend ::tree_loads $pin
            lappend ::tree_depths $depth
            continue
        }
        incr ::tree_buffers
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set below [get_nets -quiet -of_objects $output]
        if {[llength $below]} { walk_tree $below [expr {$depth + 1}] }
    }
}

proc measure_tree {label net} {
    set ::tree_loads {}
    set ::tree_depths {}
    set ::tree_buffers 0
    walk_tree $net 0
    set count [llength $::tree_loads]
    if {!$count} { error "report_fanout_trees: $label has no loads" }
    set mean [expr {double([tcl::mathop::+ {*}$::tree_depths]) / $count}]
    puts [format "%s: net %s, %d loads, %d buffers, depth %d max, %.2f mean" \
        $label [get_full_name $net] $count $::tree_buffers [tcl::mathfunc::max {*}$::tree_depths] $mean]
    return $::tree_loads
}

# The clear net leaves the reset pipeline's test bypass, the one gate that
# the second stage's flop drives beside its scan path.
proc clear_root {} {
    set flop [get_cells -quiet {u_reset.stage_clear*}]
    if {[llength $flop] != 1} { error "report_fanout_trees: no single clear stage flop" }
    set ::tree_loads {}
    set ::tree_depths {}
    set ::tree_buffers 0
    walk_tree [get_nets -of_objects [get_pins -of_objects $flop -filter "direction == output"]] 0
    set gates {}
    foreach pin $::tree_loads {
        set cell [get_cells -of_objects $pin]
        if {![get_property [lindex [get_lib_cells [get_property $cell ref_name]] 0] is_sequential]} { lappend gates $cell }
    }
    if {[llength $gates] != 1} { error "report_fanout_trees: [llength $gates] gates behind the clear stage flop, not one" }
    get_nets -of_objects [get_pins -of_objects [lindex $gates 0] -filter "direction == output"]
}

set clear_loads [measure_tree clear [clear_root]]
set scan_port [get_ports -quiet scan_en]
if {![llength $scan_port]} { error "report_fanout_trees: no port scan_en" }
set scan_loads [measure_tree scan_en [get_nets -of_objects $scan_port]]

# ============================================================================
# Timing
# ============================================================================

# Worst slack at one corner over the loads: to each flop's pin, and through
# each gate's pin to the ends behind it
proc worst_slack_at {loads corner delay} {
    set flop_pins {}
    set gate_pins {}
    foreach pin $loads {
        set library_cell [lindex [get_lib_cells [get_property [get_cells -of_objects $pin] ref_name]] 0]
        if {[get_property $library_cell is_sequential]} { lappend flop_pins $pin } else { lappend gate_pins $pin }
    }
    set slacks {}
    if {[llength $flop_pins]} {
        set ends [find_timing_paths -to $flop_pins -scenes $corner -path_delay $delay \
            -group_path_count [expr {[llength $flop_pins] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $ends] != [llength $flop_pins]} {
            error "report_fanout_trees: [llength $ends] $corner $delay paths for [llength $flop_pins] flop pins"
        }
        lappend slacks {*}[lmap path $ends { get_property $path slack }]
    }
    foreach pin $gate_pins {
        set ends [find_timing_paths -through $pin -scenes $corner -path_delay $delay -group_path_count 1]
        if {![llength $ends]} { error "report_fanout_trees: no $corner $delay path through [get_full_name $pin]" }
        lappend slacks [get_property [lindex $ends 0] slack]
    }
    tcl::mathfunc::min {*}$slacks
}

# The latest arrival at a pin over both corners is the slow corner's.
proc report_loads {label loads checks} {
    set arrivals {}
    foreach pin $loads {
        set arrival [get_property $pin arrival_max]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "report_fanout_trees: no arrival at [get_full_name $pin]"
        }
        lappend arrivals $arrival
    }
    set early [tcl::mathfunc::min {*}$arrivals]
    set late  [tcl::mathfunc::max {*}$arrivals]
    puts [format "%s %s: arrival at the loads, slow corner, %.3f .. %.3f ns, spread %.3f ns" \
        $label $::mode $early $late [expr {$late - $early}]]

    lassign $checks max_check min_check
    foreach corner $::timing_corners {
        puts [format "%s %s %s: worst %s %+.3f ns, %s %+.3f ns" $label $::mode $corner \
            $max_check [worst_slack_at $loads $corner max] $min_check [worst_slack_at $loads $corner min]]
    }
}

report_loads clear $clear_loads {recovery removal}

# Each mode holds scan_en by case analysis. In shift mode the case is lifted
# here, so its switch between shift and capture is timed at the scan clock.
if {$mode eq "shift"} {
    unset_case_analysis $scan_port
    report_loads scan_en $scan_loads {setup hold}
} else {
    set paths [find_timing_paths -to $scan_loads -path_delay min_max -group_path_count 1]
    if {[llength $paths]} { error "report_fanout_trees: scan_en has timed paths in mode $mode" }
    puts "scan_en $mode: held by case analysis, no timed path to its loads"
}
