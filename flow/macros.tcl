# ============================================================================
# macros.tcl                        Memory strips along the east edge
# ============================================================================
# Memory strips flush with the east core edge, in facing pairs, so that each
# pin edge opens onto a channel whose mouth faces west. The kit's memories
# have all signal pins on their south edge in R0, so a strip with pins north
# is placed MX.
#
#   north band, from the core's north edge:
#     S0 R0 | channel A | S1 MX, S2 R0 back to back | channel B | S3 MX
#   south band, from the core's south edge, two code-table memories:
#     T0 MX | channel D | C1 MX | channel C | C0 R0
#   or one code-table memory, facing the statistics memory:
#     T0 MX | channel C | C0 R0

set core       [[block] getCoreArea]
set core_lx    [microns [$core xMin]]
set core_ly    [microns [$core yMin]]
set core_ux    [microns [$core xMax]]
set core_uy    [microns [$core yMax]]

# Memories of one unit and master, by name
proc memories_of {unit master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $unit.* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master_name} {
            error "macros: [$inst getName] is a [[$inst getMaster] getName], not a $master_name"
        }
        lappend found $inst
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set samples    [memories_of u_sample $sample_memory]
set tables     [memories_of u_sign $table_memory]
set statistics [memories_of u_cinr $statistics_memory]
set memory_count 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr memory_count }
}
if {[llength $samples] != 4 || [llength $tables] != $table_memories || [llength $statistics] != 1
    || $memory_count != 5 + $table_memories} {
    error "macros: expected 4 sample, $table_memories code-table and 1 statistics memories,\
           found [llength $samples], [llength $tables] and [llength $statistics] of $memory_count"
}

# Place one strip with its top or bottom edge at y
proc place_strip {inst y_edge edge orientation} {
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set x      [expr {$::core_ux - $width}]
    set y      [expr {$edge eq "top" ? $y_edge - $height : $y_edge}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-32s %-3s x %8.2f .. %8.2f  y %8.2f .. %8.2f" [$inst getName] $orientation \
        [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
    return [list [microns [$box yMin]] [microns [$box yMax]]]
}

# North band
lassign $samples s0 s1 s2 s3
set height     [microns [[$s0 getMaster] getHeight]]
set back_gap   [expr {2 * $macro_halo}]
lassign [place_strip $s0 $core_uy                               top R0] s0_bottom s0_top
lassign [place_strip $s1 [expr {$s0_bottom - $channel_widths(A)}] top MX] s1_bottom s1_top
lassign [place_strip $s2 [expr {$s1_bottom - $back_gap}]        top R0] s2_bottom s2_top
lassign [place_strip $s3 [expr {$s2_bottom - $channel_widths(B)}] top MX] s3_bottom s3_top

# South band
lassign $tables c0 c1
set t0 [lindex $statistics 0]
lassign [place_strip $t0 $core_ly                               bottom MX] t0_bottom t0_top
if {$table_memories == 2} {
    lassign [place_strip $c1 [expr {$t0_top + $channel_widths(D)}] bottom MX] c1_bottom c1_top
    lassign [place_strip $c0 [expr {$c1_top + $channel_widths(C)}] bottom R0] c0_bottom c0_top
} else {
    lassign [place_strip $c0 [expr {$t0_top + $channel_widths(C)}] bottom R0] c0_bottom c0_top
}

puts [format "macros: north band %.2f um, middle band %.2f um, south band %.2f um" \
    [expr {$core_uy - $s3_bottom}] [expr {$s3_bottom - $c0_top}] [expr {$c0_top - $core_ly}]]

# ============================================================================
# Keep-outs
# ============================================================================

# Hard keep-out: no rows within a halo of any strip
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channel keep-out: a hard blockage over the middle of each channel keeps the
# placer's logic out, so that the routes keep room along it and at its mouth.
# The rows next to each pin edge stay open for the capture registers, which
# the placement puts at their pins. A halo edge falls between two rows, so
# the band is counted from the first whole row beyond it and the blockage
# starts on a row edge; from the halo edge itself it covered part of the
# third row.
set row_origin [microns [$core yMin]]

proc band_edge {y_halo direction} {
    set rows [expr {($y_halo - $::row_origin) / $::row_height}]
    if {$direction eq "up"} {
        set first [expr {int(ceil($rows - 1e-6))}]
        return [expr {$::row_origin + ($first + $::capture_rows) * $::row_height}]
    }
    set first [expr {int(floor($rows + 1e-6))}]
    expr {$::row_origin + ($first - $::capture_rows) * $::row_height}
}

proc channel {name lower upper} {
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set x_west    [microns [expr {min([$lower_box xMin], [$upper_box xMin])}]]
    set y_south   [expr {[microns [$lower_box yMax]] + $::macro_halo}]
    set y_north   [expr {[microns [$upper_box yMin]] - $::macro_halo}]
    if {[$lower getOrient] eq "MX"} { set y_south [band_edge $y_south up] }
    if {[$upper getOrient] eq "R0"} { set y_north [band_edge $y_north down] }
    create_blockage -region [list $x_west $y_south $::core_ux $y_north]
    puts [format "macros: channel %s %.2f um wide, %.2f um long, %.2f um blocked from y %.2f" $name \
        [expr {[microns [$upper_box yMin]] - [microns [$lower_box yMax]]}] [expr {$::core_ux - $x_west}] \
        [expr {$y_north - $y_south}] $y_south]
}
channel A $s1 $s0
channel B $s3 $s2
if {$table_memories == 2} {
    channel C $c1 $c0
    channel D $t0 $c1
} else {
    channel C $t0 $c0
}
