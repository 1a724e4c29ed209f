# ============================================================================
# scan_swap.tcl                     Replace every flop by its scan twin
# ============================================================================
# The kit's scan twins have two pins more than the plain flops, so the master
# cannot be swapped in place: each flop is rebuilt under its own name, with
# its nets, and its scan enable on scan_en. The scan data pins are joined by
# the stitching after the first global placement.

set db          [ord::get_db]
set scan_enable [[block] findNet scan_en]
set swapped     0

foreach inst [[block] getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists scan_twin($plain)]} continue

    set name    [$inst getName]
    set twin    [odb::dbInst_create [block] [$db findMaster $scan_twin($plain)] "${name}_scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

set plain_left 0
foreach inst [[block] getInsts] {
    if {[info exists scan_twin([[$inst getMaster] getName])]} { incr plain_left }
}
puts "scan swap: $swapped flops replaced, $plain_left plain flops left"
if {$plain_left} { error "scan swap left $plain_left plain flops" }
