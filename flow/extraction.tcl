# ============================================================================
# extraction.tcl                    Extracted wires at the sign-off corners
# ============================================================================

# The databases carry the platform's via estimates of set_layer_rc, a tenth
# of the technology LEF's cut resistance, and sign-off extracts with the
# LEF's. With the database's values the clock nets read about half their
# resistance, and hold at the memory inputs came out 0.02 ns better than at
# sign-off. The LEF's values are taken here, as common.tcl has read them,
# before a database replaces them.
array set lef_cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { set lef_cut_resistance([$layer getName]) [$layer getResistance] }
}

proc set_cut_resistance {} {
    foreach {layer ohms} [array get ::lef_cut_resistance] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Extracts the routed wires once and reads them at each corner with the
# capacitance scaled as sign-off scales it.
proc read_extraction {spef_stem} {
    set_cut_resistance
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    load_layer_rc

    write_spef $spef_stem.spef
    set file [open $spef_stem.spef]
    set spef [read $file]
    close $file
    file delete $spef_stem.spef
    foreach corner $::timing_corners {
        set scale $::eco_capacitance_scale($corner)
        if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" scaled]} {
            error "extraction: no capacitance unit of 1 PF in the extracted SPEF"
        }
        set file [open ${spef_stem}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        set scene [expr {[llength $::timing_corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$scene ${spef_stem}_$corner.spef
        file delete ${spef_stem}_$corner.spef
    }
}
