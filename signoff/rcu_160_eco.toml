# ============================================================================
# rcu_160_eco.toml                  Sign-off configuration of revision 0x02, 160 MHz
# ============================================================================

include = ["signoff/rcu_160_eco.limits.toml", "signoff/rcu_block.toml"]

# The patched copy of the sources that make eco-source writes
design = "build/eco/src/design.json"

# Release 1.3's final layout of the grade, and the metal change made on it
[vars]
base  = "build/rcu_160"
build = "build/rcu_160_eco"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rcu_func.sdc"]
vars = { FUNC_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc  = ["constraints/rcu_shift.sdc"]

# ============================================================================
# Layout
# ============================================================================

# The synthesized patched sources are the reference of the equivalence
# check; the final layout is release 1.3's with the metal change.
[files]
synth = "$build/synth/rcu.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# Every cell, the clock tree, the ports and their pins stay as in release
# 1.3's final layout. The change routes on Metal2 and Metal3 with Via1 to
# the cells' pins, so the layers above stay unchanged too.
[frozen]
start  = "$base/6_final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "revision 0x02 is wired from the spare cells in the metal layers alone"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "+test=workload +period_ns=6.25 +verilator+error+limit+100 +cases=build/eco/src/tests/cases"

# ============================================================================
# Targets of the change
# ============================================================================

# Timing as release 1.3 signed off
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.15

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.05

# Power within 0.5 % of release 1.3 (r28, 26.21 mW)
[[goal]]
figure = "power_mw"
max    = 26.34
