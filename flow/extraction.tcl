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

# Reads a SPEF file at the given corners with the wire capacitance scaled
# as sign-off scales it
proc read_at_corners {spef_file corners} {
    set file [open $spef_file]
    set spef [read $file]
    close $file
    set scaled_file [file rootname $spef_file]_scaled.spef
    foreach corner $corners {
        set scale $::corner_capacitance_scale($corner)
        if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" scaled]} {
            error "extraction: no capacitance unit of 1 PF in $spef_file"
        }
        set file [open $scaled_file w]
        puts -nonewline $file $scaled
        close $file
        set scene [expr {[llength $::timing_corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$scene $scaled_file
        file delete $scaled_file
    }
}

# Extracts the routed wires once and reads them at each corner.
proc read_extraction {spef_stem} {
    set_cut_resistance
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    load_layer_rc
    write_spef $spef_stem.spef
    read_at_corners $spef_stem.spef $::timing_corners
    file delete $spef_stem.spef
}

# Extraction rules with the wire capacitance of one corner, written into
# the given folder. The platform's rules are nominal, while sign-off reads
# the slow corner with 12 % more capacitance: the global routes of run r19
# read the 100 worst func ends 0.25 ns better than sign-off on average on
# the nominal rules, 0.05 ns on the slow corner's. Each data line of a
# capacitance table holds a spacing, a coupling and a fringe capacitance
# and a resistance, and the two capacitances are scaled. The resistance
# tables (RESOVER) are copied as they are.
proc corner_rules {corner folder} {
    set scale $::corner_capacitance_scale($corner)
    set file [open $::platform/rcx_patterns.rules]
    set lines [split [read $file] \n]
    close $file
    set scaled_lines 0
    set capacitance 0
    set copy {}
    foreach line $lines {
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] eq "Metal"} { set capacitance [expr {[lindex $fields 2] ne "RESOVER"}] }
        if {$capacitance && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
            lassign $fields spacing coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $spacing [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
            incr scaled_lines
        }
        lappend copy $line
    }
    set out [open $folder/rcx_patterns_$corner.rules w]
    puts -nonewline $out [join $copy \n]
    close $out
    if {!$scaled_lines} { error "extraction: no capacitance table in $::platform/rcx_patterns.rules" }
    return $folder/rcx_patterns_$corner.rules
}
