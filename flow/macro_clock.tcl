# ============================================================================
# macro_clock.tcl                   Early clock branch of the memories
# ============================================================================
# The tree builder balances each memory clock pin against the flops, mostly
# through a chain of single buffers. Each pin is taken off its chain and
# driven by a buffer of its own, hung on the free net of the tree (never one
# behind a clock gate) that brings the pin nearest to the flops' mean
# latency less the lead at the slow corner, with a short wire. The buffer
# stands beside that net's driver, so the tree's other branches keep their
# timing. The chain's buffers left without a load are removed.

estimate_parasitics -placement

set memories {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}

set flop_latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend flop_latencies [clock_latency $pin slow]
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_latencies] / [llength $flop_latencies]}]

# Aim of each memory's clock pin, by the lead of its master
foreach memory $memories {
    set master [[$memory getMaster] getName]
    set lead [expr {[info exists macro_clock_leads($master)] ? $macro_clock_leads($master) : $macro_clock_lead}]
    set target($memory) [expr {$flop_mean - $lead}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Is the net reached from the clock port through buffers of the tree alone
proc is_free_tree_net {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# Free nets of the tree: {net arrival x y} at the driver's output
set tree_nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_free_tree_net $net]} continue
    set time [clock_latency [get_pins [[$driver getInst] getName]/X] slow]
    lappend tree_nets [list $net $time {*}[centre [$driver getBBox]]]
}

# Wire length between two points: the memories reach the east core edge,
# so a wire past one goes round its west end.
proc route_distance {x1 y1 x2 y2} {
    set y_low  [expr {min($y1, $y2)}]
    set y_high [expr {max($y1, $y2)}]
    set x_west [expr {min($x1, $x2)}]
    foreach memory $::memories {
        set box [$memory getBBox]
        if {min([$box yMax], $y_high) - max([$box yMin], $y_low) > [dbu $::macro_halo]} {
            set x_west [expr {min($x_west, [$box xMin] - [dbu $::macro_halo])}]
        }
    }
    expr {abs($x1 - $x2) + abs($y1 - $y2) + 2 * (min($x1, $x2) - $x_west)}
}

# Nets for a buffer beside their driver, by least cost first; one
# picosecond from the aim weighs as much as 2 um of wire from the driver to
# the memory pin. Nets at the fanout limit are left out.
proc nearest_nets {buffer clock_pin aim count} {
    lassign [centre [$clock_pin getBBox]] pin_x pin_y
    set input [[$buffer findITerm A] getNet]
    set ranked {}
    foreach entry $::tree_nets {
        lassign $entry net time x y
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$net ne $input && $loads >= $::clock_cluster_size} continue
        set distance [microns [route_distance $x $y $pin_x $pin_y]]
        lappend ranked [list [expr {1000.0 * abs($time - $aim) + 0.5 * $distance}] $net $x $y]
    }
    lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] { lrange $entry 1 end }
}

proc nearest_net {buffer clock_pin aim} {
    lindex [nearest_nets $buffer $clock_pin $aim 1] 0
}

# Buffers above a net that no longer has a load
set removed 0
proc remove_idle_chain {net} {
    while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        set found [lsearch -exact -index 0 $::tree_nets $net]
        if {$found >= 0} { set ::tree_nets [lreplace $::tree_nets $found $found] }
        odb::dbNet_destroy $net
        incr ::removed
        set net $input_net
    }
}

# The memory's buffer moves to the chosen net and beside its driver. A
# buffer first hung on a memory's old chain leaves that chain without a
# load when it moves, and the chain goes too, or it stays in the tree and
# switches for nothing. While the nets of least cost are tried in turn, the
# chain is kept, since a later try may come back to it.
proc hang_buffer {buffer choice {keep_chain 0}} {
    lassign $choice net x y
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    if {$old_net ne $net} {
        if {$old_net ne "NULL"} { $input disconnect }
        $input connect $net
        if {$old_net ne "NULL" && !$keep_chain} { remove_idle_chain $old_net }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach memory $memories {
    set clock_pin [$memory findITerm A_CLK]
    set old_net   [$clock_pin getNet]
    set index     [lsearch -exact $memories $memory]
    set buffer    [odb::dbInst_create [block] $buffer_master "memory_clock_$index"]
    set net       [odb::dbNet_create [block] "memory_clock_${index}_net"]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm X] connect $net
    hang_buffer $buffer [nearest_net $buffer $clock_pin $target($memory)]
    remove_idle_chain $old_net
}

# The buffer and its wire take time, and the cost above weighs a long wire
# lightly: a net far from the pin came out up to 0.6 ns late. Each memory's
# buffer is therefore hung on each of the nets of least cost in turn and
# stays on the one whose pin latency comes nearest the aim.
foreach memory $memories {
    set clock_pin [$memory findITerm A_CLK]
    set buffer    [[net_driver [$clock_pin getNet]] getInst]
    set pin       [get_pins [$memory getName]/A_CLK]
    set start     [[$buffer findITerm A] getNet]
    set best      {}
    foreach choice [nearest_nets $buffer $clock_pin $target($memory) $macro_clock_candidates] {
        hang_buffer $buffer $choice 1
        estimate_parasitics -placement
        set miss [expr {abs([clock_latency $pin slow] - $target($memory))}]
        if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $choice] }
    }
    hang_buffer $buffer [lindex $best 1] 1
    remove_idle_chain $start
}

estimate_parasitics -placement
set macro_latencies [lmap memory $memories {
    clock_latency [get_pins [$memory getName]/A_CLK] slow
}]
set aims [lsort -real -unique [lmap memory $memories { format %.3f $target($memory) }]]
puts [format "macro clock: flops' mean %.3f ns, aim %s ns, memory pins %.3f .. %.3f ns, %d buffers removed" \
    $flop_mean [join $aims ", "] [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies] $removed]
if {[llength $aims] > 1} {
    foreach memory $memories latency $macro_latencies {
        puts [format "macro clock: %s aimed at %.3f ns, %.3f ns" [$memory getName] $target($memory) $latency]
    }
}
