# ============================================================================
# views_extract.tcl                 Nominal parasitics of the routed block
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(ODB)

# The technology LEF gives a resistance to contacts alone, so every cut
# layer takes the per-cut resistance of the kit's high-resistance extraction
# corner before extraction, the values the sign-off's extraction also uses.
# Left at zero, the nets kept a quarter of their resistance.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Nominal extraction with the kit's one rule model
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "views: nominal parasitics $::env(SPEF)"
