# ============================================================================
# report_clocks.tcl                 Clock latency, skew and port registers
# ============================================================================
# Reads ODB (or DEF) and MODE from the environment, with PARASITICS set to
# placement, global_routing or extracted. Exits 1 where a register on a port
# path lies outside the port-skew window at either corner.

source flow/settings.tcl
set timing_corners {slow fast}
source flow/common.tcl
source flow/extraction.tcl

if {[info exists ::env(DEF)]} {
    read_def $::env(DEF)
    set source_file $::env(DEF)
} else {
    read_db $::env(ODB)
    set source_file $::env(ODB)
}
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/rcu_$mode.sdc
load_layer_rc
switch $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { read_extraction [file rootname $source_file]_clocks_$mode }
    default        { error "report_clocks: PARASITICS must be placement, global_routing or extracted" }
}
set clock  [lindex [all_clocks] 0]
set period [get_property $clock period]

# ============================================================================
# Port registers
# ============================================================================

# Registers with a timed path from an input port or to an output port, under
# the mode's case analysis
proc path_ends {args} {
    with_output_to_variable text [list report_checks {*}$args -scenes slow -path_delay max \
        -group_path_count 100000 -format short]
    return $text
}

set port_registers {}
foreach port [all_inputs] {
    if {[get_full_name $port] eq "clk"} continue
    foreach {match name} [regexp -all -inline {Endpoint: (\S+)} [path_ends -from $port -endpoint_path_count 1]] {
        if {[llength [get_cells -quiet $name]]} { dict set port_registers $name 1 }
    }
}
foreach port [all_outputs] {
    foreach {match name} [regexp -all -inline {Startpoint: (\S+)} [path_ends -to $port -endpoint_path_count 1000]] {
        if {[llength [get_cells -quiet $name]]} { dict set port_registers $name 1 }
    }
}

# ============================================================================
# Latencies
# ============================================================================

proc summary {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

set failures 0
set pct_window [expr {[llength [lsearch -all -inline -not [lmap i [[block] getInsts] { [$i getMaster] isBlock }] 0]] ? 0.03 : 0.02}]
set abs_window [expr {$pct_window == 0.03 ? 0.5 : 0.3}]
set window     [expr {max($pct_window * $period, $abs_window)}]
puts [format "report_clocks: %s, mode %s, period %.3f ns, %d port registers, window %.3f ns" \
    $source_file $mode $period [dict size $port_registers] $window]

foreach corner $timing_corners {
    set flops  {}
    set macros {}
    set ports  {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
        set time [clock_latency $pin $corner]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $time
        } else {
            lappend flops $time
        }
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]] && ![[$inst getMaster] isBlock]} {
            lappend ports [list [get_full_name $pin] $time]
        }
    }
    lassign [summary $flops]  flop_min flop_mean flop_max
    lassign [summary $macros] macro_min macro_mean macro_max
    set all_min [expr {min($flop_min, $macro_min)}]
    set all_max [expr {max($flop_max, $macro_max)}]
    puts [format "%s %s: flops %d, latency %.3f .. %.3f ns, mean %.3f, skew %.3f" \
        $mode $corner [llength $flops] $flop_min $flop_max $flop_mean [expr {$flop_max - $flop_min}]]
    puts [format "%s %s: macros %d, latency %.3f .. %.3f ns, %.3f ns ahead of the flops' mean" \
        $mode $corner [llength $macros] $macro_min $macro_max [expr {$flop_mean - $macro_mean}]]
    puts [format "%s %s: flops and macros, latency %.3f .. %.3f ns, skew %.3f" \
        $mode $corner $all_min $all_max [expr {$all_max - $all_min}]]

    set worst 0.0
    set outside 0
    foreach entry $ports {
        lassign $entry name time
        set gap [expr {$time - $flop_mean}]
        if {abs($gap) > abs($worst)} { set worst $gap }
        if {abs($gap) > $window} {
            puts [format "%s %s: FAIL %s at %.3f ns, %+.3f ns from the mean" $mode $corner $name $time $gap]
            incr outside
        }
    }
    puts [format "%s %s: port registers %d, widest %+.3f ns from the mean, %d outside %.3f ns" \
        $mode $corner [llength $ports] $worst $outside $window]
    incr failures $outside
}

puts "report_clocks: $failures failed"
exit [expr {$failures ? 1 : 0}]
