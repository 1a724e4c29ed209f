# ============================================================================
# common.tcl                        Libraries, layers and supply nets
# ============================================================================

# The kit's cell views as the sign-off reads them: the flow platform's
# copies, whose technology LEF names its own via rules. The memory Liberty
# comes from the kit, since the platform's copy gives A_DOUT a capacitance
# limit in farads in a library of picofarads.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Router options beyond OpenROAD's, from the tool layer
source tools/layout_hooks.tcl

# Physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set memory_masters [lsort -unique [list $sample_memory $table_memory $statistics_memory]]
foreach master $memory_masters {
    read_lef $memories/lef/$master.lef
}

# Timing corners: the slow one alone, or slow and fast where a stage repairs
# hold. The fast corner's memory views are characterized at -55 C.
if {![info exists timing_corners]} { set timing_corners slow }
array set cell_corner   {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {[llength $timing_corners] > 1} { define_corners {*}$timing_corners }
foreach corner $timing_corners {
    set scene [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scene $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach master $memory_masters {
        read_liberty {*}$scene $memories/lib/${master}_$memory_corner($corner).lib
    }
}

proc load_layer_rc {} {
    source $::platform/setRC.tcl
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
}

# Routing tracks on the cells' grid: 0.48 um across vertical layers' lines,
# 0.42 um across horizontal ones.
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
}

proc block {} { ord::get_db_block }
proc microns {dbu} { expr {double($dbu) / [[block] getDbUnitsPerMicron]} }
proc dbu {um} { expr {round($um * [[block] getDbUnitsPerMicron])} }

# The register on each memory output
proc memory_capture_registers {} {
    set registers {}
    foreach memory [[block] getInsts] {
        if {![[$memory getMaster] isBlock]} continue
        foreach iterm [$memory getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] ne $memory} { lappend registers [$load getInst] }
            }
        }
    }
    return $registers
}

# Clock latency of a register pin at one corner, midway between early and
# late arrival of the rising edge
proc clock_latency {pin corner} {
    set clock [get_name [lindex [all_clocks] 0]]
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin] ($corner)"
    }
    expr {($early + $late) / 2.0}
}
