# ============================================================================
# report_clock_tree.tcl             Clock tree by level, wire and power
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set odb_file   $::env(ODB)
set out_stem   $::env(OUT)
set port_name  [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]
set power_file [expr {[info exists ::env(POWER_TABLE)] ? $::env(POWER_TABLE) : ""}]
foreach suffix {.txt _levels.tsv _cells.tsv _depths.tsv _gates.tsv _shapes.tsv} { file delete ${out_stem}$suffix }
read_db $odb_file

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "clock tree: FAIL $text"
}

proc finish {} {
    puts "clock tree: [llength $::failures] failed"
    exit [expr {[llength $::failures] ? 1 : 0}]
}

proc plain_name {name} { string map {\\ {}} $name }

set clock_port [[block] findBTerm $port_name]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail "no clock port $port_name, or no net on it, in $odb_file"
    finish
}

# ============================================================================
# Cell kinds
# ============================================================================

array set kind {}
proc cell_kind {master} {
    set name [$master getName]
    if {[info exists ::kind($name)]} { return $::kind($name) }
    set library_cell [lindex [get_lib_cells -quiet $name] 0]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        set ::kind($name) diode
    } elseif {$library_cell eq ""} {
        set ::kind($name) other
    } elseif {[get_property $library_cell is_buffer]} {
        set ::kind($name) buffer
    } elseif {[get_property $library_cell is_inverter]} {
        set ::kind($name) inverter
    } elseif {[get_property $library_cell is_clock_gate]} {
        set ::kind($name) gate
    } else {
        set ::kind($name) other
    }
    return $::kind($name)
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[cell_kind [$inst getMaster]] ne "gate" || [[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
    }
    return NULL
}

array set register_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set register_clock([get_full_name $pin]) 1
}

# ============================================================================
# Trace
# ============================================================================

# Nets as {net level gated driver}, tree cells by name as {inst kind level gated}, and
# the loads of each net by kind. The port drives the net of level 0. A cell
# is gated where a clock gate stands between it and the port, and
# free-running otherwise, clock gates included.
set nets     {}
array set cell_of {}
array set loads {}
set sinks    {}
array set traced {}
array set visited {}

set queue [list [list [$clock_port getNet] 0 0 $port_name]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level gates driver
    if {[info exists visited([$net getId])]} {
        fail "net [$net getName] is reached twice, the tree has a loop"
        continue
    }
    set visited([$net getId]) 1
    set index [llength $nets]
    lappend nets [list $net $level [expr {$gates > 0}] $driver]
    set counts [dict create buffer 0 inverter 0 gate 0 flop 0 memory 0 diode 0]

    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [plain_name [$inst getName]]
        set pin    $name/[[$iterm getMTerm] getName]
        if {[info exists register_clock($pin)]} {
            set class [expr {[$master isBlock] ? "memory" : "flop"}]
            lappend sinks [list $pin $class $level $gates]
            set traced($pin) 1
            dict incr counts $class
            continue
        }
        set cell [cell_kind $master]
        switch $cell {
            buffer - inverter - gate {
                if {$iterm ne [clock_input $inst]} {
                    fail "$pin ([$master getName]) is on the clock but is not the cell's clock input"
                    continue
                }
                set below [output_net $inst]
                if {$below eq "NULL"} {
                    fail "$name ([$master getName]) at level [expr {$level + 1}] drives no net"
                    continue
                }
                set cell_of($name) [list $inst $cell [expr {$level + 1}] [expr {$gates > 0}]]
                lappend queue [list $below [expr {$level + 1}] [expr {$gates + ($cell eq "gate")}] $name]
                dict incr counts $cell
            }
            diode {
                dict incr counts diode
            }
            default {
                fail "$pin ([$master getName]) on the clock is neither a sink nor a buffer, inverter or clock gate"
            }
        }
    }
    set loads($index) $counts
}

