# ============================================================================
# check_lef.tcl                     Abstract against the routed die
# ============================================================================
# TopMetal2 is the chip's, so the abstract must leave it free.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(LEF)

set master [[ord::get_db] findMaster rcu]
if {$master eq "NULL"} { error "check_lef: no macro rcu in $::env(LEF)" }
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]

# Die and signal pins of the routed layout, from the DEF's header and PINS
set channel [open $::env(DEF)]
set die {}
set def_pins {}
while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    }
    if {[regexp {^\s*- (\S+) \+ NET \S+.*\+ USE (\w+)} $line -> name use] && $use ni {POWER GROUND}} {
        lappend def_pins $name
    }
    if {[string match "END PINS*" $line]} break
}
close $channel
if {![llength $die]} { error "check_lef: no DIEAREA in $::env(DEF)" }
lassign $die die_width die_height
puts [format "check_lef: abstract %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    error "check_lef: the abstract's size differs from the die"
}

# Pins
set signal_pins {}
set supply_layers {}
set top_spans {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set supply_layers [[$box getTechLayer] getName] 1
                lappend top_spans [list [$box xMin] [$box xMax]]
            }
        }
    } else {
        lappend signal_pins [$mterm getName]
    }
}
puts "check_lef: [llength $signal_pins] signal pins (DEF [llength $def_pins]), supply pins on [dict keys $supply_layers]"
if {[lsort $signal_pins] ne [lsort $def_pins]} { error "check_lef: the abstract's signal pins differ from the DEF's" }
if {[dict keys $supply_layers] ne "TopMetal1"} { error "check_lef: supply pins are not on TopMetal1 alone" }

# Obstructions
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set blocked $layer 1
    if {$layer eq "TopMetal1"} { lappend top_spans [list [$box xMin] [$box xMax]] }
}
puts "check_lef: obstructions on [dict keys $blocked]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $blocked $layer]} { error "check_lef: no obstruction on $layer" }
}
if {[dict exists $blocked TopMetal2]} { error "check_lef: TopMetal2 is blocked, but it is the chip's" }

# The block's TopMetal1 fill lies between the straps, so the straps and the
# obstruction together must cover the whole width.
set covered 0
foreach span [lsort -integer -index 0 $top_spans] {
    lassign $span left right
    if {$left > $covered} { break }
    set covered [expr {max($covered, $right)}]
}
puts [format "check_lef: TopMetal1 straps and obstruction cover %.3f of %.3f um" \
    [expr {double($covered) / [[ord::get_db_tech] getDbUnitsPerMicron]}] $width]
if {$covered < [$master getWidth]} { error "check_lef: TopMetal1 is open between the straps" }
puts "check_lef: PASS"
