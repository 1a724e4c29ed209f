# ============================================================================
# metal_eco_route.tcl               Changed nets routed in a scratch window
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set scratch $::env(SCRATCH)
read_def $scratch.def

# The changed nets take Metal2 and Metal3 alone, with Via1 down to the
# cells' pins, so that the change touches as few masks as it can.
set eco_layers Metal2-Metal3
set_routing_layers -signal $eco_layers
global_route -verbose

lassign [split $eco_layers -] bottom_layer top_layer
set drc_report ${scratch}_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file

set unrouted {}
foreach net [[block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "metal eco route: [file tail $scratch]: $violations routing violations, [llength $unrouted] nets without wires"
write_def ${scratch}_routed.def
if {$violations || [llength $unrouted]} { error "metal eco route: [file tail $scratch] is not routed clean: $unrouted" }
