# ============================================================================
# check_floorplan.tcl               Floorplan and scan targets of a layout
# ============================================================================
# Reads ODB (or DEF) from the environment and exits 1 on any miss.

source flow/settings.tcl
source flow/common.tcl

if {[info exists ::env(DEF)]} {
    read_def $::env(DEF)
    set source_file $::env(DEF)
} else {
    read_db $::env(ODB)
    set source_file $::env(ODB)
}

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}
proc near {a b {tolerance 0.005}} { expr {abs($a - $b) <= $tolerance} }

# ============================================================================
# Settings
# ============================================================================

# Frozen figures of each outline: sizing target, die, core, and the
# utilization allowed at the floorplan and once placed
array set frozen {
    standard {0.52 1164.96 1863.54 10.08 11.34 1154.88 1852.20 51.5 56.0 51.5 62.0}
    compact  {0.62 1100.16 1761.48 10.08 11.34 1090.08 1750.14 61.5 63.0 61.5 69.0}
    ct512    {0.62 1079.04 1727.46 10.08 11.34 1068.96 1716.12 61.5 63.0 61.5 69.0}
}
# Memories of each outline: master, count and the unit that holds them
set two_tables {
    RM_IHPSG13_1P_256x48_c2_bm_bist 4 u_sample
    RM_IHPSG13_1P_256x64_c2_bm_bist 2 u_sign
    RM_IHPSG13_1P_256x64_c2_bm_bist 1 u_cinr
}
array set memory_plan [list standard $two_tables compact $two_tables ct512 {
    RM_IHPSG13_1P_256x48_c2_bm_bist 4 u_sample
    RM_IHPSG13_1P_512x64_c2_bm_bist 1 u_sign
    RM_IHPSG13_1P_256x64_c2_bm_bist 1 u_cinr
}]
if {![info exists frozen($outline)]} { error "check_floorplan: no frozen figures for outline $outline" }
lassign $frozen($outline) frozen_target frozen_die_w frozen_die_h frozen_lx frozen_ly frozen_ux frozen_uy \
    floorplan_low floorplan_high placed_low placed_high
puts "outline: $outline"

check [near $target_utilization $frozen_target 1e-9]  "setting: utilization target $target_utilization is $frozen_target"
check [near $die_aspect 1.6 1e-9]           "setting: die aspect $die_aspect is 1.6"
check [expr {[near $die_width $frozen_die_w 1e-6] && [near $die_height $frozen_die_h 1e-6]}] \
    "setting: die $die_width x $die_height um is the frozen outline"
foreach {name width} [array get channel_widths] {
    check [expr {$width >= 70.0 && $channel_width >= 70.0}] "setting: channel $name $width um, 70 um or more"
}
check [expr {$scan_chains == 16}]           "setting: $scan_chains scan chains"
set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign [split $signal_layers -] lowest highest
check [expr {$lowest in $layer_names && $highest in $layer_names}] "setting: signal layers $signal_layers within Metal1-Metal5"

# ============================================================================
# Outline and utilization
# ============================================================================

