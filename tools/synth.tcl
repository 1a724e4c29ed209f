# ============================================================================
# synth.tcl                         Synthesis of the block netlist
# ============================================================================
# Words: output folder, constraints file, then the RTL files in order.
# RTL_MACROS names the memory macros, RTL_DEFINES the defines, both from
# the design description.

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set top       rcu
set threads   [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# ============================================================================
# Libraries
# ============================================================================

# Cell views as the sign-off reads them, from the flow platform; memory
# views from the kit, whose Liberty gives A_DOUT its capacitance limit in
# the library's unit.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   [expr {[info exists env(RTL_MACROS)] ? $env(RTL_MACROS) : ""}]
set defines  [expr {[info exists env(RTL_DEFINES)] ? $env(RTL_DEFINES) : ""}]
if {[llength $macros] == 0} {
    error "synth.tcl: RTL_MACROS names no memory macro"
}

set_thread_count $threads

# The cell library comes first because it sets the time unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $memories/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $memories/lef/$macro.lef
}

# Scan twins are added by the floorplan's swap, so synthesis maps to plain flops only.
# The plain clock gate has no test enable, and latches are not part of the design.
set_dont_use {
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ============================================================================
# Design
# ============================================================================

set define_options {}
foreach name $defines {
    lappend define_options -define $name
}
read_rtl -top $top {*}$define_options {*}$rtl_files

# Registers keep their names and stored polarity so that the RTL comparison pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The accumulator file keeps its border, so its placed area can be read
# from its cells' names; the netlist is still written flat.
set_keep_hierarchy -in_place rcu_acc_file

link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# The instantiated clock gates stay as written and none are inferred.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# ============================================================================
# Build and write
# ============================================================================

file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
report_cell_usage          > $out_dir/cell_usage.rpt
report_design_area         > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns                 > $out_dir/wns.rpt
report_tns                >> $out_dir/wns.rpt
report_results
