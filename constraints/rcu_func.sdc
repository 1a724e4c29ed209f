# ============================================================================
# rcu_func.sdc                      Functional mode of each speed grade
# ============================================================================

# Core clock. The period is the speed grade's, 7.5 ns at 133 MHz and 6.25 ns
# at 160 MHz. The sign-off configuration of each grade gives it as the
# mode's variable FUNC_PERIOD, and make sets it from GRADE (flow/grades.mk).
if {![info exists ::env(FUNC_PERIOD)]} {
    error "rcu_func.sdc: FUNC_PERIOD, the speed grade's func period in ns, is not set"
}
set clock_name   core_clk
set clock_period $::env(FUNC_PERIOD)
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
