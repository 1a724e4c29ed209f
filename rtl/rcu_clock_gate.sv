// ============================================================================
// rcu_clock_gate.sv                Integrated clock gate wrapper
// ============================================================================

module rcu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_early_n,
  output logic gated_clk
);

  // The gate stays open while the reset pipeline holds the design, so that
  // every clear is applied at a clock edge in simulation even when the clear
  // is low from the start. The gate closes one edge before the clear is
  // released, so no extra edge reaches the flops.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable | ~rst_early_n),
    .GCLK (gated_clk)
  );

endmodule
