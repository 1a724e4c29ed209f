# ============================================================================
# fanout_trees.tcl                  Cluster trees for high-fanout nets
# ============================================================================
# Timing-driven placement and repair_design buffer a net of many loads along
# one long route, tens of buffers deep: the clear net from the reset
# pipeline reached its far flops after 6 ns that way. Such nets are held out
# of the placement's repairs and rebuilt here as trees of clusters of at
# most eight loads, split across the longer side, each cluster driven from
# its centre. Trees into clears and scan enables are held as built. Clock
# nets are left to the clock tree.

set leaf_buffer   sg13g2_buf_4
set tree_buffer   sg13g2_buf_8
set tree_fanout   8
set fanout_limit  32

# Inner buffer of the held trees, and the buffers that it drives. With
# eight, 24 nets of the clear and scan_en trees routed at over twice their
# half-perimeter, with four one.
set held_tree_buffer sg13g2_buf_16
set held_tree_fanout 4

# The upper nets of the held trees cross the die. The layout tool's noise
# estimate put 0.64 of the supply on the clear tree's top net from its
# neighbours, so nets of the held trees that span more than this get double
# spacing.
set held_tree_spaced_span 400.0
set held_tree_repeat_span 800.0
set held_tree_spaced      0
create_ndr -name held_tree_spacing -spacing *2

proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Clock nets, and constants that repair_tie_fanout serves
proc is_left_out {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK}} { return 1 }
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc high_fanout_nets {limit} {
    set found {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= $limit} continue
        if {[is_left_out $net]} continue
        lappend found [$net getName]
    }
    return $found
}

proc buffers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        lappend found [$inst getName]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[buffers_below [$out getNet]] }
        }
    }
    return $found
}

# ============================================================================
# Channels
# ============================================================================

# A channel is the gap between two facing memories that is narrower than
# either memory is tall, from the mouth, where both end on the west, to the
# east. Each is kept as {x_mouth y_south y_north} in database units.
proc memory_channels {} {
    set memories {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend memories [$inst getBBox] }
    }
    set channels {}
    foreach lower $memories {
        set upper {}
        foreach other $memories {
            if {[$other yMin] < [$lower yMax]} continue
            if {[$other xMax] <= [$lower xMin] || [$other xMin] >= [$lower xMax]} continue
            if {$upper eq {} || [$other yMin] < [$upper yMin]} { set upper $other }
        }
        if {$upper eq {}} continue
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        set height [expr {min([$lower yMax] - [$lower yMin], [$upper yMax] - [$upper yMin])}]
        if {$gap <= 0 || $gap >= $height} continue
        lappend channels [list [expr {max([$lower xMin], [$upper xMin])}] [$lower yMax] [$upper yMin]]
    }
    return $channels
}

# Index of the channel that holds a point, or -1 outside every channel
proc region_at {x y} {
    set index 0
    foreach channel $::channels {
        lassign $channel x_mouth y_south y_north
        if {$x >= $x_mouth && $y > $y_south && $y < $y_north} { return $index }
        incr index
    }
    return -1
}

proc load_place {iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    list $iterm $x $y [region_at $x $y]
}

# ============================================================================
# Trees
# ============================================================================

proc clusters {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    # Each side takes whole clusters, so that they come out nearly full:
    # halves alone left the 4,512 loads of the clear in clusters of four or
    # five.
    set count  [llength $sorted]
    set groups [expr {($count + $limit - 1) / $limit}]
    set half   [expr {$count * ($groups / 2) / $groups}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]
}

# One buffer of a tree at (x, y), driven from the net above and driving the
# given loads on a net of its own
proc add_tree_buffer {name master above items x y} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create [block] "${name}_net"]
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $above
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    list $buffer $net
}

