# ============================================================================
# spare_cells.tcl                   Spare cell groups for metal changes
# ============================================================================
# Groups of spare gates and flops, each two rows high, on a checkerboard
# lattice over the standard-cell rows. Sourced after the first global
# placement, so that the legalizer moves the logic out of their way.

set row_height  [[[lindex [[block] getRows] 0] getSite] getHeight]
set site_width  [[[lindex [[block] getRows] 0] getSite] getWidth]
set core_box    [[block] getCoreArea]
set row_origin  [$core_box yMin]
set site_origin [$core_box xMin]

# ============================================================================
# Free rows
# ============================================================================

# Row segments by lower edge, and the boxes kept clear: the channel
# blockages and the cells already fixed. The capture registers stand off the
# row grid until the legalizer moves them to the nearest row, so each is
# taken at that row.
array set segments {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

set obstacles {}
foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y [expr {$row_origin + round(double([$box yMin] - $row_origin) / $row_height) * $row_height}]
    lappend obstacles [list [$box xMin] $y [$box xMax] [expr {$y + [$box dy]}]]
}

# A group within a stripe of the differential unit's region joins that
# unit's group, since the placer keeps other cells out; one across a
# stripe's edge is not taken.
set region_boxes {}
foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
    }
}

# ============================================================================
# Group layout
# ============================================================================

# Cells of one group, widest first, each into the lower or the upper row,
# whichever is shorter so far, with the tie cells last
set group_cells {}
foreach {master_name count} $spare_group {
    for {set k 0} {$k < $count} {incr k} { lappend group_cells $master_name }
}
set low_pins 0
foreach master_name $group_cells {
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK" && [$mterm getSigType] eq "SIGNAL"} { incr low_pins }
    }
}
set tie_count [expr {($low_pins + $spare_tie_loads - 1) / $spare_tie_loads}]
set group_cells [lsort -decreasing -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
}}} $group_cells]
for {set k 0} {$k < $tie_count} {incr k} { lappend group_cells $spare_tie }

