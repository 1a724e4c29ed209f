# ============================================================================
# report_capture.tcl                Capture rows, detours and memory-pin paths
# ============================================================================
# Reads ODB from the environment. The capture rows of a memory are the rows of
# settings.tcl's capture_rows along its pin edge, from the first row beyond
# the halo. A capture register is counted where it stands outside those rows
# or over a channel blockage. A cell there is foreign unless it is a capture
# register, serves only the channel's memory pins or is a spare cell, which is
# counted apart. A foreign cell counts under the module in its name, or, where
# the name has none, under the one module that all its loads belong to
# ("shared" where they differ). A detour is a net of up to nine pins whose
# global route is at least twice the half-perimeter of its pins' box and
# 200 um longer; a database without routes gets a trial route, which is not
# saved. A crossing net has pins in two channels. The paths of each memory
# follow. Exits 1 where a figure cannot be made.

source flow/settings.tcl
set timing_corners {slow fast}
source flow/common.tcl
source flow/extraction.tcl

set odb_file $::env(ODB)
read_db $odb_file
set ::clock_tree_built [expr {![string match 3_* [file tail $odb_file]]}]
read_sdc $sdc_file
load_layer_rc

set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set row_origin [[[block] getCoreArea] yMin]
set core_east  [[[block] getCoreArea] xMax]

# ============================================================================
# Channels and capture rows
# ============================================================================

set memories {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}
if {![llength $memories]} { error "report_capture: no memories in $odb_file" }

# A channel is named by its lower edge, then lettered from the north.
proc lower_edge {memory} {
    set box [$memory getBBox]
    if {[$memory getOrient] eq "MX"} { return [$box yMax] }
    set lower [[[block] getCoreArea] yMin]
    foreach other $::memories {
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] && [$other_box yMax] > $lower} { set lower [$other_box yMax] }
    }
    return $lower
}
set edges [lsort -integer -decreasing -unique [lmap memory $memories { lower_edge $memory }]]
array set channel_box {}
foreach memory $memories {
    set letter [format %c [expr {65 + [lsearch $edges [lower_edge $memory]]}]]
    set memory_channel([$memory getName]) $letter
    set box [$memory getBBox]
    if {[$memory getOrient] eq "MX"} {
        set first [expr {int(ceil(double([$box yMax] + [dbu $macro_halo] - $row_origin) / $row_height))}]
        set y_low [expr {$row_origin + $first * $row_height}]
        set y_high [expr {$y_low + $capture_rows * $row_height}]
    } else {
        set first [expr {int(floor(double([$box yMin] - [dbu $macro_halo] - $row_origin) / $row_height))}]
        set y_high [expr {$row_origin + $first * $row_height}]
        set y_low [expr {$y_high - $capture_rows * $row_height}]
    }
    set band([$memory getName]) [list [$box xMin] $y_low [$box xMax] $y_high]
    set y_south [lower_edge $memory]
    if {[info exists channel_box($letter)]} {
        lassign $channel_box($letter) x_west y_south y_north
        set channel_box($letter) [list [expr {min($x_west, [$box xMin])}] $y_south $y_north]
    } else {
        set y_north [expr {[$memory getOrient] eq "MX" ? [[[block] getCoreArea] yMax] : [$box yMin]}]
        foreach other $memories {
            set other_box [$other getBBox]
            if {[$other_box yMin] >= $y_south && [$other_box yMin] < $y_north} { set y_north [$other_box yMin] }
        }
        set channel_box($letter) [list [$box xMin] $y_south $y_north]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc channel_at {x y} {
    foreach letter [array names ::channel_box] {
        lassign $::channel_box($letter) x_west y_south y_north
        if {$x >= $x_west && $y > $y_south && $y < $y_north} { return $letter }
    }
    return ""
}

# ============================================================================
# Capture registers
# ============================================================================

set hard_blockages {}
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} { lappend hard_blockages [$blockage getBBox] }
}

set capture {}
set displaced 0
set blocked 0
foreach memory $memories {
    lassign $band([$memory getName]) x_low y_low x_high y_high
    foreach iterm [$memory getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst eq $memory} continue
            dict set capture [$inst getName] $memory_channel([$memory getName])
            lassign [centre $inst] x y
            if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} { incr displaced }
            set box [$inst getBBox]
            foreach blockage $hard_blockages {
                if {[$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin] \
                    && [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} { incr blocked; break }
            }
        }
    }
}
if {[dict size $capture] == 0} { error "report_capture: no capture registers found" }
puts "capture: [dict size $capture] capture registers, $displaced outside the rows of their memory"
puts "capture: $blocked capture registers over a channel blockage"

# ============================================================================
# Cells in the capture rows
# ============================================================================

