# ============================================================================
# report_spares.tcl                 Spare cells, clock gates, wiring and reach
# ============================================================================
# Reads ODB and SPARE_GATES (1 where the clock tree is built) from the
# environment and exits 1 on any miss. The reach of a row is the largest
# Manhattan distance from a point on its centre line to the centre of the
# nearest group, found exactly for every row stretch outside the hard
# blockages. The channels between the memories are reported apart.

source flow/settings.tcl
source flow/common.tcl

set odb_file $::env(ODB)
read_db $odb_file
read_sdc $sdc_file

set failures 0
proc fail {text} {
    puts "FAIL  spares: $text"
    incr ::failures
}

set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set row_origin [[[block] getCoreArea] yMin]
set site_origin [[[block] getCoreArea] xMin]

# ============================================================================
# Count and area
# ============================================================================

array set kind_count {}
array set kind_area {}
array set group_boxes {}
set spares {}
set other_cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {^spare_gate[0-9]+(_hold|_tie)?$} [$inst getName]]} continue
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] - group]} {
        incr other_cells
        continue
    }
    lappend spares $inst
    set name [$master getName]
    incr kind_count($name)
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set kind_area($name) [expr {([info exists kind_area($name)] ? $kind_area($name) : 0) + $area}]
    set box [$inst getBBox]
    if {[info exists group_boxes($group)]} {
        lassign $group_boxes($group) x_low y_low x_high y_high
        set group_boxes($group) [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
            [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
    } else {
        set group_boxes($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $spares]} {
    puts "FAIL  spares: no spare cells in $odb_file"
    exit 1
}

set gates 0
set total_area 0.0
foreach name [lsort [array names kind_count]] {
    puts [format "spares: %-18s %5d cells %9.1f um2" $name $kind_count($name) $kind_area($name)]
    if {![string match sg13g2_tie* $name]} { incr gates $kind_count($name) }
    set total_area [expr {$total_area + $kind_area($name)}]
}
puts [format "spares: %d groups, %d gates and flops, %d tie cells, %.1f um2 in all" \
    [array size group_boxes] $gates [expr {[llength $spares] - $gates}] $total_area]
puts [format "spares: gates and flops %.2f %% of the %d other standard cells" [expr {100.0 * $gates / $other_cells}] $other_cells]

# ============================================================================
# Placement and wiring
# ============================================================================

set hard_blockages {}
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} { lappend hard_blockages [$blockage getBBox] }
}
proc overlaps {box other} {
    expr {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]}
}

set used 0
foreach inst $spares {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {([$box xMin] - $site_origin) % $site_width || ([$box yMin] - $row_origin) % $row_height} {
        fail "$name stands off the site grid"
    }
    foreach blockage $hard_blockages {
        if {[overlaps $box $blockage]} { fail "$name stands on a channel blockage" }
    }
    if {[$master isSequential]} {
        if {[$inst isDoNotTouch]} { fail "$name is a flop under dont_touch, which stops the clock tree" }
        if {![llength [get_property [get_pins $name/CLK] clocks]]} { fail "$name/CLK has no clock" }
    } elseif {![$inst isDoNotTouch]} {
        fail "$name is not under dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {$net eq "NULL"} { fail "$name/[$mterm getName] has no supply" }
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net eq "NULL"} continue
            if {[string match sg13g2_tie* [$master getName]]} {
                set loads [expr {[llength [$net getITerms]] - 1}]
                if {$loads > $spare_tie_loads} { fail "$name drives $loads loads, over $spare_tie_loads" }
                if {![$net isDoNotTouch]} { fail "tie net [$net getName] is not under dont_touch" }
            } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr used
            }
            continue
        }
        if {[$mterm getName] eq "CLK"} continue
        if {$net eq "NULL"} { fail "$name/[$mterm getName] is open"; continue }
        set drivers {}
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { lappend drivers [[[$driver getInst] getMaster] getName] }
        }
        if {$drivers ne $spare_tie} { fail "$name/[$mterm getName] is driven by '$drivers', not by $spare_tie" }
    }
}
puts "spares: $used spare outputs in use"

