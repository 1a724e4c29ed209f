# ============================================================================
# pin_order.tcl                     Signal pins in order along each edge
# ============================================================================
# Writes one line a pin (name, edge, layer, centre in um) for the top-level
# owner, west and east edges from the north end, north and south edges from
# the west end. The supply pins are the TopMetal1 straps of the abstract.

source flow/settings.tcl
source flow/common.tcl

read_db $::env(ODB)
set die [[block] getDieArea]

set pins {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] != 1} { error "pin_order: [$bterm getName] has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } else {
        error "pin_order: [$bterm getName] is on no edge of the die"
    }
    lappend pins [list [$bterm getName] $edge [[$box getTechLayer] getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

set channel [open $::env(PIN_ORDER) w]
puts $channel [format "# %-14s %-6s %-10s %10s %10s" pin edge layer x_um y_um]
foreach edge {west east north south} {
    set on_edge [lsearch -all -inline -index 1 $pins $edge]
    if {$edge in {west east}} {
        set on_edge [lsort -real -decreasing -index 4 $on_edge]
    } else {
        set on_edge [lsort -real -increasing -index 3 $on_edge]
    }
    foreach pin $on_edge {
        puts $channel [format "%-16s %-6s %-10s %10.3f %10.3f" {*}$pin]
    }
    if {[llength $on_edge]} { puts "pin_order: [llength $on_edge] pins on the $edge edge" }
}
close $channel
puts "pin_order: [llength $pins] signal pins in $::env(PIN_ORDER)"
