# ============================================================================
# check_pin_order.tcl               Pin-order file against the pin plan
# ============================================================================
# The west edge carries the streams, clock and reset on Metal3 in the inner
# receiver's order from the north end, the east edge the test pins with each
# scan_in next to its scan_out and the memory self-test pins below them.

proc bus_msb_first {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} { lappend bits "${name}\[$i\]" }
    return $bits
}

set west_order [concat \
    [bus_msb_first in_data 96] [bus_msb_first in_tag 16] \
    in_valid in_ready out_valid out_ready clk rst_n \
    [bus_msb_first out_data 64]]
set test_pins {test_mode scan_en}
for {set i 0} {$i < 16} {incr i} { lappend test_pins "scan_in\[$i\]" "scan_out\[$i\]" }
lappend test_pins mbist_start mbist_done mbist_fail

set file [lindex $argv 0]
set channel [open $file]
set names {}
array set edge_pins {west {} east {} north {} south {}}
array set edge_positions {west {} east {} north {} south {}}
array set edge_layers {west {} east {} north {} south {}}
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 4]]} {
        error "check_pin_order: unreadable line '$line'"
    }
    lassign $line name edge layer x y
    if {![info exists edge_pins($edge)]} { error "check_pin_order: $name on unknown edge $edge" }
    lappend names $name
    lappend edge_pins($edge) $name
    lappend edge_layers($edge) $layer
    lappend edge_positions($edge) [expr {$edge in {west east} ? $y : $x}]
}
close $channel

set failures {}
if {[llength $names] != 219} { lappend failures "[llength $names] pins, not 219" }
if {[llength [lsort -unique $names]] != [llength $names]} { lappend failures "a pin is listed twice" }
if {$edge_pins(west) ne $west_order} { lappend failures "the west pins are not in the receiver's order" }
if {[lsort $edge_pins(east)] ne [lsort $test_pins]} { lappend failures "the east edge does not hold the 37 test pins alone" }
if {[llength $edge_pins(north)] || [llength $edge_pins(south)]} { lappend failures "pins on the north or south edge" }

# West pins on Metal3
foreach name $edge_pins(west) layer $edge_layers(west) {
    if {$layer ne "Metal3"} { lappend failures "$name is on $layer, not Metal3" }
}

# Positions run down the long edges in the order listed
foreach edge {west east} {
    set positions $edge_positions($edge)
    if {$positions ne [lsort -real -decreasing -unique $positions]} {
        lappend failures "the $edge pins are not listed from the north end"
    }
}

# Each scan_in beside its scan_out
for {set i 0} {$i < 16} {incr i} {
    set at [lsearch -exact $edge_pins(east) "scan_in\[$i\]"]
    set out [lsearch -exact $edge_pins(east) "scan_out\[$i\]"]
    if {$at < 0 || $out < 0 || abs($at - $out) != 1} { lappend failures "scan_in\[$i\] is not beside scan_out\[$i\]" }
}

# Scan pins keep their order, and the memory self-test pins follow them
if {$edge_pins(east) ne $test_pins} { lappend failures "the east pins are not in the planned order" }

puts "check_pin_order: [llength $names] pins, [llength $edge_pins(west)] west, [llength $edge_pins(east)] east"
if {[llength $failures]} {
    foreach failure $failures { puts "check_pin_order: FAIL, $failure" }
    exit 1
}
puts "check_pin_order: PASS"
