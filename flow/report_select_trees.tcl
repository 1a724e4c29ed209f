# ============================================================================
# report_select_trees.tcl           Select trees of the lanes and detector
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
        estimate_by_extraction_rules [corner_rules slow [file dirname $odb_file]]
        estimate_parasitics -global_routing
    }
    extracted      { read_extraction [file rootname $odb_file]_select_trees }
    default        { error "report_select_trees: PARASITICS must be placement, global_routing or extracted" }
}
puts "select trees: $odb_file, func mode, $parasitics parasitics, period $func_period ns"

# ============================================================================
# Registers
# ============================================================================

set lane_registers [get_cells -quiet -hierarchical {*u_lane.read_select*}]
if {![llength $lane_registers]} { error "report_select_trees: no lane read-select registers in $odb_file" }
set detector_registers [get_cells -quiet -hierarchical {*u_det.read_select*}]
if {![llength $detector_registers]} { error "report_select_trees: no detector read-select registers in $odb_file" }
set write_registers [get_cells -quiet -hierarchical {*u_lane.write_valid* *u_lane.write_entry*}]
if {![llength $write_registers]} { error "report_select_trees: no lane write-select registers in $odb_file" }

# ============================================================================
# Trees
# ============================================================================

array set repeater {}
proc library_cell {cell} {
    lindex [get_lib_cells [get_property $cell ref_name]] 0
}

proc is_repeater {cell} {
    set master [get_property $cell ref_name]
    if {![info exists ::repeater($master)]} {
        set cell_view [library_cell $cell]
        set ::repeater($master) [expr {[get_property $cell_view is_buffer] || [get_property $cell_view is_inverter]}]
    }
    return $::repeater($master)
}

# The cell that drives a pin, seen back through buffers and inverters
proc source_cell {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return "" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} { return "" }
    set cell [get_cells -of_objects [lindex $driver 0]]
    if {[is_repeater $cell]} {
        return [source_cell [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    }
    return $cell
}

# A decode gate combines select registers and other decode gates alone, as
# the AND of a lane's two one-hot groups does, or the compare of a lane's
# write entry with an entry's number. The trees are followed through it to
# the muxes and clock gates.
array set decode {}
proc is_decode {cell} {
    set name [get_full_name $cell]
    if {[info exists ::decode($name)]} { return $::decode($name) }
    set ::decode($name) 0
    if {[get_property [library_cell $cell] is_sequential]} { return 0 }
    set found 1
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set source [source_cell $pin]
        if {$source eq ""} {
            set found 0
            break
        }
        if {![info exists ::select_register([get_full_name $source])] && ![is_decode $source]} {
            set found 0
            break
        }
    }
    set ::decode($name) $found
    return $found
}

# Loads below a net through buffers, inverters and decode gates, each with
# the number of buffers and inverters passed on the way. Scan inputs of the
# next flop on a chain are counted apart from the mux gates and clock-gate
# enables.
proc walk_tree {net depth} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[is_repeater $cell]} {
            set ::tree_buffers($name) 1
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set below [get_nets -quiet -of_objects $output]
            if {[llength $below]} { walk_tree $below [expr {$depth + 1}] }
        } elseif {[get_property [library_cell $cell] is_sequential] && [get_property $pin lib_pin_name] eq "SCD"} {
            incr ::tree_scan_loads
        } elseif {[is_decode $cell]} {
            set ::tree_decode($name) 1
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set below [get_nets -quiet -of_objects $output]
            if {[llength $below]} { walk_tree $below $depth }
        } else {
            lappend ::tree_loads $pin
            lappend ::tree_depths $depth
        }
    }
}