# Sinks off the tree, each followed up its clock net to the first break
array set breaks {}
foreach pin [array names register_clock] {
    if {[info exists traced($pin)]} continue
    set slash [string last / $pin]
    set inst  [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    set net   [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set cause "the clock pin has no net"
    set steps 0
    while {$net ne "NULL" && [incr steps] < 64} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} {
            set cause "net [$net getName] has no driver"
            break
        }
        set up     [$driver getInst]
        set master [$up getMaster]
        if {[cell_kind $master] ni {buffer inverter gate}} {
            set cause "net [$net getName] is driven by [$up getName] ([$master getName]), not a tree cell"
            break
        }
        set input [clock_input $up]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            set cause "the clock input of [$up getName] ([$master getName]) is not connected"
            break
        }
        set net [$input getNet]
    }
    lappend breaks($cause) $pin
}
foreach cause [lsort [array names breaks]] {
    set pins [lsort $breaks($cause)]
    fail "[llength $pins] sinks not traced: $cause (first [lindex $pins 0])"
}

if {![llength [array names cell_of]]} {
    fail "no tree cell below port $port_name"
    finish
}

# ============================================================================
# Wire
# ============================================================================

# Routed length where the net has a wire, else the half-perimeter of its pins
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$wire isGlobalWire]} { return [list [microns [$wire getLength]] routed] }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return {0.0 estimated} }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    list [microns $span] estimated
}

array set length_method {routed 0 estimated 0}
set lengths {}
foreach entry $nets {
    lassign [net_length [lindex $entry 0]] length method
    lappend lengths $length
    incr length_method($method)
}

# ============================================================================
# Power
# ============================================================================

array set power {}
if {$power_file ne ""} {
    if {![file readable $power_file]} {
        fail "no power table $power_file"
        finish
    }
    set channel [open $power_file]
    set header  [gets $channel]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "power table $power_file: header is not instance, cell, internal_w, switching_w, leakage_w, total_w"
        finish
    }
    set line_number 1
    while {[gets $channel line] >= 0} {
        incr line_number
        set fields [split $line \t]
        if {[llength $fields] != 6 || [lsearch -not [lmap value [lrange $fields 2 5] { string is double -strict $value }] 1] >= 0} {
            fail "power table $power_file: line $line_number does not parse"
            continue
        }
        set name [lindex $fields 0]
        if {[info exists cell_of($name)]} { set power($name) [lrange $fields 2 5] }
    }
    close $channel
    set missing {}
    foreach name [array names cell_of] {
        if {![info exists power($name)]} { lappend missing $name }
    }
    if {[llength $missing]} {
        fail "power table $power_file lacks [llength $missing] of the [array size cell_of] tree cells (first [lindex [lsort $missing] 0])"
    }
}

# ============================================================================
# Levels
# ============================================================================

set depth 0
foreach name [array names cell_of] { set depth [expr {max($depth, [lindex $cell_of($name) 2])}] }

for {set level 0} {$level <= $depth} {incr level} {
    set row($level) [dict create buffer 0 inverter 0 gate 0 \
        load_buffer 0 load_inverter 0 load_gate 0 load_flop 0 load_memory 0 load_diode 0 \
        fanouts {} wire 0.0 internal 0.0 switching 0.0 leakage 0.0 total 0.0 free 0 free_total 0.0 free_wire 0.0]
    set masters($level) [dict create]
}
foreach name [array names cell_of] {
    lassign $cell_of($name) inst cell level gated
    dict incr row($level) $cell
    dict incr masters($level) [[$inst getMaster] getName]
    if {!$gated} { dict incr row($level) free }
    if {[info exists power($name)]} {
        foreach key {internal switching leakage total} value $power($name) {
            dict set row($level) $key [expr {[dict get $row($level) $key] + $value}]
        }
        if {!$gated} { dict set row($level) free_total [expr {[dict get $row($level) free_total] + [lindex $power($name) 3]}] }
    }
}
set table [open ${out_stem}_cells.tsv w]
puts $table [join {cell master kind level gated fanout wire_um internal_mw switching_mw leakage_mw total_mw} \t]
foreach entry $nets length $lengths index [lsort -integer [array names loads]] {
    lassign $entry net level gated driver
    set fanout 0
    dict for {load count} $loads($index) {
        dict incr row($level) load_$load $count
        incr fanout $count
    }
    if {$level} {
        lassign $cell_of($driver) inst cell cell_level cell_gated
        set values [lrepeat 4 -]
        if {[info exists power($driver)]} { set values [lmap value $power($driver) { format %.6f [expr {1000.0 * $value}] }] }
        puts $table [join [list $driver [[$inst getMaster] getName] $cell $level $cell_gated $fanout [format %.1f $length] {*}$values] \t]
    }
    dict lappend row($level) fanouts $fanout
    dict set row($level) wire [expr {[dict get $row($level) wire] + $length}]
    if {!$gated} { dict set row($level) free_wire [expr {[dict get $row($level) free_wire] + $length}] }
}
close $table