set die      [[block] getDieArea]
set core     [[block] getCoreArea]
set die_w    [microns [$die dx]]
set die_h    [microns [$die dy]]
set core_lx  [microns [$core xMin]]
set core_ly  [microns [$core yMin]]
set core_ux  [microns [$core xMax]]
set core_uy  [microns [$core yMax]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
# The outline was frozen at RTL freeze and is never grown.
set die_lx   [microns [$die xMin]]
set die_ly   [microns [$die yMin]]
check [expr {[near $die_lx 0.0 1e-6] && [near $die_ly 0.0 1e-6] && [near $die_w $frozen_die_w 1e-6] && [near $die_h $frozen_die_h 1e-6]}] \
    [format "outline: die %.3f x %.3f um at (%.3f, %.3f), frozen at %.3f x %.3f um at the origin" $die_w $die_h $die_lx $die_ly $frozen_die_w $frozen_die_h]
check [expr {[near $core_lx $frozen_lx 1e-6] && [near $core_ly $frozen_ly 1e-6] && [near $core_ux $frozen_ux 1e-6] && [near $core_uy $frozen_uy 1e-6]}] \
    [format "outline: core (%.3f, %.3f) to (%.3f, %.3f) um, frozen at (%.3f, %.3f) to (%.3f, %.3f)" $core_lx $core_ly $core_ux $core_uy \
        $frozen_lx $frozen_ly $frozen_ux $frozen_uy]
check [expr {abs($die_h / $die_w - 1.6) <= 0.005}] [format "outline: %.2f x %.2f um, ratio %.4f, long edge west" $die_w $die_h [expr {$die_h / $die_w}]]

set macros     {}
set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
set placed_cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_g* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isPlaced]} { incr placed_cells }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set row_area 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
# Rows under the channels' hard blockages take no cell.
set blocked_area 0.0
foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [[block] getRows] {
        set row_box [$row getBBox]
        set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
        set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} { set blocked_area [expr {$blocked_area + [microns $dx] * [microns $dy]}] }
    }
}
set placeable_area [expr {$row_area - $blocked_area}]
puts [format "utilization: %.2f %% of the core, standard cells %.2f %% of the rows (%.0f um2 of cells in %.0f um2 of rows)" \
    $utilization [expr {100.0 * ($cell_area + $spare_area) / $row_area}] [expr {$cell_area + $spare_area}] $row_area]
if {$blocked_area > 0} {
    puts [format "utilization: standard cells %.2f %% of the %.0f um2 of rows outside the channel blockages" \
        [expr {100.0 * ($cell_area + $spare_area) / $placeable_area}] $placeable_area]
}
# The outline was sized for 52 % of the scan-inserted netlist at RTL freeze.
# The read-select copies and the detector's multiplier register add 1.1 to
# 1.2 points in the frozen outline, and the memory self-test 2.7 points more
# (55.3 % at the floorplan). After placement the ties, port buffers and
# repairs may add up to 6 points. The spare cells come on top and are
# counted apart.
if {$placed_cells > 0} {
    check [expr {$utilization >= $placed_low && $utilization <= $placed_high}] [format "utilization: %.2f %% placed without the spare cells, which take %.2f points more, %.1f to %.1f %% allowed" \
        $utilization [expr {100.0 * $spare_area / $core_area}] $placed_low $placed_high]
} else {
    check [expr {$utilization >= $floorplan_low && $utilization <= $floorplan_high}] [format "utilization: %.2f %% at the floorplan, %.1f to %.1f %% allowed" $utilization $floorplan_low $floorplan_high]
}

# ============================================================================
# Macros
# ============================================================================

