# ============================================================================
# power_netlist.tcl                 Netlist or DEF of a saved stage
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(ODB)
if {[info exists ::env(NETLIST)]} {
    write_verilog $::env(NETLIST)
    puts "power netlist: $::env(NETLIST)"
}
if {[info exists ::env(DEF)]} {
    write_def $::env(DEF)
    puts "power DEF: $::env(DEF)"
}
