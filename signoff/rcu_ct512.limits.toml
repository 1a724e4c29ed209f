# ============================================================================
# rcu_ct512.limits.toml            Lubango-RCU one-table derivative limits
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 31000                # planned size; synthesis may reach 1.5 times it

[limits]
ir_drop_pct = 3              # static drop on each rail

[routing]
top_layer        = "Metal5"      # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # TopMetal2 belongs to the chip

# ============================================================================
# Clocks
# ============================================================================

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.5         # 133 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0        # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.225]

# ============================================================================
# Ports
# ============================================================================

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 25

# Result stream drives farther, to the MAC interface
[[timing.port]]
name    = ["out_*"]
load_ff = 50

# Sample stream from the inner receiver
[[timing.port]]
name      = ["in_*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Result stream to the MAC interface
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func", "shift"]
input_ns = [0.0, 3.75]

# Stream ports during scan shift
[[timing.port]]
name       = ["in_*", "out_*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Scan ports, against the clock of each mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Memory test ports, east edge beside the scan ports: the memory self-test
# runs at the func clock, so its start and status are timed in both modes
[[timing.port]]
name       = ["mbist_*"]
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ============================================================================
# Goals
# ============================================================================

# Correlation of one opportunity: 221,184 lane-cycles plus pipeline fill
[[goal]]
figure = "opportunity_lane_cycles"
value  = "bench_opportunity_cycles * bench_lanes"
max    = 225000

# Outline of the one-table derivative: 1.6:1 at 62% starting utilization
# of its scan-inserted netlist and six macros, about 1083 x 1735 um,
# never grown
[[goal]]
figure = "die_area_um2"
max    = 1890000
