# ============================================================================
# list_instances.tcl                Instances of a saved stage with masters
# ============================================================================
# Reads ODB and writes LIST: one line for each instance, its name and master.

read_db $::env(ODB)
set list [open $::env(LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $list "[$inst getName]\t[[$inst getMaster] getName]"
}
close $list
puts "list_instances: [llength [[ord::get_db_block] getInsts]] instances of $::env(ODB)"