set row_cells {{} {}}
set row_widths {0 0}
foreach master_name $group_cells {
    set side [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
    lset row_cells $side [concat [lindex $row_cells $side] $master_name]
    lset row_widths $side [expr {[lindex $row_widths $side] + [[[ord::get_db] findMaster $master_name] getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# ============================================================================
# Placement of a group
# ============================================================================

proc overlaps {x_low y_low x_high y_high box} {
    lassign $box bx_low by_low bx_high by_high
    expr {$x_low < $bx_high && $x_high > $bx_low && $y_low < $by_high && $y_high > $by_low}
}

# Region that holds a box whole, "across" where the box crosses a region's
# edge, or nothing
proc region_of {x_low y_low x_high y_high} {
    foreach box $::region_boxes {
        lassign $box bx_low by_low bx_high by_high region
        if {![overlaps $x_low $y_low $x_high $y_high $box]} continue
        if {$x_low >= $bx_low && $x_high <= $bx_high && $y_low >= $by_low && $y_high <= $by_high} { return $region }
        return "across"
    }
    return ""
}

# Free stretches of row y between x_low and x_high
proc free_stretches {y x_low x_high} {
    set cuts {}
    foreach box $::obstacles {
        if {[overlaps $x_low $y $x_high [expr {$y + $::row_height}] $box]} {
            lappend cuts [list [lindex $box 0] [lindex $box 2]]
        }
    }
    set free {}
    set start $x_low
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_low > $start} { lappend free [list $start $cut_low] }
        set start [expr {max($start, $cut_high)}]
    }
    if {$start < $x_high} { lappend free [list $start $x_high] }
    return $free
}

# Lower-left corner of the free two-row spot whose centre lies nearest, in
# Manhattan distance, to the target, within the search distance
proc find_spot {target_x target_y search} {
    set best ""
    set best_cost $search
    set first_row [expr {int(floor(double($target_y - $search - $::row_origin) / $::row_height))}]
    set last_row  [expr {int(ceil(double($target_y + $search - $::row_origin) / $::row_height))}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
        set y [expr {$::row_origin + $row * $::row_height}]
        set y_upper [expr {$y + $::row_height}]
        set cost_y [expr {abs($y_upper - $target_y)}]
        if {$cost_y >= $best_cost} continue
        if {![info exists ::segments($y)] || ![info exists ::segments($y_upper)]} continue
        foreach lower $::segments($y) {
            foreach upper $::segments($y_upper) {
                set x_low  [expr {max([lindex $lower 0], [lindex $upper 0])}]
                set x_high [expr {min([lindex $lower 1], [lindex $upper 1])}]
                if {$x_high - $x_low < $::group_width} continue
                foreach stretch_low [free_stretches $y $x_low $x_high] {
                    foreach stretch [free_stretches $y_upper {*}$stretch_low] {
                        lassign $stretch low high
                        set low  [expr {$::site_origin + (($low - $::site_origin + $::site_width - 1) / $::site_width) * $::site_width}]
                        set high [expr {$::site_origin + (($high - $::site_origin) / $::site_width) * $::site_width}]
                        if {$high - $low < $::group_width} continue
                        set x [expr {$target_x - $::group_width / 2}]
                        set x [expr {min(max($x, $low), $high - $::group_width)}]
                        set x [expr {$::site_origin + (($x - $::site_origin) / $::site_width) * $::site_width}]
                        if {$x < $low} { incr x $::site_width }
                        set cost [expr {$cost_y + abs($x + $::group_width / 2 - $target_x)}]
                        if {$cost < $best_cost && [region_of $x $y [expr {$x + $::group_width}] [expr {$y_upper + $::row_height}]] ne "across"} {
                            set best_cost $cost
                            set best [list $x $y]
                        }
                    }
                }
            }
        }
    }
    return $best
}

# Makes, places, fixes and wires one group. Every input but a flop's clock
# is tied low: the flops sit in clear with D and the scan pins low, on the
# block clock, so that a change needs only their data and clear wires.
set clock_net [[[block] findBTerm clk] getNet]
set groups {}

proc make_group {x y} {
    set index [llength $::groups]
    set prefix [format spare_g%02d $index]
    set made {}
    set ties {}
    for {set side 0} {$side < 2} {incr side} {
        set row_y [expr {$y + $side * $::row_height}]
        set orient [lindex [lindex $::segments($row_y) 0] 2]
        set cell_x $x
        foreach master_name [lindex $::row_cells $side] {
            set master [[ord::get_db] findMaster $master_name]
            set kind   [string range $master_name 7 end]
            set count  0
            while {[[block] findInst "${prefix}_${kind}_$count"] ne "NULL"} { incr count }
            set inst [odb::dbInst_create [block] $master "${prefix}_${kind}_$count"]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            if {$master_name eq $::spare_tie} { lappend ties $inst } else { lappend made $inst }
        }
    }

    set tie_nets {}
    foreach tie $ties {
        set net [odb::dbNet_create [block] "[$tie getName]_low"]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        lappend tie_nets $net
    }
    set pin 0
    foreach inst $made {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $::clock_net
            } elseif {[$mterm getSigType] eq "SIGNAL"} {
                $iterm connect [lindex $tie_nets [expr {$pin * [llength $tie_nets] / $::low_pins}]]
                incr pin
            }
        }
    }

    set region [region_of $x $y [expr {$x + $::group_width}] [expr {$y + 2 * $::row_height}]]
    foreach inst [concat $made $ties] {
        if {![[$inst getMaster] isSequential]} { set_dont_touch [get_cells [$inst getName]] }
        if {$region ne ""} { [lindex [$region getGroups] 0] addInst $inst }
    }
    foreach net $tie_nets { set_dont_touch [get_nets [$net getName]] }
    lappend ::obstacles [list $x $y [expr {$x + $::group_width}] [expr {$y + 2 * $::row_height}]]
    lappend ::groups [list [expr {$x + $::group_width / 2}] [expr {$y + $::row_height}]]
}

# ============================================================================
# Lattice
# ============================================================================

# Points of a square lattice whose indices add up to an even number. Each
# point takes the nearest free spot within the search distance; points over
# the memories find none and are dropped.
set pitch   [dbu $spare_pitch]
set search  [dbu $spare_search]
set core_lx [$core_box xMin]
set core_ly [$core_box yMin]
set core_ux [$core_box xMax]
set core_uy [$core_box yMax]
for {set j 0} {$core_ly + $j * $pitch <= $core_uy + $pitch / 2} {incr j} {
    for {set i 0} {$core_lx + $i * $pitch <= $core_ux + $pitch / 2} {incr i} {
        if {($i + $j) % 2} continue
        set spot [find_spot [expr {$core_lx + $i * $pitch}] [expr {$core_ly + $j * $pitch}] $search]
        if {$spot ne ""} { make_group {*}$spot }
    }
}
set lattice_groups [llength $groups]

# ============================================================================
# Capture rows
# ============================================================================

# The capture registers fill the rows along each memory's pin edge but for
# one gap, where the memory's control pins lie, that takes a group. Each
# band without a group gets one there.
set bands {}
foreach memory [[block] getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set box [$memory getBBox]
    set halo [dbu $macro_halo]
    if {[$memory getOrient] eq "MX"} {
        set first [expr {int(ceil(double([$box yMax] + $halo - $row_origin) / $row_height))}]
        set y_low [expr {$row_origin + $first * $row_height}]
    } else {
        set first [expr {int(floor(double([$box yMin] - $halo - $row_origin) / $row_height))}]
        set y_low [expr {$row_origin + ($first - $capture_rows) * $row_height}]
    }
    lappend bands [list [$box xMin] $y_low [$box xMax] [expr {$y_low + $capture_rows * $row_height}]]
}
proc in_band {x y} {
    foreach band $::bands {
        lassign $band x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { return 1 }
    }
    return 0
}
foreach band $bands {
    lassign $band x_low y_low x_high y_high
    set served 0
    foreach group $groups {
        lassign $group x y
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { set served 1 }
    }
    if {$served} continue
    set spot [find_spot [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] [expr {($x_high - $x_low) / 2}]]
    if {$spot eq ""} { error "spare cells: no free spot in the capture rows at y [microns $y_low]" }
    make_group {*}$spot
}
set band_groups [expr {[llength $groups] - $lattice_groups}]

# ============================================================================
# Channels
# ============================================================================

# The capture rows of a channel reach up to 600 um from its mouth, and their
# one group stands at the control pins. Groups therefore also go along the
# middle of each channel, at most spare_channel_step apart, each in a
# notch cut out of the channel's blockage, so that the placer keeps the rest
# of the middle free for the memory routes.
set channel_blockages {}
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} { lappend channel_blockages $blockage }
}
foreach blockage $channel_blockages {
    set box     [$blockage getBBox]
    set length  [expr {[$box xMax] - [$box xMin]}]
    set count   [expr {int(ceil(double($length) / [dbu $spare_channel_step]))}]
    set centre  [expr {([$box yMin] + [$box yMax]) / 2}]
    set y       [expr {$row_origin + int(round(double($centre - $row_origin) / $row_height)) * $row_height - $row_height}]
    if {$y < [$box yMin] || $y + 2 * $row_height > [$box yMax]} {
        error "spare cells: channel blockage at y [microns [$box yMin]] is under two rows high"
    }
    set notches {}
    for {set k 0} {$k < $count} {incr k} {
        set x [expr {[$box xMin] + ($k * 2 + 1) * $length / (2 * $count) - $group_width / 2}]
        set x [expr {$site_origin + (($x - $site_origin) / $site_width) * $site_width}]
        if {![info exists segments($y)] || ![info exists segments([expr {$y + $row_height}])]} {
            error "spare cells: no rows under the channel blockage at y [microns $y]"
        }
        make_group $x $y
        lappend notches [list $x [expr {$x + $group_width}]]
    }

    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
    odb::dbBlockage_destroy $blockage
    set x_start $x_low
    foreach notch $notches {
        lassign $notch notch_low notch_high
        odb::dbBlockage_create [block] $x_start $y_low $notch_low $y_high
        odb::dbBlockage_create [block] $notch_low $y_low $notch_high $y
        odb::dbBlockage_create [block] $notch_low [expr {$y + 2 * $row_height}] $notch_high $y_high
        set x_start $notch_high
    }
    odb::dbBlockage_create [block] $x_start $y_low $x_high $y_high
}
set channel_groups [expr {[llength $groups] - $lattice_groups - $band_groups}]

