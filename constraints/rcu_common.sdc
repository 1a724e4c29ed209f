# ============================================================================
# rcu_common.sdc                    Clock margins, drive, load, test ports
# ============================================================================
# Sourced by each mode after it has set clock_name, clock_period and its case
# analysis.

# Clock margins
set_clock_uncertainty -setup 0.225 [get_clocks $clock_name]
set_clock_uncertainty -hold  0.05  [get_clocks $clock_name]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]
set_load 0.050 [get_ports {out_data* out_valid}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# Reset from the baseband register
set_input_delay {*}$outside -max 3.75 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0  [get_ports rst_n]

# Scan ports
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -max [expr {0.5 * $clock_period}] $scan_inputs
set_input_delay  {*}$outside -min 0.0                          $scan_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clock_period}] $scan_outputs
set_output_delay {*}$outside -min 0.0                          $scan_outputs

# Memory self-test ports, timed at the clock of each mode as the scan ports
set test_inputs  [get_ports mbist_start]
set test_outputs [get_ports {mbist_done mbist_fail}]
set_input_delay  {*}$outside -max [expr {0.5 * $clock_period}] $test_inputs
set_input_delay  {*}$outside -min 0.0                          $test_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clock_period}] $test_outputs
set_output_delay {*}$outside -min 0.0                          $test_outputs
