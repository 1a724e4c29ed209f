# ============================================================================
# outline_ct512.tcl                 Outline of the one-table derivative
# ============================================================================
# Settings of the derivative rcu_ct512 that differ from the standard
# outline's, read after flow/settings.tcl. Pins and their order, clocks and
# the limits of the 133 MHz grade stay; the code table is one memory.

set outline            ct512

# Outline, 1.6:1 with the long edge west, sized for 62 % of the derivative's
# scan-inserted netlist and six macros (derived in the specification)
set die_width          1079.04
set die_height         1727.46
set target_utilization 0.62

# Code table in one memory of 512 words, in the sign fetch
set table_memory       RM_IHPSG13_1P_512x64_c2_bm_bist
set table_memories     1

# The code table and the statistics memory face each other across channel
# C, which takes the pins of both (279 nets). At 84 um its first global
# route lacked 72 tracks at the mouth and sent 39 nets round the code
# table's east end, where 27 fit, so it is 112 um wide.
array unset channel_widths
array set channel_widths {
    A 70.0
    B 70.0
    C 112.0
}

# The derivative's cells fill about 63 % of the rows outside the channels'
# blockages at the global route, as the compact's did at the end.
set place_density      0.70
# The stripe regions beside the memories at the compact's fill, so that
# they stay inside the narrower core
set diff_density       0.62

# The code table's read leaves about 0.2 ns at the slow corner without a
# clock lead, while its inputs keep over 5 ns of setup, so its clock pin
# leads the flops by more than the other memories' do. Aimed at 0.9 ns,
# the lead was met only by a net across the memory, whose clock wire ran
# 1.56 mm round its west end, with 0.22 ns of slew at the typical corner
# where sign-off allows 0.15 ns. At 0.6 ns the buffer hangs on a net 38 um
# from the pin, and the pin leads by 0.69 ns on the global route.
array set macro_clock_leads {
    RM_IHPSG13_1P_512x64_c2_bm_bist 0.6
}
