# ============================================================================
# check_liberty.tcl                 Timing views read and ordered by corner
# ============================================================================
# The clock is propagated, since the models give the block's clock tree as
# insertion delay, and an ideal clock leaves it out of clock-to-output.

set slow_lib $::env(SLOW_LIB)
set fast_lib $::env(FAST_LIB)
set work     $::env(WORK_DIR)
file mkdir $work

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib

# Top with the block alone
set netlist $work/check_liberty_top.v
set channel [open $netlist w]
puts $channel "module view_top (clk, out_valid);"
puts $channel "  input clk;"
puts $channel "  output out_valid;"
puts $channel "  rcu u_block (.clk(clk), .out_valid(out_valid));"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design view_top

# Clock and the result stream's load
set period $::env(FUNC_PERIOD)
create_clock -name core_clk -period $period [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_output_delay 0.0 -clock core_clk [get_ports out_valid]
set_load 0.050 [get_ports out_valid]

set delays {}
foreach corner {slow fast} {
    set path [find_timing_paths -to [get_ports out_valid] -path_delay max -corner $corner]
    if {[llength $path] != 1} { error "check_liberty: no path to out_valid at the $corner corner" }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts [format "check_liberty: %s corner, clk to out_valid %.3f ns" $corner $arrival]
    dict set delays $corner $arrival
}
if {[dict get $delays fast] >= [dict get $delays slow]} {
    error "check_liberty: the fast view's clock-to-output is not below the slow view's"
}
puts "check_liberty: PASS"
