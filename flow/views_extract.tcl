# ============================================================================
# views_extract.tcl                 Nominal parasitics of the routed block
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/extraction.tcl

read_db $::env(ODB)

# Cut resistance as the technology LEF gives it, which the database's
# layer estimates would otherwise replace
set_cut_resistance

# Nominal extraction with the platform's one rule model
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "views: nominal parasitics $::env(SPEF)"
