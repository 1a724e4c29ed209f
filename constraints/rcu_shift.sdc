# ============================================================================
# rcu_shift.sdc                     Scan shift mode at 25 MHz
# ============================================================================

# Scan clock
set clock_name   scan_clk
set clock_period 40.0
create_clock -name $clock_name -period $clock_period [get_ports clk]

# Shift mode: the reset pipeline is bypassed and every scan flop takes its
# scan input, so rst_n reaches the clears directly and is timed here.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rcu_common.sdc]

# Stream ports during shift
set stream_inputs  [get_ports {in_data* in_tag* in_valid out_ready}]
set stream_outputs [get_ports {in_ready out_data* out_valid}]
set_input_delay  {*}$outside -max [expr {0.5 * $clock_period}] $stream_inputs
set_input_delay  {*}$outside -min 0.0                          $stream_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clock_period}] $stream_outputs
set_output_delay {*}$outside -min 0.0                          $stream_outputs
