# ============================================================================
# break_floorplan.tcl               Floorplans broken for the check's test
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(ODB)
set fault $::env(FAULT)

# Code-table memories in the sign fetch, by name
set tables {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_sign.* [$inst getName]]} { lappend tables $inst }
}
set tables [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables]
if {![llength $tables]} { error "break_floorplan: no code-table memory in u_sign" }
set table [lindex $tables 0]

switch $fault {
    die {
        # The die one site wider than its frozen width
        set die [[block] getDieArea]
        [block] setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [dbu 0.48]}] [$die yMax]]
    }
    second {
        # One more memory of the code table's master in the sign fetch, on
        # top of the first
        set copy [odb::dbInst_create [block] [$table getMaster] u_sign.u_ram_copy.u_macro]
        $copy setOrient [$table getOrient]
        $copy setLocation {*}[$table getLocation]
        $copy setPlacementStatus FIRM
    }
    moved {
        # The code table's memory taken out of the sign fetch by name
        $table rename u_cinr.u_table.u_macro
    }
    default { error "break_floorplan: FAULT is die, second or moved, not $fault" }
}
puts "break_floorplan: $fault"
write_db $::env(OUT)
