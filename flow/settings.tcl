# ============================================================================
# settings.tcl                      Layout settings by stage
# ============================================================================

set design_top        rcu
set sdc_file          constraints/rcu_func.sdc

# Speed grade: make passes the grade's func period (flow/grades.mk), which
# the func constraints read from the environment too.
if {![info exists ::env(FUNC_PERIOD)]} {
    error "settings.tcl: FUNC_PERIOD is not set; run the flow through make, which sets it by GRADE"
}
set func_period       $::env(FUNC_PERIOD)

# ============================================================================
# Floorplan
# ============================================================================

# Outline frozen at RTL freeze, 1.6:1 with the long edge west, sized for
# 52 % of the scan-inserted netlist (derived in the specification). The
# derivatives' own outlines and settings follow at the end.
set outline            standard
set die_width          1164.96
set die_height         1863.54
set target_utilization 0.52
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
set table_memories     2
# The statistics memory shares its master with the code table.
set statistics_memory  RM_IHPSG13_1P_256x64_c2_bm_bist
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
# Share of the regions of the differential unit and of the sign memories'
# input registers that their own cells fill
set diff_density       0.50
# Rows of each stripe of those regions, with one free row between stripes
set diff_stripe_rows   3
# Pins of asynchronous clears and scan enables, whose fanout trees are kept
# out of the later repairs
set held_tree_pins     {RESET_B SCE}
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdfbbp_1 sg13g2_antennanp
}

# ============================================================================
# Spare cells
# ============================================================================

# Master and count of each cell in a spare group, tie cells aside
set spare_group {
    sg13g2_sdfrbpq_1 1
    sg13g2_mux2_1    1
    sg13g2_xor2_1    1
    sg13g2_a22oi_1   1
    sg13g2_a21oi_1   1
    sg13g2_nand2_1   1
    sg13g2_nor2_1    1
    sg13g2_inv_1     2
    sg13g2_buf_2     1
}
set spare_tie          sg13g2_tielo
# Liberty's fanout limit of 8 binds tie nets too.
set spare_tie_loads    8
# Pitch of the checkerboard lattice of groups. A whole lattice leaves no
# point farther than one pitch from a group in Manhattan distance; the
# pitch is kept under the reach, since groups move to free rows.
set spare_pitch        140.0
# Largest Manhattan distance from any point of a free row to a group centre
set spare_reach        150.0
# Distance within which a lattice point's group finds free rows
set spare_search       70.0
# Largest step between the groups along the middle of a channel
set spare_channel_step 250.0
# Least number of groups: the standard outline's lattice, capture rows,
# channels and gaps make 73, and a smaller outline tops its groups up to
# that at the points farthest from a group.
set spare_groups       73
# Clock gate held shut ahead of the spare flops, and its loads: seven
# spare flops and the flop that holds its enable low
set spare_clock_gate   sg13g2_slgcp_1
set spare_gate_loads   8

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer  sg13g2_buf_16
# Liberty's fanout limit of 8 binds the clock nets too.
set clock_cluster_size 8
# Skew limit of the tree builder. The builder keeps about 0.12 ns of its
# limit in reserve for routing (CTS-0911), so a limit of 0.1 ns has it
# balance the branches tighter than the routing leaves them, padding the
# free-running levels above the clock gates. At 6.25 ns that took nine
# levels and 5.17 mW in the tree's buffers on the workload (run r56), and a
# limit of 0.2 ns eight levels and 4.55 mW on the same placement (run r59).
# The 133 MHz grade and its outlines meet their power bars at 0.1 ns.
set clock_max_skew     [expr {$func_period < 7.0 ? 0.2 : 0.1}]
# Slew aim at the register clock pins, slow corner. With the libraries' own
# aim of 84 ps the builder's depth moved with the period alone: the same
# placement took 7 to 9 levels at 6.6 to 7.5 ns and 9 to 11 at 6.2 to
# 6.4 ns. At 150 ps the registers sit 5 to 8 buffers deep at both periods,
# and their clock pins see about 90 ps at the typical corner, where the
# sign-off allows 150 ps.
set clock_max_slew     0.15
# Lead of the memory clock pins over the flops' mean latency at the slow
# corner, aimed on placement estimates, which read the memories' branches
# about 0.08 ns later than the extracted layout does. The memories' read
# data binds setup at 6.25 ns and their inputs bind hold, while their inputs
# keep over 2 ns of setup, so the memories are clocked 0.45 ns ahead here,
# about 0.5 ns once extracted.
set macro_clock_lead   0.45
# Lead of a memory master whose own lead differs from that
array set macro_clock_leads {}
set macro_clock_buffer sg13g2_buf_8