# ============================================================================
# Spare clock gates
# ============================================================================

# From the clock tree on, each spare flop takes its clock from a gate held
# shut by a flop in clear, and the gate's test enable and the holding
# flop's inputs hang on a tie cell of the gate's own. The repairs may put
# buffers on the enable and the tree builds branches under the gate, so a
# pin's driver is found through buffers.
set buffer_masters {sg13g2_buf_* sg13g2_dlygate*}

proc is_buffer {master} {
    foreach pattern $::buffer_masters {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![is_buffer [[$inst getMaster] getName]]} { return $driver }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return ""
}

proc pin_name {iterm} {
    if {$iterm eq ""} { return "nothing" }
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set gates_expected [expr {$::env(SPARE_GATES) ? 1 : 0}]
set gate_master $spare_clock_gate
set hold_master [lindex $spare_group 0]
set gate_indices {}
foreach inst [[block] getInsts] {
    if {[regexp {^spare_gate([0-9]+)(_hold|_tie)?$} [$inst getName] - index]} { lappend gate_indices $index }
}
set gate_indices [lsort -unique $gate_indices]

# Groups behind each gate
array set gate_groups {}
set spare_flops 0
foreach inst $spares {
    if {![[$inst getMaster] isSequential]} continue
    incr spare_flops
    regexp {^(spare_g[0-9]+)_} [$inst getName] - group
    set driver [driver_of [$inst findITerm CLK]]
    if {$driver ne "" && [regexp {^spare_gate([0-9]+)$} [[$driver getInst] getName] - index]
        && [[$driver getMTerm] getName] eq "GCLK"} {
        lappend gate_groups($index) $group
    } elseif {$gates_expected} {
        fail "[$inst getName]/CLK is driven by [pin_name $driver], not by a spare clock gate"
    }
}

if {!$gates_expected} {
    if {[llength $gate_indices]} { fail "spare clock gates found ahead of the clock tree" }
    puts "spares: no spare clock gates expected at this stage"
} else {
    set expected [expr {($spare_flops + $spare_gate_loads - 2) / ($spare_gate_loads - 1)}]
    if {[llength $gate_indices] != $expected} {
        fail "[llength $gate_indices] spare clock gates for $spare_flops spare flops, $expected expected"
    }
    set gate_area 0.0
    set gate_cells 0
    array set role_count {gate 0 hold 0 tie 0}
    array set role_area {gate 0.0 hold 0.0 tie 0.0}
    foreach index $gate_indices {
        set prefix spare_gate$index
        set cells {}
        set area 0.0
        foreach suffix {"" _hold _tie} role {gate hold tie} master [list $gate_master $hold_master $spare_tie] {
            set inst [[block] findInst $prefix$suffix]
            if {$inst eq "NULL"} {
                fail "$prefix$suffix is missing"
                lappend cells ""
                continue
            }
            if {[[$inst getMaster] getName] ne $master} {
                fail "$prefix$suffix is a [[$inst getMaster] getName], not a $master"
            }
            if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
                fail "$prefix$suffix is [$inst getPlacementStatus]"
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    fail "$prefix$suffix/[[$iterm getMTerm] getName] has no supply"
                }
            }
            set cell_area [expr {[microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
            set area [expr {$area + $cell_area}]
            incr role_count($role)
            set role_area($role) [expr {$role_area($role) + $cell_area}]
            incr gate_cells
            lappend cells $inst
        }
        lassign $cells gate hold tie

        # Wiring: the tie feeds the gate's test enable and the holding
        # flop's inputs, the holding flop the gate's enable, and the gate
        # the holding flop's clock and the patch's flops.
        set wanted {}
        if {$tie ne ""} {
            if {![$tie isDoNotTouch]} { fail "${prefix}_tie is not under dont_touch" }
            set low [[$tie findITerm L_LO] getNet]
            if {$low eq "NULL"} {
                fail "${prefix}_tie/L_LO is open"
            } elseif {![$low isDoNotTouch]} {
                fail "tie net [$low getName] is not under dont_touch"
            }
        }
        if {$gate ne ""} {
            lappend wanted $gate SCE ${prefix}_tie L_LO $gate GATE ${prefix}_hold Q
            if {[[$gate findITerm CLK] getNet] eq "NULL"} {
                fail "$prefix/CLK is open"
            } elseif {![llength [get_property [get_pins $prefix/CLK] clocks]]} {
                fail "$prefix/CLK has no clock"
            }
        }
        if {$hold ne ""} {
            foreach pin {D SCD SCE RESET_B} { lappend wanted $hold $pin ${prefix}_tie L_LO }
            lappend wanted $hold CLK $prefix GCLK
        }
        foreach {inst pin source source_pin} $wanted {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin is open"; continue }
            set driver [driver_of $iterm]
            if {[pin_name $driver] ne "$source/$source_pin"} {
                fail "[$inst getName]/$pin is driven by [pin_name $driver], not by $source/$source_pin"
            }
        }

        set groups [expr {[info exists gate_groups($index)] ? [lsort $gate_groups($index)] : {}}]
        if {![llength $groups]} { fail "$prefix clocks no spare flop" }
        if {[llength $groups] > $spare_gate_loads - 1} {
            fail "$prefix clocks [llength $groups] spare flops, over [expr {$spare_gate_loads - 1}]"
        }
        puts [format "spares: %-12s %d cells %6.1f um2, %d groups: %s" $prefix [llength [lsearch -all -not $cells ""]] \
            $area [llength $groups] [join $groups " "]]
        set gate_area [expr {$gate_area + $area}]
    }
    foreach role {gate hold tie} label {"clock gates" "holding flops" "tie cells"} master [list $gate_master $hold_master $spare_tie] {
        puts [format "spares: %-14s %-18s %3d cells %7.1f um2" $label $master $role_count($role) $role_area($role)]
    }
    puts [format "spares: %d spare clock gates for %d spare flops, %d cells, %.1f um2" \
        [llength $gate_indices] $spare_flops $gate_cells $gate_area]
    puts [format "spares: groups and clock gates %d cells, %.1f um2 in all" \
        [expr {[llength $spares] + $gate_cells}] [expr {$total_area + $gate_area}]]
}

# ============================================================================
# Reach
# ============================================================================

# Channels: from each pin edge to the facing memory, east of the west end
# of the two. The flow blocks their middles until the clock tree and leaves
# the capture rows along the pin edges open.
set memories {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories [$inst getBBox] }
}
set core_east [[[block] getCoreArea] xMax]
set channels {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set facing ""
    foreach other $memories {
        if {[$inst getOrient] eq "MX" && [$other yMin] >= [$box yMax]} {
            if {$facing eq "" || [$other yMin] < [$facing yMin]} { set facing $other }
        } elseif {[$inst getOrient] ne "MX" && [$other yMax] <= [$box yMin]} {
            if {$facing eq "" || [$other yMax] > [$facing yMax]} { set facing $other }
        }
    }
    if {$facing eq ""} continue
    set x_west [expr {min([$box xMin], [$facing xMin])}]
    if {[$inst getOrient] eq "MX"} {
        lappend channels [list $x_west [$box yMax] $core_east [$facing yMin]]
    } else {
        lappend channels [list $x_west [$facing yMax] $core_east [$box yMin]]
    }
}
if {![llength $channels]} { fail "no channels found" }

set centres {}
foreach group [array names group_boxes] {
    lassign $group_boxes($group) x_low y_low x_high y_high
    lappend centres [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]]
}
set centres [lsort -real -index 0 $centres]
set count [llength $centres]

