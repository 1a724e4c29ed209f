# ============================================================================
# settings.tcl                      Layout settings by stage
# ============================================================================

set design_top        rcu
set sdc_file          constraints/rcu_func.sdc

# ============================================================================
# Floorplan
# ============================================================================

# Standard cells plus macros over the core, on the scan-inserted netlist
set target_utilization 0.52
# Die height over die width, long edge west
set die_aspect         1.6
# Core to die edge: 21 sites across, 3 rows up and down, since the rows
# start on whole row heights from the die's origin
set core_margin_x      10.08
set core_margin_y      11.34
set site_name          CoreSite

# ============================================================================
# Scan
# ============================================================================

array set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains        16

# ============================================================================
# Macros
# ============================================================================

set sample_memory      RM_IHPSG13_1P_256x48_c2_bm_bist
set table_memory       RM_IHPSG13_1P_256x64_c2_bm_bist
# The statistics memory shares its master with the code table.
set statistics_pattern *u_cinr*
# Least channel between two pin edges, or a pin edge and a back edge
set channel_width      70.0
# Width of each channel, from the trial route of the placement. Channel C
# takes the pins of both code-table memories and 128 capture registers; at
# 70 um its route overflowed on 14 gcell edges along the pin edges and at
# the mouth, and at 84 um on none.
array set channel_widths {
    A 70.0
    B 70.0
    C 84.0
    D 70.0
}
# Hard keep-out on every side of a macro
set macro_halo         5.0
# Rows along each pin edge that take the memory's capture registers
set capture_rows       3

# ============================================================================
# Pins
# ============================================================================

set pin_layer          Metal3
# Clear stretch at each end of the west edge
set pin_end_margin     40.0
# Pitch of the test pins on the east edge
set test_pin_pitch     10.08

# ============================================================================
# Power grid
# ============================================================================

set rail_width         0.44
set top_strap_width    2.2
set top_strap_pitch    75.6
set top_strap_offset   13.6
set macro_strap_width  2.0
# Two straps of each supply cross the 38.8 um periphery supply of a macro.
set macro_strap_pitch  15.0
set macro_strap_offset 4.0

# ============================================================================
# Placement
# ============================================================================

set signal_layers      Metal2-Metal5
set place_density      0.60
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdfbbp_1 sg13g2_antennanp
}
