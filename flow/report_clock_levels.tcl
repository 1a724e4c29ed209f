# ============================================================================
# report_clock_levels.tcl           Clock tree levels by sink class
# ============================================================================
# Reads ODB from the environment, with PARASITICS set to placement,
# global_routing or extracted, or taken from the stage's number. Exits 1
# where the tree can't be traced from the clock port or a class has no sinks.

source flow/settings.tcl
set timing_corners {slow fast}
source flow/common.tcl
source flow/extraction.tcl

set odb_file $::env(ODB)
set stage    [file rootname [file tail $odb_file]]
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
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
    extracted      { read_extraction [file rootname $odb_file]_clock_levels }
    default        { error "report_clock_levels: PARASITICS must be placement, global_routing or extracted" }
}
puts "clock levels: $odb_file, $parasitics parasitics"

# ============================================================================
# Trace
# ============================================================================

# Each input on a clock net is a buffer or inverter of the tree, the clock
# input of a clock gate, or a sink: the clock pin of a register or memory.
# Anything else stops the trace.
array set kind {}
proc cell_kind {master} {
    if {[info exists ::kind($master)]} { return $::kind($master) }
    set library_cell [lindex [get_lib_cells -quiet $master] 0]
    if {$library_cell eq ""} {
        set ::kind($master) other
    } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        set ::kind($master) repeater
    } elseif {[get_property $library_cell is_clock_gate]} {
        set ::kind($master) gate
    } else {
        set ::kind($master) other
    }
    return $::kind($master)
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Register clock pins by name, as the database spells it without escapes
array set register_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set register_clock([get_full_name $pin]) $pin
}

proc sink_class {inst gates} {
    if {[[$inst getMaster] isBlock]} { return memory }
    if {[string match spare_g* [$inst getName]]} { return spare }
    if {$gates} { return gated }
    return plain
}

# Sinks as {name class buffers}, the tree's buffers as {inst level classes
# driven_buffers driven_sinks}. Returns the classes below the net and the
# number of buffers and sinks (gates included) on it.
set sinks    {}
set buffers  {}
set untraced {}
proc walk {net level gates} {
    set classes        {}
    set driven_buffers 0
    set driven_sinks   0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
        set cell   [cell_kind [$master getName]]
        if {[info exists ::register_clock($name)]} {
            set class [sink_class $inst $gates]
            lappend ::sinks [list $name $class $level]
            dict set classes $class 1
            incr driven_sinks
            continue
        }
        if {$cell ne "gate" && ([$master isSequential] || [$master isBlock])} {
            lappend ::untraced "$name, a register pin other than its clock"
            continue
        }
        set below [output_net $inst]
        switch $cell {
            repeater {
                if {$below eq "NULL"} {
                    lappend ::untraced "[$inst getName], a buffer without a load"
                    continue
                }
                set index [llength $::buffers]
                lappend ::buffers [list $inst [expr {$level + 1}] {} 0 0]
                lassign [walk $below [expr {$level + 1}] $gates] below_classes below_buffers below_sinks
                lset ::buffers $index 2 [dict keys $below_classes]
                lset ::buffers $index 3 $below_buffers
                lset ::buffers $index 4 $below_sinks
                set classes [dict merge $classes $below_classes]
                incr driven_buffers
            }
            gate {
                if {[[$iterm getMTerm] getName] ne "CLK" || $below eq "NULL"} {
                    lappend ::untraced "$name, a clock gate pin other than its clock"
                    continue
                }
                set classes [dict merge $classes [lindex [walk $below $level [expr {$gates + 1}]] 0]]
                incr driven_sinks
            }
            default {
                lappend ::untraced "$name ([$master getName]) on the clock"
            }
        }
    }
    list $classes $driven_buffers $driven_sinks
}

