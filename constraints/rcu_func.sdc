# ============================================================================
# rcu_func.sdc                      Functional mode at 133 MHz
# ============================================================================

# Core clock
set clock_name   core_clk
set clock_period 7.5
create_clock -name $clock_name -period $clock_period [get_ports clk]

# Functional mode: test controls held inactive, so the reset pipeline and the
# clock gates' enables are the only paths that these pins select.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rcu_common.sdc]

# Sample stream from the inner receiver
set_input_delay  {*}$outside -max 3.0 [get_ports {in_data* in_tag* in_valid}]
set_input_delay  {*}$outside -min 0.0 [get_ports {in_data* in_tag* in_valid}]
set_output_delay {*}$outside -max 3.0 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# Result stream to the MAC interface
set_input_delay  {*}$outside -max 3.4 [get_ports out_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max 3.4 [get_ports {out_data* out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_data* out_valid}]
