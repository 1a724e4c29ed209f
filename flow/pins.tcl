# ============================================================================
# pins.tcl                          Stream pins west, test pins east
# ============================================================================

set die        [[block] getDieArea]
set die_ux     [microns [$die xMax]]
set die_uy     [microns [$die yMax]]
set track      0.42

proc bus_msb_first {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} { lappend bits "${name}\[$i\]" }
    return $bits
}

# West edge, from the north end, in the inner receiver's order
set west_pins [concat \
    [bus_msb_first in_data 96] [bus_msb_first in_tag 16] \
    in_valid in_ready out_valid out_ready clk rst_n \
    [bus_msb_first out_data 64]]

# Pins spread evenly over the edge, on Metal3 tracks
set west_span  [expr {$die_uy - 2 * $pin_end_margin}]
set west_pitch [expr {floor($west_span / ([llength $west_pins] - 1) / $track) * $track}]
set y          [expr {floor(($die_uy - $pin_end_margin) / $track) * $track}]
foreach name $west_pins {
    place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
}
puts [format "pins: %d on the west edge at a pitch of %.2f um" [llength $west_pins] $west_pitch]

# East edge: test controls, then each scan_in next to its scan_out, centred
# on the middle band, where no macro touches the edge. The memory self-test
# pins follow below the scan pins, so that those keep their places.
set east_pins {test_mode scan_en}
for {set i 0} {$i < $scan_chains} {incr i} {
    lappend east_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
set band_middle [expr {($s3_bottom + $c0_top) / 2}]
set y [expr {round(($band_middle + ([llength $east_pins] - 1) * $test_pin_pitch / 2) / $track) * $track}]
lappend east_pins mbist_start mbist_done mbist_fail
foreach name $east_pins {
    place_pin -pin_name $name -layer $pin_layer -location [list $die_ux $y] -force_to_die_boundary
    set y [expr {$y - $test_pin_pitch}]
}
puts [format "pins: %d on the east edge from y %.2f down, middle band %.2f .. %.2f" \
    [llength $east_pins] [expr {$y + [llength $east_pins] * $test_pin_pitch}] $c0_top $s3_bottom]

# Every port must have been placed
set unplaced {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: unplaced ports $unplaced" }