# Each unit holds exactly its count of memories of its master, and no
# memory stands outside these units.
set planned 0
foreach {master_name count unit} $memory_plan($outline) {
    set found 0
    set other {}
    foreach inst $macros {
        if {![string match $unit.* [$inst getName]]} continue
        if {[[$inst getMaster] getName] eq $master_name} {
            incr found
        } else {
            lappend other "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    check [expr {$found == $count && ![llength $other]}] \
        "macros: $found of $count $master_name in $unit[expr {[llength $other] ? ", others [join $other {, }]" : ""}]"
    incr planned $count
}
check [expr {[llength $macros] == $planned}] "macros: [llength $macros] memories, $planned planned"

# Pin edge of each strip from its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    expr {$sum / $count > $middle ? "north" : "south"}
}

set strips {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend strips [list $inst [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [pin_edge $inst]]
    check [near [microns [$box xMax]] $core_ux] [format "macros: %s flush east (x max %.3f, core %.3f)" [$inst getName] [microns [$box xMax]] $core_ux]
    check [expr {[$box dx] > [$box dy]}] "macros: [$inst getName] lies as a horizontal strip ([$inst getOrient])"
}
set strips [lsort -real -index 2 $strips]

# Every pin edge opens onto a channel of full width whose far side is a
# macro edge or the middle band, never the core edge; back-to-back edges
# have no pins.
set count [llength $strips]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $strips $i] inst lx ly ux uy edge
    set name [$inst getName]
    if {$edge eq "south"} {
        set neighbour [expr {$i > 0 ? [lindex $strips [expr {$i - 1}]] : ""}]
        set gap [expr {$neighbour eq "" ? $ly - $core_ly : $ly - [lindex $neighbour 4]}]
    } else {
        set neighbour [expr {$i < $count - 1 ? [lindex $strips [expr {$i + 1}]] : ""}]
        set gap [expr {$neighbour eq "" ? $core_uy - $uy : [lindex $neighbour 2] - $uy}]
    }
    check [expr {$gap >= $channel_width - 0.005}] [format "macros: %s (%s) pins %s onto a channel of %.2f um" $name [$inst getOrient] $edge $gap]
}
for {set i 0} {$i < $count - 1} {incr i} {
    lassign [lindex $strips $i] lower_inst - - - lower_top lower_edge
    lassign [lindex $strips [expr {$i + 1}]] upper_inst - upper_bottom - - upper_edge
    set gap [expr {$upper_bottom - $lower_top}]
    if {$gap < $channel_width - 0.005} {
        check [expr {$lower_edge eq "south" && $upper_edge eq "north" && $gap >= 2 * $macro_halo - 0.005}] \
            [format "macros: %s and %s back to back, %.2f um apart" [$lower_inst getName] [$upper_inst getName] $gap]
    }
}

# Keep-outs: no row and no cell within a halo of a strip
set keepouts {}
foreach strip $strips {
    lassign $strip - lx ly ux uy
    lappend keepouts [list [dbu [expr {$lx - $macro_halo + 0.001}]] [dbu [expr {$ly - $macro_halo + 0.001}]] \
                           [dbu [expr {$ux + $macro_halo - 0.001}]] [dbu [expr {$uy + $macro_halo - 0.001}]]]
}
proc overlaps {box keepout} {
    lassign $keepout kx1 ky1 kx2 ky2
    expr {[$box xMin] < $kx2 && [$box xMax] > $kx1 && [$box yMin] < $ky2 && [$box yMax] > $ky1}
}
set rows_in 0
foreach row [[block] getRows] {
    foreach keepout $keepouts { if {[overlaps [$row getBBox] $keepout]} { incr rows_in } }
}
check [expr {$rows_in == 0}] "keep-outs: $rows_in rows within $macro_halo um of a macro"
set cells_in 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach keepout $keepouts { if {[overlaps [$inst getBBox] $keepout]} { incr cells_in; break } }
}
check [expr {$cells_in == 0}] "keep-outs: $cells_in cells within $macro_halo um of a macro"

# Capture registers: each load of a memory output in the capture rows of its
# pin edge, counted from the first whole row beyond the halo, with its
# centre along the memory, and none over a channel blockage
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set row_origin [[[block] getCoreArea] yMin]
set hard_blockages {}
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} { lappend hard_blockages [list [[$blockage getBBox] xMin] [[$blockage getBBox] yMin] \
        [[$blockage getBBox] xMax] [[$blockage getBBox] yMax]] }
}
set capture_count 0
set capture_off 0
set capture_blocked 0
foreach memory $macros {
    set box [$memory getBBox]
    if {[$memory getOrient] eq "MX"} {
        set first [expr {int(ceil(double([$box yMax] + [dbu $macro_halo] - $row_origin) / $row_height))}]
        set y_low [expr {$row_origin + $first * $row_height}]
    } else {
        set first [expr {int(floor(double([$box yMin] - [dbu $macro_halo] - $row_origin) / $row_height))}]
        set y_low [expr {$row_origin + ($first - $capture_rows) * $row_height}]
    }
    set y_high [expr {$y_low + $capture_rows * $row_height}]
    foreach iterm [$memory getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst eq $memory} continue
            incr capture_count
            set cell [$inst getBBox]
            set x_centre [expr {([$cell xMin] + [$cell xMax]) / 2}]
            if {[$cell yMin] < $y_low || [$cell yMax] > $y_high || $x_centre < [$box xMin] || $x_centre > [$box xMax]} {
                incr capture_off
            }
            foreach blockage $hard_blockages {
                if {[overlaps $cell $blockage]} { incr capture_blocked; break }
            }
        }
    }
}
check [expr {$capture_count > 0 && $capture_off == 0 && $capture_blocked == 0}] \
    "capture: $capture_count capture registers, $capture_off outside the rows of their memory, $capture_blocked over a channel blockage"

