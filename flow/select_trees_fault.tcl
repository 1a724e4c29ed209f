# ============================================================================
# select_trees_fault.tcl            Stage copy without detector select flops
# ============================================================================

read_db $::env(ODB)

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match {u_det.read_select*} $name]} continue
    $inst rename [string map {read_select held_select} $name]
    incr renamed
}
if {!$renamed} { error "select_trees_fault: no detector select flops in $::env(ODB)" }
puts "select trees fault: $renamed detector select flops renamed"

write_db $::env(FAULT_ODB)