proc summary {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}] [lindex $sorted end]
}

set columns {level drivers buffers inverters gates masters \
    driven_repeaters driven_gates driven_flops driven_memories driven_diodes \
    fanout_min fanout_mean fanout_max wire_um free_wire_um free_cells internal_mw switching_mw leakage_mw total_mw free_mw}
set table [open ${out_stem}_levels.tsv w]
puts $table [join $columns \t]
set lines {}
set totals [dict create wire 0.0 free_wire 0.0 total 0.0 cells 0 free 0 free_total 0.0]
for {set level 0} {$level <= $depth} {incr level} {
    set r $row($level)
    set drivers [expr {$level ? [dict get $r buffer] + [dict get $r inverter] + [dict get $r gate] : 1}]
    lassign [summary [dict get $r fanouts]] fanout_min fanout_mean fanout_max
    set master_text [join [lmap {master count} [lsort -stride 2 -index 0 -dictionary [dict get $masters($level)]] { string cat [string map {sg13g2_ {}} $master] :$count }] { }]
    if {$level == 0} { set master_text port }
    set power_values {}
    foreach key {internal switching leakage total free_total} {
        lappend power_values [expr {$power_file eq "" || $level == 0 ? "-" : [format %.4f [expr {1000.0 * [dict get $r $key]}]]}]
    }
    puts $table [join [list $level $drivers [dict get $r buffer] [dict get $r inverter] [dict get $r gate] $master_text \
        [expr {[dict get $r load_buffer] + [dict get $r load_inverter]}] [dict get $r load_gate] \
        [dict get $r load_flop] [dict get $r load_memory] [dict get $r load_diode] \
        $fanout_min [format %.2f $fanout_mean] $fanout_max [format %.1f [dict get $r wire]] [format %.1f [dict get $r free_wire]] \
        [expr {$level ? [dict get $r free] : 1}] {*}$power_values] \t]
    lappend lines [list $level $drivers $master_text \
        [expr {[dict get $r load_buffer] + [dict get $r load_inverter]}] [dict get $r load_gate] \
        [dict get $r load_flop] [dict get $r load_memory] $fanout_min $fanout_mean $fanout_max \
        [dict get $r wire] [lindex $power_values 3] [expr {$level ? [dict get $r free] : 1}] [lindex $power_values 4]]
    dict set totals wire  [expr {[dict get $totals wire] + [dict get $r wire]}]
    dict set totals free_wire [expr {[dict get $totals free_wire] + [dict get $r free_wire]}]
    dict set totals total [expr {[dict get $totals total] + [dict get $r total]}]
    dict set totals free_total [expr {[dict get $totals free_total] + [dict get $r free_total]}]
    if {$level} {
        dict incr totals cells $drivers
        dict incr totals free [dict get $r free]
    }
}
close $table

# ============================================================================
# Sink depth
# ============================================================================

