# ============================================================================
# rcu_compact.toml                  Sign-off configuration of the compact outline
# ============================================================================

include = ["signoff/rcu_compact.limits.toml", "signoff/rcu_block.toml"]

design = "design.json"

# Derivative of the 133 MHz grade in its own outline, built by
# make OUTLINE=compact from the 133 MHz grade's netlist
[vars]
build = "build/rcu_compact"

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
# Layout
# ============================================================================

[files]
synth = "build/rcu/synth/rcu.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# The kit's density rules are measured over a whole die and need TopMetal2,
# which is the chip's, so the block's DRC runs without them. The chip's
# density run takes the block with its fill.

# ============================================================================
# Power
# ============================================================================

# The workload runs the clock at the grade's func period, the testbench's
# default of 7.5 ns.
# The chip grid feeds each TopMetal1 strap at its north end, 1.1 um inside
# the die edge: 14 VDD and 15 VSS straps in this outline.
[power]
workload = "test=workload,verilator+error+limit+100"
sources.VDD = [
    ["TopMetal1",    61.48, 1760.38],
    ["TopMetal1",   137.08, 1760.38],
    ["TopMetal1",   212.68, 1760.38],
    ["TopMetal1",   288.28, 1760.38],
    ["TopMetal1",   363.88, 1760.38],
    ["TopMetal1",   439.48, 1760.38],
    ["TopMetal1",   515.08, 1760.38],
    ["TopMetal1",   590.68, 1760.38],
    ["TopMetal1",   666.28, 1760.38],
    ["TopMetal1",   741.88, 1760.38],
    ["TopMetal1",   817.48, 1760.38],
    ["TopMetal1",   893.08, 1760.38],
    ["TopMetal1",   968.68, 1760.38],
    ["TopMetal1",  1044.28, 1760.38],
]
sources.VSS = [
    ["TopMetal1",    23.68, 1760.38],
    ["TopMetal1",    99.28, 1760.38],
    ["TopMetal1",   174.88, 1760.38],
    ["TopMetal1",   250.48, 1760.38],
    ["TopMetal1",   326.08, 1760.38],
    ["TopMetal1",   401.68, 1760.38],
    ["TopMetal1",   477.28, 1760.38],
    ["TopMetal1",   552.88, 1760.38],
    ["TopMetal1",   628.48, 1760.38],
    ["TopMetal1",   704.08, 1760.38],
    ["TopMetal1",   779.68, 1760.38],
    ["TopMetal1",   855.28, 1760.38],
    ["TopMetal1",   930.88, 1760.38],
    ["TopMetal1",  1006.48, 1760.38],
    ["TopMetal1",  1082.08, 1760.38],
]

# ============================================================================
# Targets of the compact derivative
# ============================================================================

# Timing as the 133 MHz grade of release 1.5
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.15

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.05

# Power on the workload: the 133 MHz grade of release 1.5 (r39, 21.31 mW)
# plus 1 %
[[goal]]
figure = "power_mw"
max    = 21.52
