# ============================================================================
# views_block_arcs.tcl              Stream port arcs of the routed block
# ============================================================================
# The reference that the timing views are compared with: the routed block
# timed flat at one corner, with only that corner's libraries loaded.

source flow/settings.tcl
set corner         $::env(CORNER)
set timing_corners $corner
source flow/common.tcl

read_db $::env(ODB)

# Parasitics of this corner
read_spef $::env(SPEF)

# Functional constraints as the sign-off reads them, driving cells included,
# since the model's top puts the same driver on every input
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

source flow/port_arcs.tcl
report_port_arcs $corner $func_period
