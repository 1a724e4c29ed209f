# ============================================================================
# views.tcl                         Hand-off views of the routed block
# ============================================================================
# Each corner's views are written in a session of their own, with only that
# corner's libraries loaded, so that no view takes another corner's delays.

source flow/settings.tcl
set corner         $::env(CORNER)
set timing_corners $corner
source flow/common.tcl

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $::env(ODB)

# Constraints of the functional mode, without the ports' driving cell, so
# that no arc of the model holds the top's drivers
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Parasitics of this corner, scaled from the nominal extraction
read_spef $::env(SPEF)

# Timing model
set library ${design_top}_$cell_corner($corner)
write_timing_model -library_name $library $out_dir/$library.lib
puts [format "views: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Abstract: every routing layer that the block uses is blocked over the die.
# TopMetal1 holds the supply straps, which stand as pins open to the chip
# grid's vias, and fill between them. Its obstruction is written again as
# the spaces between the straps, so that the chip routes no TopMetal1 over
# the fill.
if {$corner eq "slow"} {
    set lef_file $out_dir/${design_top}.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    set pattern {\n *LAYER TopMetal1 ;\n( *RECT [^\n]*;\n)+(?= *(LAYER|END))}
    set obs_start [string first "\n  OBS\n" $text]
    if {$obs_start < 0} { error "views: no obstructions in $lef_file" }
    set obstructions [string range $text $obs_start end]
    if {![regsub $pattern $obstructions "\n" obstructions]} { error "views: no TopMetal1 obstruction in $lef_file" }

    set straps {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "TopMetal1"} { lappend straps [list [$box xMin] [$box xMax]] }
            }
        }
    }
    if {![llength $straps]} { error "views: no TopMetal1 strap in the database" }
    set die    [[block] getDieArea]
    set bottom [microns [$die yMin]]
    set top    [microns [$die yMax]]
    set spaces "    LAYER TopMetal1 ;\n"
    set x [$die xMin]
    foreach strap [lsort -integer -index 0 -unique $straps] {
        lassign $strap left right
        if {$left > $x} { append spaces [format "     RECT  %g %g %g %g ;\n" [microns $x] $bottom [microns $left] $top] }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} { append spaces [format "     RECT  %g %g %g %g ;\n" [microns $x] $bottom [microns [$die xMax]] $top] }
    set obstructions [string map [list "\n  END\nEND" "\n$spaces  END\nEND"] $obstructions]
    if {[string first "LAYER TopMetal1" $obstructions] < 0} { error "views: TopMetal1 spaces not written to $lef_file" }
    set channel [open $lef_file w]
    puts -nonewline $channel "[string range $text 0 [expr {$obs_start - 1}]]$obstructions"
    close $channel
    puts "views: abstract $lef_file"
}
