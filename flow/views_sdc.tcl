# ============================================================================
# views_sdc.tcl                     Constraints of one mode for hand-off
# ============================================================================
# The port budgets count from the mean clock arrival, which the mode's SDC
# resolves to a register clock pin once the tree is built, so the written
# file names that pin.

source flow/settings.tcl
source flow/common.tcl

set mode    $::env(MODE)
set out_dir $::env(OUT_DIR)
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/rcu_$mode.sdc
write_sdc -digits 4 $out_dir/${design_top}_$mode.sdc
puts "views: $mode constraints $out_dir/${design_top}_$mode.sdc"
