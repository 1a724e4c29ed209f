// ============================================================================
// rcu_tb.sv                        Top-level testbench of rcu
// ============================================================================

`timescale 1ns/1ps

module rcu_tb;

  logic         clk;
  logic         rst_n;
  logic [95:0]  in_data;
  logic [15:0]  in_tag;
  logic         in_valid;
  logic         in_ready;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_ready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;
  logic         armed;
  int           assertion_failures;

  rcu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_data      (in_data),
    .in_tag       (in_tag),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  rcu_bench bench (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_data      (in_data),
    .in_tag       (in_tag),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .checks_armed (armed),
    .failures     (assertion_failures)
  );

  rcu_handshake_checks checks (
    .clk          (clk),
    .rst_n        (rst_n),
    .armed        (armed),
    .in_data      (in_data),
    .in_tag       (in_tag),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .failures     (assertion_failures)
  );

endmodule
