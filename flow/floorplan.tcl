# ============================================================================
# floorplan.tcl                     Outline, scan swap, macros, pins, grid
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set netlist   $::env(NETLIST)
set out_dir   $::env(OUT_DIR)

read_verilog $netlist
link_design $design_top
read_sdc $sdc_file

# Synthesis buffers were chosen before the cells had places; placement
# buffers anew.
remove_buffers

# ============================================================================
# Outline
# ============================================================================

# Utilization is reported on the scan-inserted netlist, so each flop counts
# with the area of its scan twin.
set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[info exists scan_twin([$master getName])]} {
        set master [[ord::get_db] findMaster $scan_twin([$master getName])]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set mx          $core_margin_x
set my          $core_margin_y
set core_width  [expr {$die_width - 2 * $mx}]
set core_height [expr {$die_height - 2 * $my}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]
make_routing_tracks

puts [format "floorplan: die_width %.2f um, die_height %.2f um, die_area_um2 %.0f, aspect %.4f" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f %%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: sizing target %.0f %% needs a core of %.0f um2, the frozen core has %.0f um2" \
    [expr {100.0 * $target_utilization}] [expr {($cell_area + $macro_area) / $target_utilization}] \
    [expr {$core_width * $core_height}]]
write_db $out_dir/2_1_outline.odb

# ============================================================================
# Scan flops
# ============================================================================

source flow/scan_swap.tcl
write_db $out_dir/2_2_scan_swap.odb

# ============================================================================
# Macros
# ============================================================================

source flow/macros.tcl
write_db $out_dir/2_3_macros.odb

# Rows that take cells: all rows but those under the channels' blockages
set row_area 0.0
set blocked_area 0.0
foreach row [[block] getRows] {
    set row_box [$row getBBox]
    set row_area [expr {$row_area + [microns [$row_box dx]] * [microns [$row_box dy]]}]
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
        set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} { set blocked_area [expr {$blocked_area + [microns $dx] * [microns $dy]}] }
    }
}
puts [format "floorplan: rows %.0f um2, %.0f um2 under channel blockages, %.0f um2 placeable, cells %.2f %% of it" \
    $row_area $blocked_area [expr {$row_area - $blocked_area}] [expr {100.0 * $cell_area / ($row_area - $blocked_area)}]]

# ============================================================================
# Pins
# ============================================================================

source flow/pins.tcl
write_db $out_dir/2_4_pins.odb

# ============================================================================
# Power grid
# ============================================================================

source flow/power_grid.tcl
write_db $out_dir/2_5_power_grid.odb

# ============================================================================
# Result
# ============================================================================

report_design_area
write_db  $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