# Largest distance along y from x_low to x_high. Between two neighbouring
# group abscissae the nearest group lies either among those to the west,
# at a + x, or among those to the east, at b - x, so the maximum is where
# the two meet or at an end.
proc segment_reach {y x_low x_high} {
    set xs {}
    set west {}
    set best Inf
    foreach centre $::centres {
        lassign $centre x cy
        set a [expr {abs($y - $cy)}]
        lappend xs $x
        set best [expr {min($best, $a - $x)}]
        lappend west $best
    }
    set east [lrepeat $::count Inf]
    set best Inf
    for {set k [expr {$::count - 1}]} {$k >= 0} {incr k -1} {
        lassign [lindex $::centres $k] x cy
        set best [expr {min($best, abs($y - $cy) + $x)}]
        lset east $k $best
    }
    set worst -1.0
    set worst_x $x_low
    for {set k 0} {$k <= $::count} {incr k} {
        set low  [expr {$k == 0 ? $x_low : max($x_low, [lindex $xs [expr {$k - 1}]])}]
        set high [expr {$k == $::count ? $x_high : min($x_high, [lindex $xs $k])}]
        if {$low > $high} continue
        set a [expr {$k == 0 ? Inf : [lindex $west [expr {$k - 1}]]}]
        set b [expr {$k == $::count ? Inf : [lindex $east $k]}]
        if {$a == Inf} {
            set x $low
        } elseif {$b == Inf} {
            set x $high
        } else {
            set x [expr {min(max(($b - $a) / 2.0, $low), $high)}]
        }
        set value [expr {min($a + $x, $b - $x)}]
        if {$value > $worst} { set worst $value; set worst_x $x }
    }
    list $worst $worst_x
}

