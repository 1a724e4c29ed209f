# ============================================================================
# eco_spares.tcl                    Spare cells used and left after a change
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(ODB)

# A spare is left while every input but its clock hangs on a spare tie net.
array set left {}
array set used {}
set used_names {}
foreach inst [[block] getInsts] {
    if {![regexp {^spare_g[0-9]+_} [$inst getName]] || [[$inst getMaster] getName] eq $spare_tie} continue
    set master [[$inst getMaster] getName]
    set free 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_g*_tielo_*_low [$net getName]]} { set free 0 }
    }
    if {$free} {
        incr left($master)
    } else {
        incr used($master)
        lappend used_names [$inst getName]
    }
}

set total_left 0
foreach master [lsort [array names left]] {
    set count_used [expr {[info exists used($master)] ? $used($master) : 0}]
    puts [format "eco spares: %-18s %3d left, %d used" $master $left($master) $count_used]
    incr total_left $left($master)
}
foreach master [array names used] {
    if {![info exists left($master)]} { puts [format "eco spares: %-18s %3d left, %d used" $master 0 $used($master)] }
}
puts "eco spares: [llength $used_names] used ([join [lsort $used_names] {, }]), $total_left left"
if {![llength $used_names]} { error "eco spares: no spare cell is in use in $::env(ODB)" }
