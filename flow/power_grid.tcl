# ============================================================================
# power_grid.tcl                    Rails, macro straps, top straps
# ============================================================================
# Metal1 rails join the vertical TopMetal1 straps, which run the full height
# of the block and are its supply pins. Horizontal Metal5 straps cross each
# memory and join its Metal4 supply pins to TopMetal1. TopMetal2 is left to
# the chip.

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grids
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
    -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
