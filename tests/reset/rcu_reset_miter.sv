// ============================================================================
// rcu_reset_miter.sv               Reset pipeline against a mutated copy
// ============================================================================

module rcu_reset_miter #(
  parameter bit FUNCTION = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode
);

  logic rst_early_n[2];
  logic clear_n[2];
  logic stage_early[2];
  logic stage_clear[2];

  // ==========================================================================
  // Copies
  // ==========================================================================

  rcu_reset_sync u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (rst_early_n[0]),
    .clear_n     (clear_n[0])
  );

  rcu_reset_sync_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (rst_early_n[1]),
    .clear_n     (clear_n[1])
  );

  assign stage_early[0] = u_original.stage_early;
  assign stage_clear[0] = u_original.stage_clear;
  assign stage_early[1] = u_mutant.stage_early;
  assign stage_clear[1] = u_mutant.stage_clear;

  // ==========================================================================
  // Assumptions
  // ==========================================================================

  // The two flops have no reset, so any start state is allowed, but the
  // same one in both copies. clk and rst_n are free in every step.
  logic first;

  rcu_formal_start u_start (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (stage_early[0] == stage_early[1]);
      assume (stage_clear[0] == stage_clear[1]);
    end
  end

  // test_mode is held at 0 in function (interface specification, section 2)
  if (FUNCTION) begin : g_function
    always_comb begin
      function_mode: assume (!test_mode);
    end
  end

  // ==========================================================================
  // Outputs equal in every step
  // ==========================================================================

  always_comb begin
    rst_early_n_equal: assert (rst_early_n[0] == rst_early_n[1]);
    clear_n_equal:     assert (clear_n[0] == clear_n[1]);
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // From a released state a reset passes both stages and is released again
  // under the same assumptions, so that the proof is not met vacuously.
  logic was_released = 1'b0;
  logic was_cleared  = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_early_n[0] && clear_n[0])
      was_released <= 1'b1;
    if (was_released && !clear_n[0])
      was_cleared <= 1'b1;
  end

  always_comb begin
    clear_reached:   cover (was_released && !rst_early_n[0] && !clear_n[0]);
    release_reached: cover (was_cleared && rst_early_n[0] && clear_n[0]);
  end

endmodule
