# ============================================================================
# gates_160.tcl                     Revision 0x02 on the 160 MHz final netlist
# ============================================================================
# Names are those of release 1.3's final database of the grade (build/rcu_160),
# which make rebuilds unchanged.

# Threshold product: u_det.product[24] takes 1 at opp_start. Its data net
# _21264_ is 0 whenever opp_start is 1, so an exclusive OR with opp_start
# is their OR. net13722 is opp_start, buffered.
spare product_start sg13g2_xor2_1 {A _21264_ B net13722} {u_det.product[24]$_DFF_PP0_/D}

# ID[9] takes 1 at register 0x00: _05287_ is the decode of
# request_tag[7:0] == 0, and the OR that the multiplexer forms with it
# (S and A1 both on it) joins the bit-9 terms of the other registers at the
# pin that they enter.
spare revision_bit9 sg13g2_mux2_1 {A0 _05303_ A1 _05287_ S _05287_} {_27261_/B1}

# ID[8] takes 0 at register 0x00: the decode leaves the bit-8 terms.
tie_low _27231_/C1