# Cells that serve only the channel's memory pins: every output load, scan
# inputs aside, is an input pin of its memories or a buffer or inverter that
# serves them, or, for a buffer or inverter, a capture register or another
# such cell
set serving $capture
set changed 1
while {$changed} {
    set changed 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || [dict exists $serving $name]} continue
        set repeater [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]
        set channels {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm || [[$load getMTerm] getName] eq "SCD"} continue
                set load_inst [$load getInst]
                if {[[$load_inst getMaster] isBlock]} {
                    dict set channels $memory_channel([$load_inst getName]) 1
                } elseif {[dict exists $serving [$load_inst getName]] \
                          && ($repeater || [string match {sg13g2_[bi][un][fv]_*} [[$load_inst getMaster] getName]])} {
                    dict set channels [dict get $serving [$load_inst getName]] 1
                } else {
                    set channels {}
                    break
                }
            }
            if {![dict size $channels]} break
        }
        if {[dict size $channels] != 1} continue
        dict set serving $name [dict keys $channels]
        set changed 1
    }
}

# ============================================================================
# Owners
# ============================================================================

# A cell without a module in its name takes the module of its loads once
# every load has one, so that the pass goes back from the registers through
# the logic cones. Scan inputs are left out.
set owner [dict create]
set pending {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[string first . $name] > 0} {
        dict set owner $name [lindex [split $name .] 0]
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
        lappend pending $inst
    }
}
while {[llength $pending]} {
    set left {}
    foreach inst $pending {
        set modules {}
        set ready 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getBTerms]]} { dict set modules ports 1 }
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm || [[$load getMTerm] getName] eq "SCD"} continue
                set load_name [[$load getInst] getName]
                if {![dict exists $owner $load_name]} { set ready 0; break }
                dict set modules [dict get $owner $load_name] 1
            }
            if {!$ready} break
        }
        if {!$ready} { lappend left $inst; continue }
        dict set owner [$inst getName] [expr {[dict size $modules] == 1 ? [lindex [dict keys $modules] 0] : "shared"}]
    }
    # Cells on a loop of their own are left, and share no one module.
    if {[llength $left] == [llength $pending]} {
        foreach inst $left { dict set owner [$inst getName] shared }
        break
    }
    set pending $left
}

array set foreign {}
array set foreign_repeaters {}
set foreign_total 0
set serving_total 0
set spare_total 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {[dict exists $capture $name]} continue
    lassign [centre $inst] x y
    foreach memory $memories {
        lassign $band([$memory getName]) x_low y_low x_high y_high
        if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
        if {[dict exists $serving $name]} {
            incr serving_total
        } elseif {[string match spare_g* $name]} {
            incr spare_total
        } else {
            set module [dict get $owner $name]
            incr foreign($module)
            if {[string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} { incr foreign_repeaters($module) }
            incr foreign_total
        }
        break
    }
}
puts "capture: $serving_total cells serving the memory pins in the capture rows"
puts "capture: $foreign_total foreign cells in the capture rows"
puts "capture: $spare_total spare cells in the capture rows"
foreach module [lsort [array names foreign]] {
    set repeaters [expr {[info exists foreign_repeaters($module)] ? $foreign_repeaters($module) : 0}]
    puts [format "capture:   %-12s %5d, %5d of them buffers or inverters" $module $foreign($module) $repeaters]
}

# ============================================================================
# Detours and crossing nets
# ============================================================================

set routed 0
foreach net [[block] getNets] {
    if {[llength [$net getGuides]]} { set routed 1; break }
}
if {!$routed} {
    set_routing_layers -signal $signal_layers
    global_route -allow_congestion
}
set length_file [file join [file dirname $odb_file] [file rootname [file tail $odb_file]]_wire_length.csv]
file delete -force $length_file
report_wire_length -net * -global_route -file $length_file
if {![file exists $length_file]} { error "report_capture: no wire lengths in $length_file" }
array set length {}
set handle [open $length_file]
gets $handle header
while {[gets $handle line] >= 0} {
    if {[scan $line "grt: %s %f %d" name net_length pins] != 3} {
        close $handle
        error "report_capture: unparsed line in $length_file: $line"
    }
    set length($name) $net_length
}
close $handle
if {![array size length]} { error "report_capture: $length_file lists no net" }

