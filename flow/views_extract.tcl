# ============================================================================
# views_extract.tcl                 Nominal parasitics of the routed block
# ============================================================================
# Runs in OpenROAD on the final DEF. The router's own extraction of the
# same layout gave 2.0 % more wire capacitance than the sign-off's (397.7
# against 390.0 pF on the 133 MHz layout of release 1.2), which moved the
# views' port arcs by up to 25 ps against the block timed on the sign-off's
# extraction. OpenROAD's extraction with the same rules gives the sign-off's
# total.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $::env(MEMORIES) {
    read_lef $memories/lef/$memory.lef
}
read_def $::env(DEF)

# Nominal extraction with the platform's one rule model, and the cut
# resistance of the technology LEF
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "views: nominal parasitics $::env(SPEF)"
