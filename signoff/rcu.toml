# ============================================================================
# rcu.toml                          Sign-off configuration of the 133 MHz grade
# ============================================================================

include = ["signoff/rcu.limits.toml", "signoff/rcu_block.toml", "signoff/rcu_supply.toml"]

design = "design.json"

# Layout of the grade, built by make GRADE=133
[vars]
build = "build/rcu"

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
synth = "$build/synth/rcu.v"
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
[power]
workload = "test=workload,verilator+error+limit+100"

# ============================================================================
# Targets of release 1.5
# ============================================================================

# Timing as releases 1.3 and 1.4 signed off
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.15

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.05

# Power on the workload: release 1.4 (r33, 21.79 mW) plus 0.5 %
[[goal]]
figure = "power_mw"
max    = 21.90