proc in_channel {x y} {
    foreach channel $::channels {
        lassign $channel x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y > $y_low && $y < $y_high} { return 1 }
    }
    return 0
}

# Free stretches of each row: the row less the hard blockages
set reach(rows) {-1 0 0}
set reach(channels) {-1 0 0}
set row_count 0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set cuts {}
    foreach blockage $hard_blockages {
        if {[$blockage yMin] < [$box yMax] && [$blockage yMax] > [$box yMin]} {
            lappend cuts [list [$blockage xMin] [$blockage xMax]]
        }
    }
    set start [$box xMin]
    set stretches {}
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_low > $start} { lappend stretches [list $start [expr {min($cut_low, [$box xMax])}]] }
        set start [expr {max($start, $cut_high)}]
    }
    if {$start < [$box xMax]} { lappend stretches [list $start [$box xMax]] }

    # A stretch is split where it enters or leaves a channel.
    foreach stretch $stretches {
        lassign $stretch low high
        set edges [list $low $high]
        foreach channel $channels {
            lassign $channel x_low y_low x_high y_high
            if {$y > $y_low && $y < $y_high} {
                foreach edge [list $x_low $x_high] { if {$edge > $low && $edge < $high} { lappend edges $edge } }
            }
        }
        set edges [lsort -integer -unique $edges]
        for {set k 0} {$k < [llength $edges] - 1} {incr k} {
            set piece_low  [lindex $edges $k]
            set piece_high [lindex $edges [expr {$k + 1}]]
            set kind [expr {[in_channel [expr {($piece_low + $piece_high) / 2.0}] $y] ? "channels" : "rows"}]
            lassign [segment_reach $y $piece_low $piece_high] worst worst_x
            if {$worst > [lindex $reach($kind) 0]} { set reach($kind) [list $worst $worst_x $y] }
            incr row_count
        }
    }
}
if {$row_count == 0} { fail "no free row stretches" }

foreach kind {rows channels} label {"rows outside the channels" "rows in the channels"} {
    lassign $reach($kind) worst x y
    if {$worst < 0} { fail "no $label found"; continue }
    puts [format "spares: reach of the %s %.1f um, at (%.1f, %.1f)" $label [microns $worst] [microns $x] [microns $y]]
}
if {[microns [lindex $reach(rows) 0]] > $spare_reach} {
    fail [format "reach %.1f um over the %.1f um allowed" [microns [lindex $reach(rows) 0]] $spare_reach]
}

puts "report_spares: $odb_file, $failures failed"
exit [expr {$failures ? 1 : 0}]
