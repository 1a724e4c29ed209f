# ============================================================================
# views_arcs.tcl                    Stream port arcs of one timing view
# ============================================================================
# The block's model stands alone in a top of its own, with the block's
# drivers, loads and derates and a propagated clock, as a top would time it.
# The model's setup and hold tables already hold the block's derates, which
# a derate of cell checks would count twice, so only delays are derated.

set corner  $::env(CORNER)
set library $::env(LIB)
set cells   $::env(CELL_LIB)
set work    $::env(WORK_DIR)
file mkdir $work

read_liberty $cells
read_liberty $library

# Top with every pin of the block on a port of the same name, buses whole
set ports {}
foreach pin [get_lib_pins rcu/*] {
    set name [get_name $pin]
    set width 1
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} { set width [expr {$bit + 1}] }
    if {![dict exists $ports $name] || [lindex [dict get $ports $name] 1] < $width} {
        dict set ports $name [list [get_property $pin direction] $width]
    }
}
set netlist $work/views_arcs_$corner.v
set channel [open $netlist w]
puts $channel "module view_top ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
    lassign $port direction width
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [expr {$direction eq "output" ? "output" : "input"}] $range$name;"
}
puts $channel "  rcu u_block ([join [lmap name [dict keys $ports] { string cat .$name ($name) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design view_top

# Clock, drivers, loads and derates as in the block's constraints
set period $::env(FUNC_PERIOD)
create_clock -name core_clk -period $period [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]
set_load 0.050 [get_ports {out_data* out_valid}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_input_delay  0.0 -clock core_clk [get_ports {in_data* in_tag* in_valid out_ready}]
set_output_delay 0.0 -clock core_clk [get_ports {out_data* out_valid in_ready}]

source flow/port_arcs.tcl
report_port_arcs $corner $period u_block