# ============================================================================
# Pins
# ============================================================================

proc bus_msb_first {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} { lappend bits "${name}\[$i\]" }
    return $bits
}
set west_order [concat [bus_msb_first in_data 96] [bus_msb_first in_tag 16] \
    in_valid in_ready out_valid out_ready clk rst_n [bus_msb_first out_data 64]]
set east_order {test_mode scan_en}
for {set i 0} {$i < 16} {incr i} { lappend east_order "scan_in\[$i\]" "scan_out\[$i\]" }
lappend east_order mbist_start mbist_done mbist_fail

set west {}
set east {}
set wrong_layer {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $pin_layer} { lappend wrong_layer [$bterm getName] }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} { lappend west [list [$bterm getName] $y] }
            if {[$box xMax] >= [$die xMax]} { lappend east [list [$bterm getName] $y] }
        }
    }
}
set west_found [lmap entry [lsort -integer -decreasing -index 1 $west] { lindex $entry 0 }]
set east_found [lmap entry [lsort -integer -decreasing -index 1 $east] { lindex $entry 0 }]
check [expr {[llength $wrong_layer] == 0}] "pins: all signal pins on $pin_layer ([llength $wrong_layer] elsewhere)"
check [expr {$west_found eq $west_order}] "pins: [llength $west_found] west pins in the exact order from the north end"
if {$west_found ne $west_order} {
    for {set i 0} {$i < [llength $west_order]} {incr i} {
        if {[lindex $west_found $i] ne [lindex $west_order $i]} {
            puts "      first difference at $i: found [lindex $west_found $i], expected [lindex $west_order $i]"
            break
        }
    }
}
check [expr {$east_found eq $east_order}] "pins: [llength $east_found] east pins, each scan_in beside its scan_out, the memory self-test pins below"

# Middle band: between the lowest north strip and the highest south strip
set middle_low  $core_ly
set middle_high $core_uy
set core_middle [expr {($core_ly + $core_uy) / 2}]
foreach strip $strips {
    lassign $strip - - ly - uy
    if {$uy < $core_middle} { set middle_low  [expr {max($middle_low, $uy)}] }
    if {$ly > $core_middle} { set middle_high [expr {min($middle_high, $ly)}] }
}
set outside 0
foreach entry $east {
    set y [microns [lindex $entry 1]]
    if {$y <= $middle_low || $y >= $middle_high} { incr outside }
}
check [expr {$outside == 0}] [format "pins: test pins within the middle band %.2f .. %.2f um (%d outside)" $middle_low $middle_high $outside]

# ============================================================================
# Layers
# ============================================================================

# Routing layers as the layout stores them
set tech   [[ord::get_db] getTech]
set lowest_used  [$tech findRoutingLayer [[block] getMinRoutingLayer]]
set highest_used [$tech findRoutingLayer [[block] getMaxRoutingLayer]]
if {$lowest_used eq "NULL" || $highest_used eq "NULL"} {
    puts "note  layers: the routing layers are not stored in a DEF; the setting above stands for them"
} else {
    set lowest_used  [$lowest_used getName]
    set highest_used [$highest_used getName]
    check [expr {$lowest_used in $layer_names && $highest_used in $layer_names}] "layers: signal routing on $lowest_used-$highest_used"
}

