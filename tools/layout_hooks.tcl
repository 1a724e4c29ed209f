# ============================================================================
# layout_hooks.tcl                  laypnr options beyond OpenROAD's
# ============================================================================
# The layout scripts call these procs where laypnr takes options or commands
# that OpenROAD lacks. Another router needs its own copy of this file.

# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# and aims its leaves at the libraries' own slew unless -max_slew sets one.
proc clock_tree_limits {max_skew max_slew} {
    list -max_skew $max_skew -max_slew $max_slew
}

# Keeps the standing tree through later repairs and propagates the clocks.
proc hold_clock_tree {} {
    clock_tree_synthesis -keep_tree
}

# Setup and hold repair that moves no placed cell and places nothing again,
# for an ECO on a routed layout
proc repair_setup_in_place {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again
}

proc repair_hold_in_place {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again
}

# The same setup repair cut to laypnr's few-cell steps, which size and swap
# cells along the late paths and never buffer the nets of their cones
proc size_setup_in_place {margin} {
    repair_timing -setup -setup_margin $margin -few_cells -skip_cell_moves -skip_placing_again
}

# A trial of layout changes, kept or taken back with their wires
proc begin_layout_trial {} {
    begin_trial
}

proc end_layout_trial {outcome} {
    end_trial -$outcome
}

# Slew and load repair that also buffers nets under case analysis
proc repair_design_case_ports {} {
    repair_design -case_ports
}

# Failing and near paths by register, as a table
proc write_path_table {file args} {
    report_failing_paths -format tsv {*}$args -file $file
}

# Wire estimates of placements and global routes that follow the extraction
# rules, and keep them through the platform's wire values
proc estimate_by_extraction_rules {rules_file} {
    set_extraction_rules_file -flow $rules_file
}

# Placement and the repairs give the slack beyond their targets back for
# area and power, and price power by the workload's port trace, which the
# steps simulate through the netlist, rather than by a default activity.
# An area share of 1 % for 1 % of power also prices the registers' clock
# pins by their clock, and placement then lines registers up for it.
proc price_workload_power {vcd} {
    set_opt_config -spend_slack 1
    set_power_test -input_vcd $vcd -scope rcu_tb/dut
    set_opt_config -area_per_power 1
}

# Placement draw: the placer's default unless PLACE_SEED names another seed
proc placement_seed {} {
    if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
        return [list -random_seed $::env(PLACE_SEED)]
    }
    return {}
}
