# ============================================================================
# scan_stitch.tcl                   Sixteen scan chains by location
# ============================================================================
# The scan flops are cut into horizontal slices of equal count, one chain
# each, chain 0 in the north. A chain enters from its scan_in pin on the east
# edge, runs west through the north half of its slice and back east through
# the south half to its scan_out pin. The scan outputs are tied low in the
# RTL, so each tie cell gives way to the chain's last flop.

set scan_masters {}
foreach {plain twin} [array get scan_twin] { lappend scan_masters $twin }

set flops {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -real -decreasing -index 2 $flops]
set count [llength $flops]
if {$count < $scan_chains} { error "scan stitch: $count scan flops for $scan_chains chains" }

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q   [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    set slice [lrange $flops $first $last]
    set half  [expr {[llength $slice] / 2}]
    set order [concat \
        [lsort -integer -decreasing -index 1 [lrange $slice 0 [expr {$half - 1}]]] \
        [lsort -integer -increasing -index 1 [lrange $slice $half end]]]

    set net [port_net "scan_in\[$chain\]"]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # The last flop drives the scan output in place of its tie cell.
    set bterm [[block] findBTerm "scan_out\[$chain\]"]
    set tied  [$bterm getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal]} {
                error "scan stitch: scan_out\[$chain\] drives [$driver getName], which the RTL does not allow"
            }
            if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                error "scan stitch: scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
            }
            odb::dbInst_destroy $driver
        }
        $bterm disconnect
        odb::dbNet_destroy $tied
    }
    $bterm connect $net
    lappend lengths [llength $order]
}
puts "scan stitch: $count flops in $scan_chains chains of [join $lengths { }]"
