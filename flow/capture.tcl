# ============================================================================
# capture.tcl                       Capture registers at the memory pins
# ============================================================================
# Each memory output is captured by one register with no logic in between.
# The register is moved to the rows beside its pin, in the channel, and fixed
# there through the later global placement, so that the read path has no long
# wire and no repair buffer. The detailed placement frees and legalizes them.

set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set captured   0
set capture_registers {}

foreach memory [[block] getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set box     [$memory getBBox]
    set pins_up [expr {[$memory getOrient] eq "MX"}]

    # Registers of this memory by the place of their pin along the edge
    set found {}
    foreach iterm [$memory getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {[$load getInst] ne $memory} { lappend loads [$load getInst] }
        }
        if {[llength $loads] != 1 || ![[[lindex $loads 0] getMaster] isSequential]} {
            error "capture: [$memory getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one register"
        }
        set pin [$iterm getBBox]
        lappend found [list [lindex $loads 0] [expr {([$pin xMin] + [$pin xMax]) / 2}] $net]
    }

    # Every row of the band takes one register in turn, so that they stand
    # apart by about three pin pitches and need no legalizing.
    set index 0
    foreach entry [lsort -integer -index 1 $found] {
        lassign $entry register pin_x net
        set row [expr {$index % $capture_rows}]
        if {$pins_up} {
            set y [expr {[$box yMax] + [dbu $macro_halo] + $row * $row_height}]
        } else {
            set y [expr {[$box yMin] - [dbu $macro_halo] - ($row + 1) * $row_height}]
        }
        set x [expr {(($pin_x - [[$register getMaster] getWidth] / 2) / $site_width) * $site_width}]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        set_dont_touch [get_nets [$net getName]]
        lappend capture_registers $register
        incr index
        incr captured
    }
}
puts "capture: $captured registers placed at their memory pins"
