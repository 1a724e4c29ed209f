# ============================================================================
# report_area.tcl                   Outline, utilization and unit areas
# ============================================================================
# Reads ODB (or DEF) from the environment, and UNITS, a list of instance
# name patterns whose placed cell area is summed (default the accumulator
# file and the lanes). Synthesis is flat, so only registers, clock gates and
# macros keep their unit's name: a unit's figure leaves out its gates.

source flow/settings.tcl
source flow/common.tcl

if {[info exists ::env(DEF)]} {
    read_def $::env(DEF)
    set source_file $::env(DEF)
} else {
    read_db $::env(ODB)
    set source_file $::env(ODB)
}
set units [expr {[info exists ::env(UNITS)] ? $::env(UNITS) : "u_file.* g_lane*"}]

set die  [[block] getDieArea]
set core [[block] getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Cells by kind; fill cells take no part in utilization
set cell_area  0.0
set macro_area 0.0
set fill_area  0.0
set cells      0
array set unit_area {}
array set unit_cells {}
foreach pattern $units {
    set unit_area($pattern)  0.0
    set unit_cells($pattern) 0
}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    foreach pattern $units {
        if {[string match $pattern [$inst getName]]} {
            set unit_area($pattern) [expr {$unit_area($pattern) + $area}]
            incr unit_cells($pattern)
        }
    }
}

if {$cells == 0 || $core_area <= 0} { error "area: no placed standard cells in $source_file" }
foreach pattern $units {
    if {$unit_cells($pattern) == 0} { error "area: no instance matches $pattern in $source_file" }
}

puts [format "area: %s" $source_file]
puts [format "area: die_width %.2f um, die_height %.2f um, die_area_um2 %.0f" \
    $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "area: core %.2f x %.2f um, core_area_um2 %.0f" [microns [$core dx]] [microns [$core dy]] $core_area]
puts [format "area: cells %d, cell_area_um2 %.0f, macro_area_um2 %.0f, fill_area_um2 %.0f" \
    $cells $cell_area $macro_area $fill_area]
puts [format "area: utilization %.2f %% (cells and macros over core)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach pattern $units {
    puts [format "area: %s, %d cells, placed area %.0f um2" $pattern $unit_cells($pattern) $unit_area($pattern)]
}
