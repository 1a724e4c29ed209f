# ============================================================================
# layout_hooks.tcl                  laypnr options beyond OpenROAD's
# ============================================================================
# The layout scripts call these procs where laypnr takes options or commands
# that OpenROAD lacks. Another router needs its own copy of this file.

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc clock_tree_limits {max_skew} {
    list -max_skew $max_skew
}

# Keeps the standing tree through later repairs and propagates the clocks.
proc hold_clock_tree {} {
    clock_tree_synthesis -keep_tree
}

# Extraction handed to the timer without a SPEF file
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Slew and load repair that also buffers nets under case analysis
proc repair_design_case_ports {} {
    repair_design -case_ports
}

# Failing and near paths by register, as a table
proc write_path_table {file args} {
    report_failing_paths -format tsv {*}$args -file $file
}