set clock_port [[block] findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "report_clock_levels: no clock port clk or no net on it"
}
walk [$clock_port getNet] 0 0
if {![llength $buffers]} {
    error "report_clock_levels: no clock tree, the clock port drives its [llength $sinks] sinks directly"
}
foreach line $untraced { puts "clock levels: FAIL $line" }
set failures [llength $untraced]

# Register clock pins that the trace did not reach
set traced [llength $sinks]
if {$traced != [array size register_clock]} {
    puts "clock levels: FAIL [expr {[array size register_clock] - $traced}] register clock pins not reached from the clock port"
    incr failures
}

# ============================================================================
# Levels by class
# ============================================================================

set classes {plain gated memory spare}
array set class_label {
    plain  "plain registers"
    gated  "gated registers"
    memory "memories"
    spare  "spare flops"
}
foreach class $classes {
    set levels($class)    {}
    set latencies($class) {}
}
foreach entry $sinks {
    lassign $entry name class level
    lappend levels($class)    $level
    lappend latencies($class) [clock_latency $register_clock($name) slow]
}

proc summary {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}] [lindex $sorted end]
}

# Buffers that serve one class alone
array set own {}
foreach class $classes { set own($class) 0 }
foreach entry $buffers {
    set below [lindex $entry 2]
    if {[llength $below] == 1} { incr own($below) }
}

puts "clock levels: buffers from the port to the pin, clock gates not counted; latency at the slow corner"
puts [format "%-16s %6s %6s %6s %6s %9s %9s %9s %6s" \
    class sinks "buf min" mean max "lat min" mean max own]
foreach class $classes {
    if {![llength $levels($class)]} {
        puts "clock levels: FAIL no sinks among the $class_label($class)"
        incr failures
        continue
    }
    lassign [summary $levels($class)]    level_min level_mean level_max
    lassign [summary $latencies($class)] time_min time_mean time_max
    puts [format "%-16s %6d %6d %6.2f %6d %9.3f %9.3f %9.3f %6d" \
        $class_label($class) [llength $levels($class)] $level_min $level_mean $level_max \
        $time_min $time_mean $time_max $own($class)]
}

set register_latencies [concat $latencies(plain) $latencies(gated) $latencies(spare)]
if {[llength $register_latencies] && [llength $latencies(memory)]} {
    lassign [summary $register_latencies] time_min time_mean time_max
    puts [format "clock levels: registers %d, latency %.3f .. %.3f ns, mean %.3f, skew %.3f" \
        [llength $register_latencies] $time_min $time_max $time_mean [expr {$time_max - $time_min}]]
    lassign [summary $latencies(memory)] memory_min memory_mean memory_max
    puts [format "clock levels: memories %.3f .. %.3f ns, %.3f ns ahead of the registers' mean" \
        $memory_min $memory_max [expr {$time_mean - $memory_mean}]]
}

# ============================================================================
# Buffers by level
# ============================================================================

# A buffer that drives sinks and also buffers of a lower level is listed:
# its branch balances the registers without a gate against the gates.
set by_level {}
set mixed    {}
foreach entry $buffers {
    lassign $entry inst level below driven_buffers driven_sinks
    dict incr by_level $level
    if {$driven_buffers && $driven_sinks} {
        lappend mixed [format "%s at level %d, %d buffers and %d sinks" [$inst getName] $level $driven_buffers $driven_sinks]
    }
}
set counts {}
foreach level [lsort -integer [dict keys $by_level]] { lappend counts "$level:[dict get $by_level $level]" }
puts "clock levels: [llength $buffers] buffers, by level [join $counts { }]"
puts "clock levels: [llength $mixed] buffers drive both sinks and buffers"
foreach line $mixed { puts "  $line" }

# A buffer with no sink below it switches for nothing.
foreach entry $buffers {
    lassign $entry inst level below
    if {![llength $below]} {
        puts "clock levels: FAIL [$inst getName] at level $level drives no sink"
        incr failures
    }
}

puts "clock levels: $failures failed"
exit [expr {$failures ? 1 : 0}]
