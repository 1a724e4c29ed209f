# ============================================================================
# power_netlist.tcl                 Netlist of a saved stage
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(ODB)
write_verilog $::env(NETLIST)
puts "power netlist: $::env(NETLIST)"