set top_layer_used {}
foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer eq "TopMetal2"} { lappend top_layer_used "[$net getName] special wire" }
        }
    }
}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} { lappend top_layer_used "[$bterm getName] pin" }
            if {[$bterm getSigType] ni {POWER GROUND} && $layer ni $layer_names} { lappend top_layer_used "[$bterm getName] signal pin on $layer" }
            if {[$bterm getSigType] in {POWER GROUND} && $layer ne "TopMetal1"} { lappend top_layer_used "[$bterm getName] supply pin on $layer" }
        }
    }
}
check [expr {[llength $top_layer_used] == 0}] "layers: signals on Metal1-Metal5, supply pins on TopMetal1, TopMetal2 empty ([lrange $top_layer_used 0 4])"
set supply_pins 0
foreach bterm [[block] getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} { incr supply_pins } }
check [expr {$supply_pins == 2}] "layers: $supply_pins supply ports (VDD, VSS)"

# ============================================================================
# Scan
# ============================================================================

set scan_masters {}
foreach {plain twin} [array get scan_twin] { lappend scan_masters $twin }
# Spare flops stay off the chains, with scan enable and scan input tied low.
set plain_flops 0
set scan_flops  0
set spare_flops 0
set spare_flops_tied 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists scan_twin($master)]} { incr plain_flops }
    if {$master ni $scan_masters} continue
    if {![string match spare_g* [$inst getName]]} {
        incr scan_flops
        continue
    }
    incr spare_flops
    set tied 1
    foreach pin {SCE SCD} {
        set net [[$inst findITerm $pin] getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
            }
        }
        if {$driver ne "sg13g2_tielo"} { set tied 0 }
    }
    incr spare_flops_tied $tied
}
check [expr {$plain_flops == 0}] "scan: $scan_flops scan flops, $plain_flops plain flops left"
check [expr {$spare_flops_tied == $spare_flops}] "scan: $spare_flops spare flops, $spare_flops_tied of them with scan enable and scan input tied low"

# Loads of a net, looked at through buffers and inverters. Repair may put a
# pair of inverters on a scan path; a load behind an odd number is marked
# inverted.
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list [expr {$inverted ? "inverted" : "flop"}] $inst]
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            set flip [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[scan_loads [$out getNet] $flip] }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list [expr {$inverted ? "inverted" : "port"}] [$bterm getName]] }
    }
    return $found
}

set lengths {}
set inverted_links 0
set stitched 0
set in_chain 0
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [[block] findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        foreach load $loads { if {[lindex $load 0] eq "inverted"} { incr inverted_links } }
        if {[llength $flops] == 1} {
            set inst [lindex $flops 0 1]
            incr length
            set net [[$inst findITerm Q] getNet]
        } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
            set end [lindex $ports 0 1]
            break
        } else {
            break
        }
    }
    if {$end eq "scan_out\[$chain\]"} { incr stitched }
    incr in_chain $length
    lappend lengths $length
}
if {$stitched == 0 && [lsort -unique $lengths] eq "0"} {
    check 0 "scan: chains not stitched"
} else {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    check [expr {$stitched == 16}] "scan: $stitched of 16 chains run from scan_in to scan_out"
    check [expr {$inverted_links == 0}] "scan: $inverted_links links through an odd number of inverters"
    check [expr {$in_chain == $scan_flops}] "scan: $in_chain of $scan_flops scan flops in the chains"
    check [expr {$longest - $shortest <= max(2, 0.02 * $longest)}] "scan: chain lengths $shortest to $longest"
}

# ============================================================================
# Verdict
# ============================================================================

puts "check_floorplan: $source_file, $failures failed"
exit [expr {$failures ? 1 : 0}]
