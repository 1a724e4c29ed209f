# ============================================================================
# clock_tree_fault.tcl              Stage copy with one tree buffer cut
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
read_db $::env(ODB)

# Power table of every instance at no power, for a stage that has none
set table [open $::env(TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [[block] getInsts] {
    puts $table "[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\t0.0\t0.0\t0.0\t0.0"
}
close $table

# The buffer ahead of the first register clock pin by name
set pins [lsort [lmap pin [all_registers -edge_triggered -clock_pins] { get_full_name $pin }]]
set cut NULL
foreach pin $pins {
    set slash  [string last / $pin]
    set inst   [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net    [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set library_cell [lindex [get_lib_cells -quiet [[[$iterm getInst] getMaster] getName]] 0]
        if {$library_cell ne "" && [get_property $library_cell is_buffer]} { set cut [$iterm getInst] }
    }
    if {$cut ne "NULL"} break
}
if {$cut eq "NULL"} { error "clock_tree_fault: no buffer drives a register clock pin in $::env(ODB)" }

foreach iterm [$cut getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect }
}
puts "clock tree fault: cut [$cut getName]"
write_db $::env(FAULT_ODB)