# Nets of least cost on which each memory's clock buffer is tried
set macro_clock_candidates 12

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off extracts with the platform's rules and scales the wire
# capacitance at each corner, resistance as extracted. The extracted layout
# and the global route's estimates are read at these scales.
array set corner_capacitance_scale {
    slow    1.12
    typical 1.00
    fast    0.88
}

# ============================================================================
# Timing repair
# ============================================================================

# Placement and the clock tree stage estimate the wires at nominal
# capacitance, and sign-off reads the slow corner with 12 % more, which cost
# up to 0.6 ns on paths through long wires; the setup margin and the wire
# limit leave room for it. The global route's repairs see each corner's
# capacitance.
set setup_margin       0.3
set max_wire_length    500
# Share of the Liberty slew limit of 2.5 ns kept in hand by the repairs
set slew_margin        60
# The memory inputs need up to 1.07 ns of hold; a margin of 0.1 ns at the
# repair leaves room for the extracted wires.
set hold_margin        0.1
# Share of the paths with slack beyond the setup margin whose cells the
# global route's repair sizes down for power. The scaled wire estimate of
# run r25 made the repairs size up and buffer more, which cost 0.43 mW at
# 133 MHz and 0.55 mW at 160 MHz on the workload.
set recover_power      100
# Slack that the recovery keeps. The ECO stage restores the setup margin
# where routing takes more. At 160 MHz the recovery takes back every move,
# at this margin as at the setup margin (runs r26e and r26i).
set recover_margin     0.2

# ============================================================================
# Routing
# ============================================================================

# Global-route capacity held back on each layer. Metal2 carries the cells'
# pin access and Metal3 the west pins, so those two keep most room for the
# detailed router.
array set layer_adjustments {
    Metal2 0.50
    Metal3 0.40
    Metal4 0.15
    Metal5 0.15
}
set antenna_diode      sg13g2_antennanp
set antenna_margin     10
# Fill cells only: the kit's decap cells break rule M1.b next to wires.
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# ECO
# ============================================================================

# The router's extraction read hold up to 0.011 ns better than sign-off's,
# and setup from 0.06 ns worse to 0.02 ns better, on the layouts from run
# r07 to run r13. Setup keeps the 0.3 ns that the earlier
# repairs aim at, since a chain of weak buffers on long wires can lose most
# of it between the global routes and the extracted layout. A layout that
# meets these margins at the extracted corners is left as it stands, and the
# repairs aim at them.
set eco_setup_margin   0.3
# The margin is restored by sizing cells along the late paths alone. Where
# sizing stops short, those paths run through cells at their largest size,
# among them the accumulator file's read and write muxes, which the kit has
# as a22oi_1, nand4_1 and nand3_1 alone. The router's buffering pass then
# buffered nets across their whole fan-in cones: 1,258 to 2,240 buffers
# for 0.02 to 0.07 ns on 160 MHz placements drawn with other seeds, which
# met setup before it. The full repair, with buffering, runs only where
# setup stays under this floor, and aims at it. The router read setup at
# most 0.02 ns better than sign-off, which the floor covers with 0.03 ns to
# spare.
set eco_setup_floor    0.05
# Cells that the repair under the floor may add. On draws whose sizing
# stopped at 0.05 and 0.15 ns, the repair aimed at 0.1 to 0.2 ns added
# 1,815 to 1,962 buffers, so a repair over this count is taken back and the
# layout goes to its check as sized.
set eco_cell_limit     300
# The global route's wire estimate follows the extraction rules and reads
# the sign memories' input nets up to half again heavier than routed, so
# hold that the global route repaired to 0.1 ns came out at 0.035 ns once
# extracted. The ECO repairs hold to 0.065 ns, which leaves sign-off at
# least 0.05 ns.
set eco_hold_margin    0.065
# Share of the slew and capacitance limits kept in hand where a net breaks one
set eco_slew_margin    10

# ============================================================================
# Outline
# ============================================================================

if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "standard"} {
    if {$::env(OUTLINE) ni {compact ct512}} { error "settings.tcl: OUTLINE is standard, compact or ct512, not $::env(OUTLINE)" }
    source flow/outline_$::env(OUTLINE).tcl
}
