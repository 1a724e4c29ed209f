# ============================================================================
# compare_slack.tcl                 Stage slack against sign-off, by endpoint
# ============================================================================
# Reads ODB, the database of a stage with global routes, and SIGNOFF_TSV, the
# sign-off's table of the functional mode at the slow corner, from the
# environment, with COUNT endpoints (100 unless given). The wires are
# estimated as the global route stage reports them, by the extraction rules
# at the slow corner's capacitance, with ESTIMATE=rules by the rules at
# nominal capacitance, as release 1.2 did, or with ESTIMATE=plain by the
# platform's wire values alone, as layouts before the rules did. Exits 1
# where the table is missing or short, a line is unparsed, or an endpoint
# has no slack.

source flow/settings.tcl
set timing_corners slow
source flow/common.tcl
source flow/extraction.tcl

set odb_file  $::env(ODB)
set tsv_file  $::env(SIGNOFF_TSV)
set count     [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 100}]
set estimate  [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "corner"}]
if {$estimate ni {corner rules plain}} { error "compare_slack: ESTIMATE must be corner, rules or plain" }

# ============================================================================
# Sign-off slacks
# ============================================================================

# Rows: slack, max, setup, a flag, slack, endpoint, startpoint
if {![file readable $tsv_file]} { error "compare_slack: no sign-off table $tsv_file" }
set handle [open $tsv_file]
array set signoff {}
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lrange $fields 1 2] ne {max setup}} continue
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        close $handle
        error "compare_slack: unparsed line in $tsv_file: $line"
    }
    set endpoint [lindex $fields 5]
    set slack    [lindex $fields 4]
    if {![info exists signoff($endpoint)] || $slack < $signoff($endpoint)} { set signoff($endpoint) $slack }
}
close $handle
if {[array size signoff] < $count} {
    error "compare_slack: $tsv_file holds [array size signoff] setup endpoints, fewer than $count"
}
set worst_ends [lrange [lsort -real -stride 2 -index 1 [array get signoff]] 0 [expr {2 * $count - 1}]]

# ============================================================================
# Stage slacks
# ============================================================================

read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/rcu_func.sdc
load_layer_rc
switch $estimate {
    corner { estimate_by_extraction_rules [corner_rules slow [file dirname $odb_file]] }
    rules  { estimate_by_extraction_rules $platform/rcx_patterns.rules }
}
estimate_parasitics -global_routing

set differences  {}
set stage_slacks {}
set worst_difference 0.0
set worst_end {}
foreach {endpoint signoff_slack} $worst_ends {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {[llength $pin] != 1} { error "compare_slack: endpoint $endpoint not in $odb_file" }
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "compare_slack: no setup path to $endpoint in $odb_file" }
    set stage_slack [get_property [lindex $paths 0] slack]
    set difference  [expr {$stage_slack - $signoff_slack}]
    lappend differences $difference
    lappend stage_slacks $stage_slack
    if {abs($difference) >= abs($worst_difference)} {
        set worst_difference $difference
        set worst_end [list $endpoint $stage_slack $signoff_slack]
    }
    puts [format "compare slack: %-60s stage %+.3f ns, sign-off %+.3f ns, difference %+.3f ns" \
        $endpoint $stage_slack $signoff_slack $difference]
}

# ============================================================================
# Summary
# ============================================================================

set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
lassign $worst_end endpoint stage_slack signoff_slack
puts [format "compare slack: %d worst setup endpoints of %s, stage %s, %s estimate" $count [file tail $tsv_file] \
    [file tail $odb_file] $estimate]
puts [format "compare slack: worst sign-off slack %+.3f ns, worst stage slack on these ends %+.3f ns" \
    [lindex $worst_ends 1] [tcl::mathfunc::min {*}$stage_slacks]]
puts [format "compare slack: mean difference %+.3f ns, worst %+.3f ns at %s (stage %+.3f ns, sign-off %+.3f ns)" \
    $mean $worst_difference $endpoint $stage_slack $signoff_slack]
