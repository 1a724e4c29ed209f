# ============================================================================
# common.tcl                        Libraries, layers and supply nets
# ============================================================================

# The kit's cell views as the sign-off reads them: the flow platform's
# copies, whose technology LEF names its own via rules. The memory Liberty
# comes from the kit, since the platform's copy gives A_DOUT a capacitance
# limit in farads in a library of picofarads.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $memories/lef/${sample_memory}.lef
read_lef $memories/lef/${table_memory}.lef

# Slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $memories/lib/${sample_memory}_slow_1p08V_125C.lib
read_liberty $memories/lib/${table_memory}_slow_1p08V_125C.lib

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
