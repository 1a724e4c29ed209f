# ============================================================================
# select_trees_fault.tcl            Stage copy without one kind of select flop
# ============================================================================

read_db $::env(ODB)

# Flops renamed by each fault, from and to
array set renames {
    detector {u_det.read_select*        read_select  held_select}
    write    {g_lane*.u_lane.write_*    write_       held_}
}
set fault $::env(FAULT)
if {![info exists renames($fault)]} { error "select_trees_fault: FAULT must be detector or write, not $fault" }
lassign $renames($fault) pattern from to

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || ![[$inst getMaster] isSequential]} continue
    $inst rename [string map [list $from $to] $name]
    incr renamed
}
if {!$renamed} { error "select_trees_fault: no $fault select flops in $::env(ODB)" }
puts "select trees fault: $renamed $fault select flops renamed"

write_db $::env(FAULT_ODB)
