// ============================================================================
// rcu_handshake_checks.sv          Stream handshake assertions for rcu
// ============================================================================

`timescale 1ns/1ps

module rcu_handshake_checks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic [95:0]  in_data,
  input  logic [15:0]  in_tag,
  input  logic         in_valid,
  input  logic         in_ready,
  input  logic [63:0]  out_data,
  input  logic         out_valid,
  input  logic         out_ready,
  input  logic         mbist_done,
  input  logic         mbist_fail,
  output int           failures
);

  initial failures = 0;

  // Result held until taken
  result_held: assert property (
    @(posedge clk) disable iff (!rst_n || !armed)
      out_valid && !out_ready |=> out_valid && $stable(out_data)
  ) else begin
    failures++;
    $error("out_valid or out_data changed while out_valid was 1 and out_ready 0 (section 2)");
  end

  // Controls known after the first reset
  controls_known: assert property (
    @(posedge clk) disable iff (!armed)
      !$isunknown({in_ready, out_valid})
  ) else begin
    failures++;
    $error("in_ready or out_valid unknown after reset");
  end

  result_known: assert property (
    @(posedge clk) disable iff (!armed)
      out_valid |-> !$isunknown(out_data)
  ) else begin
    failures++;
    $error("out_data unknown while out_valid is 1");
  end

  // The bench holds its own transfer until taken
  sample_held: assert property (
    @(posedge clk) disable iff (!rst_n || !armed)
      in_valid && !in_ready |=> in_valid && $stable({in_tag, in_data})
  ) else begin
    failures++;
    $error("bench: in_valid or the transfer changed before it was taken");
  end

  // Self-test outputs from the edge after the first clear, which comes just after edge k + 1
  logic settled = 1'b0;

  always @(negedge clk)
    settled <= armed;

  self_test_known: assert property (
    @(posedge clk) disable iff (!settled)
      !$isunknown({mbist_done, mbist_fail})
  ) else begin
    failures++;
    $error("mbist_done or mbist_fail unknown after reset");
  end

  fail_needs_done: assert property (
    @(posedge clk) disable iff (!settled)
      mbist_fail |-> mbist_done
  ) else begin
    failures++;
    $error("mbist_fail 1 while mbist_done is 0 (section 10.2)");
  end

endmodule