# One group of select registers: trees, delays and the worst setup path.
# Each register is named with its unit by the pattern given.
proc report_group {label unit_word unit_pattern registers} {
    array unset ::select_register
    foreach register $registers { set ::select_register([get_full_name $register]) 1 }
    array unset ::decode

    array set group_buffers {}
    array set group_decode {}
    array set group_loads {}
    array set unit_buffers {}
    array set unit_registers {}
    set total_scan  0
    set depth_max   0
    set depth_sum   0
    set delays      {}
    set worst_delay -1.0
    set worst_name  ""

    foreach register $registers {
        set name   [get_full_name $register]
        set output [get_pins -of_objects $register -filter "direction == output"]
        set net    [get_nets -quiet -of_objects $output]
        if {![llength $net]} { error "report_select_trees: $name drives no net" }
        set ::tree_loads {}
        set ::tree_depths {}
        array unset ::tree_buffers
        array unset ::tree_decode
        array set ::tree_buffers {}
        array set ::tree_decode {}
        set ::tree_scan_loads 0
        walk_tree $net 0
        if {![llength $::tree_loads]} { error "report_select_trees: $name reaches no mux gate" }

        set start [get_property $output arrival_max]
        if {![string is double -strict $start] || abs($start) > 1e6} { error "report_select_trees: no arrival at $name" }
        set latest $start
        foreach pin $::tree_loads {
            set arrival [get_property $pin arrival_max]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "report_select_trees: no arrival at [get_full_name $pin]"
            }
            set latest [expr {max($latest, $arrival)}]
            set group_loads([get_full_name $pin]) 1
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
        incr total_scan $::tree_scan_loads
        if {![regexp $unit_pattern $name -> unit]} { error "report_select_trees: no $unit_word in the name $name" }
        foreach buffer [array names ::tree_buffers] {
            set group_buffers($buffer) 1
            set unit_buffers($unit,$buffer) 1
        }
        foreach gate [array names ::tree_decode] { set group_decode($gate) 1 }
        incr unit_registers($unit)
    }

    # Report
    set count [llength $registers]
    set loads [array size group_loads]
    puts [format "select trees: %s%d registers in %d %ss, %d mux and enable inputs, %.1f each, %d scan inputs" \
        $label $count [array size unit_registers] $unit_word $loads [expr {double($loads) / $count}] $total_scan]
    puts [format "select trees: %s%d buffers and inverters, depth %d max, %.2f mean" \
        $label [array size group_buffers] $depth_max [expr {double($depth_sum) / $count}]]
    if {[array size group_decode]} {
        puts [format "select trees: %s%d decode gates, %.1f mux and enable inputs each" \
            $label [array size group_decode] [expr {double($loads) / [array size group_decode]}]]
    }
    foreach unit [lsort -integer [array names unit_registers]] {
        puts [format "select trees: %s%s %d, %d registers, %d buffers and inverters" \
            $label $unit_word $unit $unit_registers($unit) [llength [array names unit_buffers $unit,*]]]
    }
    puts [format "select trees: %sdelay from register output to latest mux or enable input, slow corner, %.3f ns max, %.3f ns mean" \
        $label $worst_delay [expr {[tcl::mathop::+ {*}$delays] / $count}]]
    puts "select trees: ${label}latest behind $worst_name"

    # The worst setup path from the registers, up to its first gate that is
    # not a buffer, inverter or decode gate
    set paths [find_timing_paths -from $registers -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "report_select_trees: no setup path from the ${label}select registers" }
    set path   [lindex $paths 0]
    set points [get_property $path points]
    set start  [get_property [lindex $points 0] arrival]
    set series 0
    set decode_series 0
    set gate   ""
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {[is_repeater $cell]} {
            incr series
            continue
        }
        if {[info exists group_decode([get_full_name $cell])]} {
            incr decode_series
            continue
        }
        set gate $pin
        set reached [get_property $point arrival]
        break
    }
    if {$gate eq ""} { error "report_select_trees: the worst path from the ${label}select registers reaches no gate" }
    set decode_text [expr {$decode_series ? ", $decode_series decode gates" : ""}]
    puts [format "select trees: %sworst path %+.3f ns, from %s, %d buffers and inverters in series%s, %.3f ns from %.3f to %.3f ns at %s" \
        $label [get_property $path slack] [get_full_name [get_property [lindex $points 0] pin]] $series $decode_text \
        [expr {$reached - $start}] $start $reached [get_full_name $gate]]
}

# ============================================================================
# Report
# ============================================================================

report_group "" lane {g_lane\[(\d+)\]} $lane_registers
report_group "detector, " port {u_det\.read_select(\d)} $detector_registers
report_group "write, " lane {g_lane\[(\d+)\]} $write_registers