# Depth counts the buffers, inverters and clock gates between the port and
# the pin. A flop behind a clock gate is listed as gated.
array set depth_count {}
foreach sink $sinks {
    lassign $sink pin class level gates
    if {$class eq "flop"} { set class [expr {$gates ? "gated" : "plain"}] }
    if {![info exists depth_count($level,$class)]} { set depth_count($level,$class) 0 }
    incr depth_count($level,$class)
    lappend depth_of($class) $level
}
set sink_classes {plain gated memory}
set table [open ${out_stem}_depths.tsv w]
puts $table [join [list depth {*}$sink_classes total] \t]
set depth_lines {}
for {set level 0} {$level <= $depth} {incr level} {
    set counts [lmap class $sink_classes { expr {[info exists depth_count($level,$class)] ? $depth_count($level,$class) : 0} }]
    set sum [tcl::mathop::+ {*}$counts]
    if {!$sum} continue
    puts $table [join [list $level {*}$counts $sum] \t]
    lappend depth_lines [list $level {*}$counts $sum]
}
close $table

# ============================================================================
# Clock gates
# ============================================================================

# Each gate's sinks, the depth below it and the spread of its sinks' pins
array set net_level {}
foreach entry $nets {
    set net_level([[lindex $entry 0] getId]) [lindex $entry 1]
}
set gate_rows {}
foreach name [lsort [array names cell_of]] {
    lassign $cell_of($name) inst cell level
    if {$cell ne "gate"} continue
    set stack [list [output_net $inst]]
    set flops 0
    set memories 0
    set deepest $level
    set xs {}
    set ys {}
    while {[llength $stack]} {
        set stack [lassign $stack net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            set pin  [plain_name [$load getName]]/[[$iterm getMTerm] getName]
            if {[info exists traced($pin)]} {
                if {[[$load getMaster] isBlock]} { incr memories } else { incr flops }
                set deepest [expr {max($deepest, $net_level([$net getId]))}]
                lassign [$load getLocation] x y
                lappend xs $x
                lappend ys $y
            } elseif {[info exists cell_of([plain_name [$load getName]])]} {
                lappend stack [output_net $load]
            }
        }
    }
    set width  [expr {[llength $xs] ? [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] : 0.0}]
    set height [expr {[llength $ys] ? [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] : 0.0}]
    lappend gate_rows [list $name [[$inst getMaster] getName] $level $flops $memories [expr {$deepest - $level}] \
        [format %.1f $width] [format %.1f $height]]
}
set table [open ${out_stem}_gates.tsv w]
puts $table [join {gate cell level flops memories levels_below sink_width_um sink_height_um} \t]
foreach gate_row $gate_rows { puts $table [join $gate_row \t] }
close $table

# ============================================================================
# Shapes for the picture
# ============================================================================

# Die, macros, tree cells and wires in microns. A routed net gives its wire
# segments, an unrouted one a line from its driver to each load.
proc box_um {box} {
    format "%.3f\t%.3f\t%.3f\t%.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    format "%.3f\t%.3f" [microns $x] [microns $y]
}

set shapes [open ${out_stem}_shapes.tsv w]
puts $shapes "die\t-\t[box_um [[block] getDieArea]]"
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { puts $shapes "macro\t-\t[box_um [$inst getBBox]]" }
}
foreach name [array names cell_of] {
    lassign $cell_of($name) inst cell level
    puts $shapes "$cell\t$level\t[box_um [$inst getBBox]]"
}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach entry $nets {
    lassign $entry net level
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$wire isGlobalWire]} {
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} continue
            set half [expr {min([$shape getDX], [$shape getDY]) / 2}]
            if {[$shape getDX] >= [$shape getDY]} {
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                puts $shapes [format "wire\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $level \
                    [microns [expr {[$shape xMin] + $half}]] [microns $y] [microns [expr {[$shape xMax] - $half}]] [microns $y]]
            } else {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                puts $shapes [format "wire\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $level \
                    [microns $x] [microns [expr {[$shape yMin] + $half}]] [microns $x] [microns [expr {[$shape yMax] - $half}]]]
            }
        }
        continue
    }
    set source {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set source [pin_point $iterm] }
    }
    if {$source eq ""} {
        set box [$clock_port getBBox]
        set source [format "%.3f\t%.3f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { puts $shapes "line\t$level\t$source\t[pin_point $iterm]" }
    }
}
close $shapes

