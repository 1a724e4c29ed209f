// ============================================================================
// sg13g2_slgcp_1.v                 Clock gate with test enable
// ============================================================================
// Written from the cell's Liberty statetable, which the Liberty import leaves
// out: the enable latch is open while CLK is low.

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
