# ============================================================================
# report_select_trees.tcl           Lane read-select trees into the file
# ============================================================================
# Reads ODB from the environment, with PARASITICS set to placement,
# global_routing or extracted, or taken from the stage's number. Times the
# func mode. Exits 1 where no select register, load or arrival is found.

source flow/settings.tcl
source flow/common.tcl
source flow/extraction.tcl

set odb_file $::env(ODB)
set stage    [file rootname [file tail $odb_file]]
read_db $odb_file
set ::clock_tree_built [expr {![string match 3_* $stage]}]
read_sdc constraints/rcu_func.sdc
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
    extracted      { read_extraction [file rootname $odb_file]_select_trees }
    default        { error "report_select_trees: PARASITICS must be placement, global_routing or extracted" }
}
puts "select trees: $odb_file, func mode, $parasitics parasitics, period $func_period ns"

# ============================================================================
# Registers
# ============================================================================

set registers [get_cells -quiet -hierarchical {*u_lane.read_select*}]
if {![llength $registers]} { error "report_select_trees: no lane read-select registers in $odb_file" }

# ============================================================================
# Trees
# ============================================================================

array set repeater {}
proc library_cell {cell} {
    lindex [get_lib_cells [get_property $cell ref_name]] 0
}

# Loads below a net through buffers and inverters, each with the number of
# them passed on the way. Scan inputs of the next flop on a chain are
# counted apart from the read-mux gates.
proc walk_tree {net depth} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![info exists ::repeater($master)]} {
            set cell_view [library_cell $cell]
            set ::repeater($master) [expr {[get_property $cell_view is_buffer] || [get_property $cell_view is_inverter]}]
        }
        if {$::repeater($master)} {
            incr ::tree_buffers
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set below [get_nets -quiet -of_objects $output]
            if {[llength $below]} { walk_tree $below [expr {$depth + 1}] }
        } elseif {[get_property [library_cell $cell] is_sequential]} {
            incr ::tree_scan_loads
        } else {
            lappend ::tree_loads $pin
            lappend ::tree_depths $depth
        }
    }
}

set total_loads   0
set total_buffers 0
set total_scan    0
set depth_max     0
set depth_sum     0
set delays        {}
set worst_delay   -1.0
set worst_name    ""
array set lane_buffers {}
array set lane_registers {}

foreach register $registers {
    set name   [get_full_name $register]
    set output [get_pins -of_objects $register -filter "direction == output"]
    set net    [get_nets -quiet -of_objects $output]
    if {![llength $net]} { error "report_select_trees: $name drives no net" }
    set ::tree_loads {}
    set ::tree_depths {}
    set ::tree_buffers 0
    set ::tree_scan_loads 0
    walk_tree $net 0
    if {![llength $::tree_loads]} { error "report_select_trees: $name reaches no read-mux gate" }

    set start [get_property $output arrival_max]
    if {![string is double -strict $start] || abs($start) > 1e6} { error "report_select_trees: no arrival at $name" }
    set latest $start
    foreach pin $::tree_loads {
        set arrival [get_property $pin arrival_max]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "report_select_trees: no arrival at [get_full_name $pin]"
        }
        set latest [expr {max($latest, $arrival)}]
    }
    set delay [expr {$latest - $start}]
    lappend delays $delay
    if {$delay > $worst_delay} {
        set worst_delay $delay
        set worst_name  $name
    }

    set depth [tcl::mathfunc::max {*}$::tree_depths]
    set depth_max [expr {max($depth_max, $depth)}]
    incr depth_sum $depth
    incr total_loads [llength $::tree_loads]
    incr total_buffers $::tree_buffers
    incr total_scan $::tree_scan_loads
    regexp {g_lane\[(\d+)\]} $name -> lane
    incr lane_buffers($lane) $::tree_buffers
    incr lane_registers($lane)
}

# ============================================================================
# Report
# ============================================================================

set count [llength $registers]
puts [format "select trees: %d registers in %d lanes, %d read-mux inputs, %.1f each, %d scan inputs" \
    $count [array size lane_registers] $total_loads [expr {double($total_loads) / $count}] $total_scan]
puts [format "select trees: %d buffers and inverters, depth %d max, %.2f mean" \
    $total_buffers $depth_max [expr {double($depth_sum) / $count}]]
foreach lane [lsort -integer [array names lane_registers]] {
    puts [format "select trees: lane %d, %d registers, %d buffers and inverters" \
        $lane $lane_registers($lane) $lane_buffers($lane)]
}
puts [format "select trees: delay from register output to latest read-mux input, slow corner, %.3f ns max, %.3f ns mean" \
    $worst_delay [expr {[tcl::mathop::+ {*}$delays] / $count}]]
puts "select trees: latest behind $worst_name"

# The worst setup path from the select registers, up to its first gate
# that is not a buffer or inverter
set paths [find_timing_paths -from $registers -path_delay max -group_path_count 1]
if {![llength $paths]} { error "report_select_trees: no setup path from the select registers" }
set path   [lindex $paths 0]
set points [get_property $path points]
set start  [get_property [lindex $points 0] arrival]
set series 0
set gate   ""
foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {$::repeater([get_property $cell ref_name])} {
        incr series
        continue
    }
    set gate $pin
    set reached [get_property $point arrival]
    break
}
if {$gate eq ""} { error "report_select_trees: the worst path from the select registers reaches no gate" }
puts [format "select trees: worst path %+.3f ns, from %s, %d buffers and inverters in series, %.3f ns from %.3f to %.3f ns at %s" \
    [get_property $path slack] [get_full_name [get_property [lindex $points 0] pin]] $series \
    [expr {$reached - $start}] $start $reached [get_full_name $gate]]
