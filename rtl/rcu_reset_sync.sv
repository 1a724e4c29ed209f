// ============================================================================
// rcu_reset_sync.sv                Two-stage reset pipeline, test bypass
// ============================================================================

module rcu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic clear_n
);

  logic stage_early;
  logic stage_clear;

  // rst_n is sampled as data, so both flops have no clear of their own
  always_ff @(posedge clk) begin
    stage_early <= rst_n;
    stage_clear <= stage_early;
  end

  // Test bypass
  assign rst_early_n = test_mode ? rst_n : stage_early;
  assign clear_n     = test_mode ? rst_n : stage_clear;

endmodule
