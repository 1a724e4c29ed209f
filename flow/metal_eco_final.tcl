# ============================================================================
# metal_eco_final.tcl               Final database of a metal change
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set out_dir $::env(OUT_DIR)
read_def $out_dir/7_3_spliced.def
connect_supplies

set antenna_violations [check_antennas -report_file $out_dir/6_final_antennas.rpt]
puts "metal eco final: $antenna_violations antenna violations"

# The spliced DEF stays the final DEF, so that it differs from the start
# in the changed nets alone.
write_db      $out_dir/6_final.odb
write_verilog $out_dir/6_final.v
file copy -force $out_dir/7_3_spliced.def $out_dir/6_final.def
if {$antenna_violations} { error "metal eco final: antenna violations on the changed nets" }
