# ============================================================================
# rcu_ct512.toml                    Sign-off configuration of the one-table derivative
# ============================================================================

include = ["signoff/rcu_ct512.limits.toml", "signoff/rcu_block.toml"]

design = "designs/rcu_ct512.json"

# Derivative of the 133 MHz grade with the code table in one memory, built
# by make OUTLINE=ct512 from its own netlist
[vars]
build = "build/rcu_ct512"
# Until the derivative is routed, its logic checks take the global route's
# layout: -D layout=5_global_route (make OUTLINE=ct512 global-route-def).
layout = "6_final"

# ============================================================================
# Modes
# ============================================================================

# The func constraints take the grade's period from FUNC_PERIOD.
[[mode]]
name = "func"
sdc  = ["constraints/rcu_func.sdc"]
vars = { FUNC_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/rcu_shift.sdc"]

# ============================================================================
# Memories
# ============================================================================

# The code table's memory, besides the two of the speed grades
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

# ============================================================================
# Layout
# ============================================================================

[files]
synth = "$build/synth/rcu.v"
def   = "$build/$layout.def"
gds   = "$build/6_final.gds"

# ============================================================================
# Power
# ============================================================================

# The workload runs the clock at the grade's func period, the testbench's
# default of 7.5 ns.
# The chip grid feeds each TopMetal1 strap at its north end, 1.1 um inside
# the die edge: 14 VDD and 14 VSS straps in this outline.
[power]
workload = "test=workload,verilator+error+limit+100"
sources.VDD = [
    ["TopMetal1",    61.48, 1726.36],
    ["TopMetal1",   137.08, 1726.36],
    ["TopMetal1",   212.68, 1726.36],
    ["TopMetal1",   288.28, 1726.36],
    ["TopMetal1",   363.88, 1726.36],
    ["TopMetal1",   439.48, 1726.36],
    ["TopMetal1",   515.08, 1726.36],
    ["TopMetal1",   590.68, 1726.36],
    ["TopMetal1",   666.28, 1726.36],
    ["TopMetal1",   741.88, 1726.36],
    ["TopMetal1",   817.48, 1726.36],
    ["TopMetal1",   893.08, 1726.36],
    ["TopMetal1",   968.68, 1726.36],
    ["TopMetal1",  1044.28, 1726.36],
]
sources.VSS = [
    ["TopMetal1",    23.68, 1726.36],
    ["TopMetal1",    99.28, 1726.36],
    ["TopMetal1",   174.88, 1726.36],
    ["TopMetal1",   250.48, 1726.36],
    ["TopMetal1",   326.08, 1726.36],
    ["TopMetal1",   401.68, 1726.36],
    ["TopMetal1",   477.28, 1726.36],
    ["TopMetal1",   552.88, 1726.36],
    ["TopMetal1",   628.48, 1726.36],
    ["TopMetal1",   704.08, 1726.36],
    ["TopMetal1",   779.68, 1726.36],
    ["TopMetal1",   855.28, 1726.36],
    ["TopMetal1",   930.88, 1726.36],
    ["TopMetal1",  1006.48, 1726.36],
]

# ============================================================================
# Targets of the one-table derivative
# ============================================================================

# Timing as the 133 MHz grade of release 1.5
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.15

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.05