proc build_fanout_tree {root_name tag} {
    set root [[block] findNet $root_name]

    # A net that an earlier tree's buffer removal has merged away is skipped
    if {$root eq "NULL"} {
        puts "fanout tree: $root_name, merged into an earlier tree"
        return
    }
    set old_buffers [buffers_below $root]

    # Removing a buffer merges its two nets and may keep the output's, so the
    # root is found again from its driver afterwards.
    set driver {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} { set driver [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    if {[llength $old_buffers]} { remove_buffers {*}$old_buffers }
    if {[llength $driver]} {
        set root [[[block] findInst [lindex $driver 0]] findITerm [lindex $driver 1]]
        set root [$root getNet]
    } else {
        set root [[block] findNet $root_name]
    }

    set loads {}
    set source {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [lrange [load_place $iterm] 1 2]
        } else {
            lappend loads [load_place $iterm]
        }
    }
    foreach bterm [$root getBTerms] {
        set box [$bterm getBBox]
        set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set sinks [llength $loads]

    # The later repairs take a clear with slack to spare, or a scan enable
    # held by case analysis, as free to strip of buffers, and chain new ones
    # to meet the fanout limit and to cure noise on resets: the clear and
    # scan_en trees left the placement 24 and 14 buffers deep that way. A
    # tree into such pins is held as built from its driver on. Its inner
    # buffers are strong, since the repairs cure no noise on it, and its top
    # buffer stands at the driver, so that the held root net is short. Trees
    # on data paths stay with the timing repair.
    set control_loads 0
    foreach item $loads {
        if {[[[lindex $item 0] getMTerm] getName] in $::held_tree_pins} { incr control_loads }
    }
    set held [expr {2 * $control_loads > $sinks}]
    set inner [expr {$held ? $::held_tree_buffer : $::tree_buffer}]

    # Clusters are cut within a channel or outside all of them, since a net
    # with pins in two channels detours round the memory between them. Once
    # a channel's part of the tree fits one buffer, that buffer stands at
    # the channel's mouth, from where the tree goes on outside the channels.
    set level 0
    set added 0
    set parts {}
    set channel_parts 0
    set fanout $::tree_fanout
    while {[llength $loads] > $fanout || [llength [lsearch -all -index 3 -not -exact $loads -1]]} {
        set regions [dict create]
        foreach item $loads { dict lappend regions [lindex $item 3] $item }
        set next {}
        set index 0
        dict for {region items} $regions {
            set groups [clusters $items $fanout]
            foreach cluster $groups {
                # A lone load goes up a level as it is, but for the last of
                # a channel
                if {[llength $cluster] == 1 && ($region == -1 || [llength $groups] > 1)} {
                    lappend next [lindex $cluster 0]
                    continue
                }
                set master [expr {$level ? $inner : $::leaf_buffer}]
                if {$region >= 0 && [llength $groups] == 1} {
                    lassign [lindex $::channels $region] x_mouth y_south y_north
                    set width [[[ord::get_db] findMaster $master] getWidth]
                    set x [expr {$x_mouth - 2 * [dbu $::macro_halo] - $width}]
                    set y [expr {($y_south + $y_north) / 2}]
                    incr channel_parts
                } else {
                    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / [llength $cluster]}]
                    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / [llength $cluster]}]
                }
                set made [add_tree_buffer "${tag}_tree_${level}_$index" $master $root $cluster $x $y]
                lappend next [load_place [[lindex $made 0] findITerm A]]
                lappend parts {*}$made
                incr index
                incr added
            }
        }
        if {[llength $next] >= [llength $loads] && !$channel_parts} {
            error "fanout tree: $root_name, level $level leaves [llength $next] of [llength $loads] loads"
        }
        set loads $next
        if {$held} { set fanout $::held_tree_fanout }
        incr level
    }

    if {$held && $added && [llength $source]} {
        # A branch that reaches far from the driver gets a repeater halfway,
        # since the far end of a long wire is held only through the wire.
        lassign $source source_x source_y
        set near {}
        set index 0
        foreach item $loads {
            lassign $item iterm x y
            if {abs($x - $source_x) + abs($y - $source_y) > [dbu $::held_tree_repeat_span]} {
                set made [add_tree_buffer "${tag}_tree_${level}_r$index" $inner $root [list $item] \
                    [expr {($x + $source_x) / 2}] [expr {($y + $source_y) / 2}]]
                lappend near [load_place [[lindex $made 0] findITerm A]]
                lappend parts {*}$made
                incr added
                incr index
            } else {
                lappend near $item
            }
        }
        set loads $near
        lappend parts {*}[add_tree_buffer "${tag}_tree_${level}_0" $inner $root $loads {*}$source] $root
        incr added
        incr level
    }
    if {$held} {
        foreach part $parts { $part setDoNotTouch 1 }
        foreach net [lsearch -all -inline -glob [lmap part $parts { $part getName }] ${tag}_tree_*_net] {
            if {[net_span [[block] findNet $net]] > [dbu $::held_tree_spaced_span]} {
                assign_ndr -ndr held_tree_spacing -net $net
                incr ::held_tree_spaced
            }
        }
    }
    puts [format "fanout tree: %s, %d loads, %d buffers removed, %d added in %d levels, %d at channel mouths%s" \
        $root_name $sinks [llength $old_buffers] $added $level $channel_parts [expr {$held && $added ? ", held" : ""}]]
}

set channels [memory_channels]
