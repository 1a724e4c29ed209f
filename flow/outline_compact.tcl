# ============================================================================
# outline_compact.tcl               Compact outline of the 133 MHz grade
# ============================================================================
# Settings of the derivative rcu_compact that differ from the standard
# outline's, read after flow/settings.tcl. Function, pins and their order,
# clocks and the grade's limits stay those of the 133 MHz grade.

set outline            compact

# Outline, 1.6:1 with the long edge west, sized for 62 % of release 1.5's
# scan-inserted netlist and macros (derived in the specification)
set die_width          1100.16
set die_height         1761.48
set target_utilization 0.62

# Release 1.5's final cells fill about 63 % of the placeable rows here,
# against 53 % in the standard outline.
set place_density      0.70

# The differential unit's region west of the sample memories is 64.8 um
# narrower, and channel D's rows west of its mouth hold the statistics
# port: at the standard 50 % both regions would reach past the core's west
# edge.
set diff_density       0.62