# ============================================================================
# Gaps
# ============================================================================

# Points along every free row outside the capture rows, one in each sample
# step, with the distance to their nearest group. A group goes to the
# farthest point as long as that lies beyond the reach, or the groups are
# fewer than spare_groups; these serve the edges of the lattice and the
# channel mouths.
set step  [dbu 5.0]
set reach [dbu $spare_reach]
set samples {}
foreach y [array names segments] {
    set y_centre [expr {$y + $row_height / 2}]
    foreach segment $segments($y) {
        foreach stretch [free_stretches $y [lindex $segment 0] [lindex $segment 1]] {
            lassign $stretch low high
            for {set x $low} {$x <= $high} {incr x $step} {
                if {![in_band $x $y_centre]} { lappend samples [list $x $y_centre] }
            }
        }
    }
}

proc nearest {x y} {
    set best {}
    foreach group $::groups {
        set distance [expr {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1])}]
        if {$best eq {} || $distance < $best} { set best $distance }
    }
    return $best
}
set distances [lmap sample $samples { nearest {*}$sample }]

while {1} {
    set worst 0
    set worst_index -1
    set index 0
    foreach distance $distances {
        if {$distance > $worst} { set worst $distance; set worst_index $index }
        incr index
    }
    if {$worst <= $reach && [llength $::groups] >= $spare_groups} break
    lassign [lindex $samples $worst_index] x y
    set spot ""
    for {set radius $search} {$spot eq "" && $radius <= $reach} {incr radius $search} {
        set spot [find_spot $x $y $radius]
    }
    if {$spot eq ""} {
        puts [format "spare cells: no free spot within %.1f um of (%.1f, %.1f), %.1f um from a group" \
            [microns $reach] [microns $x] [microns $y] [microns $worst]]
        break
    }
    make_group {*}$spot
    lassign [lindex $groups end] group_x group_y
    set index 0
    foreach sample $samples distance $distances {
        set new [expr {abs([lindex $sample 0] - $group_x) + abs([lindex $sample 1] - $group_y)}]
        if {$new < $distance} { lset distances $index $new }
        incr index
    }
}

puts [format "spare cells: %d groups of %d cells, %.1f um wide, %d on the lattice, %d in capture rows, %d in channels, %d in gaps" \
    [llength $groups] [llength $group_cells] [microns $group_width] $lattice_groups $band_groups $channel_groups \
    [expr {[llength $groups] - $lattice_groups - $band_groups - $channel_groups}]]
puts [format "spare cells: farthest sampled point outside the capture rows %.1f um from a group" [microns $worst]]