# ============================================================================
# Text table
# ============================================================================

set text [open ${out_stem}.txt w]
proc say {channel line} {
    puts $channel $line
    puts "clock tree: $line"
}

proc milliwatts {value} {
    if {$value eq "-"} { return - }
    format %.3f $value
}

set sink_total [llength $sinks]
say $text "[file normalize $odb_file], port $port_name"
say $text "[dict get $totals cells] tree cells, $sink_total sinks, depth [lindex [lindex $depth_lines 0] 0] to [lindex [lindex $depth_lines end] 0]"
say $text [format "wire %.1f um, %.1f um of it on free-running nets, %d nets routed, %d by half-perimeter" \
    [dict get $totals wire] [dict get $totals free_wire] $length_method(routed) $length_method(estimated)]
if {$power_file ne ""} {
    say $text [format "power %.3f mW in the tree cells, %.3f mW of it in the %d free-running ones, from %s" \
        [expr {1000.0 * [dict get $totals total]}] [expr {1000.0 * [dict get $totals free_total]}] [dict get $totals free] \
        [file normalize $power_file]]
    say $text "The port net's switching is not in the table, since no cell drives it."
}
say $text ""
say $text "Levels: cells of each level, free-running ones among them, the loads on their nets, fanout per driver"
say $text [format "%5s %7s %5s %7s %6s %6s %6s %7s %6s %6s %9s %7s %7s  %s" \
    level drivers free repeat gates flops memory fan_min mean max wire_um mW free_mW masters]
foreach line $lines {
    lassign $line level drivers master_text repeaters gates flops memories fanout_min fanout_mean fanout_max wire \
        power_mw free free_mw
    say $text [format "%5d %7d %5d %7d %6d %6d %6d %7d %6.2f %6d %9.1f %7s %7s  %s" \
        $level $drivers $free $repeaters $gates $flops $memories $fanout_min $fanout_mean $fanout_max $wire \
        [milliwatts $power_mw] [milliwatts $free_mw] $master_text]
}
say $text ""
say $text "Sink depth: buffers, inverters and clock gates from the port to the pin"
say $text [format "%5s %7s %7s %7s %7s" depth plain gated memory total]
foreach line $depth_lines { say $text [format "%5d %7d %7d %7d %7d" {*}$line] }
foreach class $sink_classes {
    if {![info exists depth_of($class)]} continue
    lassign [summary $depth_of($class)] low mean high
    say $text [format "%-7s %5d sinks, depth %d to %d, mean %.2f" $class [llength $depth_of($class)] $low $high $mean]
}
say $text ""
say $text "Clock gates by the gate's level and the buffer levels below it"
set below_levels {}
array set gate_count {}
array set gate_flops {}
foreach gate_row $gate_rows {
    lassign $gate_row name cell level flops memories below
    if {$below ni $below_levels} { lappend below_levels $below }
    foreach key [list $level,$below $level,all] {
        if {![info exists gate_count($key)]} { set gate_count($key) 0; set gate_flops($key) 0 }
        incr gate_count($key)
        incr gate_flops($key) $flops
    }
}
set below_levels [lsort -integer $below_levels]
say $text [format "%5s %s %7s %7s" level [join [lmap below $below_levels { format "%7s" below_$below }] { }] gates flops]
for {set level 1} {$level <= $depth} {incr level} {
    if {![info exists gate_count($level,all)]} continue
    set cells [lmap below $below_levels { format "%7d" [expr {[info exists gate_count($level,$below)] ? $gate_count($level,$below) : 0}] }]
    say $text [format "%5d %s %7d %7d" $level [join $cells { }] $gate_count($level,all) $gate_flops($level,all)]
}
say $text ""
foreach line $failures { puts $text "FAIL $line" }
close $text

finish
