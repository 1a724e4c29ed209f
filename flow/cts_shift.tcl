# ============================================================================
# cts_shift.tcl                     Hold repair in scan shift mode
# ============================================================================
# The shift paths (each flop's output to the next flop's scan input, and the
# reset bypass) are timed only by the shift constraints, so their hold is
# repaired in a session of their own after the functional repair.

source flow/settings.tcl
set timing_corners {slow fast}
source flow/common.tcl

set in_dir     $::env(IN_DIR)
set out_dir    $::env(OUT_DIR)

read_db $in_dir/4_2_func_repair.odb
set ::clock_tree_built 1
read_sdc constraints/rcu_shift.sdc
load_layer_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
hold_clock_tree

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies
write_db $out_dir/4_3_shift_hold.odb

# ============================================================================
# Result
# ============================================================================

write_db  $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
