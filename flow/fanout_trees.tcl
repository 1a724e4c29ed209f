# ============================================================================
# fanout_trees.tcl                  Cluster trees for high-fanout nets
# ============================================================================
# Timing-driven placement and repair_design buffer a net of many loads along
# one long route, tens of buffers deep: the clear net from the reset
# pipeline reached its far flops after 6 ns that way. Such nets are held out
# of the placement's repairs and rebuilt here as trees of clusters of at
# most eight loads, split at the median of the longer side, each cluster
# driven from its centre. Clock nets are left to the clock tree.

set leaf_buffer   sg13g2_buf_4
set tree_buffer   sg13g2_buf_8
set tree_fanout   8
set fanout_limit  32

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

proc load_place {iterm} {
    set box [$iterm getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clusters {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]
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
    foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [load_place $iterm] }
    }
    set sinks [llength $loads]
    set level 0
    set added 0
    while {[llength $loads] > $::tree_fanout} {
        set next {}
        set index 0
        foreach cluster [clusters $loads $::tree_fanout] {
            set name   "${tag}_tree_${level}_$index"
            set master [[ord::get_db] findMaster [expr {$level ? $::tree_buffer : $::leaf_buffer}]]
            set buffer [odb::dbInst_create [block] $master $name]
            set net    [odb::dbNet_create [block] "${name}_net"]
            set x 0
            set y 0
            foreach item $cluster {
                lassign $item iterm item_x item_y
                $iterm disconnect
                $iterm connect $net
                incr x $item_x
                incr y $item_y
            }
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $root
            $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
            $buffer setPlacementStatus PLACED
            lappend next [load_place [$buffer findITerm A]]
            incr index
            incr added
        }
        set loads $next
        incr level
    }
    puts "fanout tree: $root_name, $sinks loads, [llength $old_buffers] buffers removed, $added added in $level levels"
}