# Nets of more pins than the Liberty fanout limit of 8 and a driver, which
# are clock and tree nets, are left out of the detours.
set detour_pins 9
set detours {}
set crossing 0
set crossing_length 0.0
array set crossing_pairs {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set xs {}
    set ys {}
    set channels {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box  [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$inst getMaster] isBlock]} {
            dict set channels $memory_channel([$inst getName]) 1
        } else {
            set letter [channel_at [lindex $xs end] [lindex $ys end]]
            if {$letter ne ""} { dict set channels $letter 1 }
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set name [$net getName]
    if {![info exists length($name)]} { error "report_capture: net $name has no global route" }
    set hpwl [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {[llength $xs] <= $detour_pins && $length($name) >= 2 * $hpwl && $length($name) - $hpwl >= 200} {
        lappend detours [list $name $length($name) $hpwl [join [lsort [dict keys $channels]] ""]]
    }
    if {[dict size $channels] > 1} {
        incr crossing
        incr crossing_pairs([join [lsort [dict keys $channels]] ""])
        set crossing_length [expr {$crossing_length + $length($name)}]
    }
}
set excess 0.0
foreach detour $detours { set excess [expr {$excess + [lindex $detour 1] - [lindex $detour 2]}] }
puts [format "detour: %d nets, %.0f um over their half-perimeters" [llength $detours] $excess]
puts [format "detour: %d nets with pins in two channels, %.0f um of route" $crossing $crossing_length]
foreach pair [lsort [array names crossing_pairs]] {
    puts [format "detour:   channels %-4s %5d nets" $pair $crossing_pairs($pair)]
}
foreach detour [lrange [lsort -real -decreasing -index 1 $detours] 0 9] {
    lassign $detour name net_length hpwl channels
    puts [format "detour:   %-40s %7.1f um route, %7.1f um half-perimeter, channels %s" $name $net_length $hpwl \
        [expr {$channels eq "" ? "-" : $channels}]]
}

# ============================================================================
# Memory-pin paths
# ============================================================================

# Global routes are estimated by the extraction rules, as their stage does.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) \
    : ($::clock_tree_built ? "global_routing" : "placement")}]
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing {
        estimate_by_extraction_rules $platform/rcx_patterns.rules
        estimate_parasitics -global_routing
    }
    extracted      { read_extraction [file rootname $odb_file]_capture }
    default        { error "report_capture: PARASITICS must be placement, global_routing or extracted" }
}
puts "paths: func mode, $parasitics parasitics"

set memory_cells     [get_cells -of_objects [get_pins -hierarchical */A_CLK]]
set memory_inputs    [get_pins -of_objects $memory_cells -filter "direction == input"]
set memory_outputs   [get_pins -of_objects $memory_cells -filter "direction == output"]
set capture_cells    [get_cells [dict keys $capture]]

proc worst_path {label delay corner args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -scene $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "report_capture: no $delay path $label at the $corner corner" }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    puts [format "paths: %-4s %-5s %-22s %7.3f ns  %s -> %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
        $label [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}
foreach corner $timing_corners {
    foreach delay {max min} {
        worst_path "to memory inputs" $delay $corner -to $memory_inputs
        worst_path "from memory outputs" $delay $corner -through $memory_outputs
        worst_path "from capture registers" $delay $corner -from $capture_cells
    }
    puts [format "paths: %-4s worst of the run, setup %.3f ns, hold %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# ============================================================================
# Each memory
# ============================================================================

# Each memory's read into its capture registers, and setup and hold at its
# inputs, with the lead of its clock pin over the flops' mean latency once
# the tree is built. Global routes are read at each corner on that corner's
# wire capacitance, as the global route's repairs read them.
proc memory_path {memory label delay corner args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -scene $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "report_capture: no $delay path $label of $memory at the $corner corner" }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    puts [format "memory: %-4s %-5s %-6s %-26s %7.3f ns  %s -> %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
        $label $memory [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}

set memory_names [lsort [lmap memory $memories { $memory getName }]]
foreach corner $timing_corners {
    if {$parasitics eq "global_routing"} {
        estimate_by_extraction_rules [corner_rules $corner [file dirname $odb_file]]
        estimate_parasitics -global_routing
    }
    foreach name $memory_names {
        set cell    [get_cells $name]
        set inputs  [get_pins -of_objects $cell -filter "direction == input"]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        foreach delay {max min} {
            memory_path $name read $delay $corner -through $outputs
            memory_path $name inputs $delay $corner -to $inputs
        }
    }
    if {!$::clock_tree_built || $corner ne "slow"} continue
    set flop_latencies {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[[block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
        lappend flop_latencies [clock_latency $pin slow]
    }
    set flop_mean [expr {[tcl::mathop::+ {*}$flop_latencies] / [llength $flop_latencies]}]
    foreach name $memory_names {
        set latency [clock_latency [get_pins $name/A_CLK] slow]
        puts [format "memory: slow clock  %-33s %7.3f ns at the pin, lead %.3f ns over the flops' mean %.3f ns" \
            $name $latency [expr {$flop_mean - $latency}] $flop_mean]
    }
}
