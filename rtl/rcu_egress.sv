// ============================================================================
// rcu_egress.sv                    Record arbitration and output slice
// ============================================================================

module rcu_egress (
  input  logic        clk,
  input  logic        clear_n,
  input  logic        rst_early_n,
  input  logic        scan_en,

  // Readback records, served first
  input  logic        rb_valid,
  output logic        rb_ready,
  input  logic [63:0] rb_data,

  // Converted results
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data,

  // Result stream
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic        main_valid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        push;
  logic        pop;
  logic        main_load;
  logic        skid_load;
  logic [63:0] record;
  logic        main_clk;
  logic        skid_clk;

  // Arbitration
  assign rb_ready  = ~skid_valid;
  assign res_ready = ~skid_valid & ~rb_valid;
  assign push      = ~skid_valid & (rb_valid | res_valid);
  assign record    = rb_valid ? rb_data : res_data;

  // Output slice
  assign out_valid = main_valid & rst_early_n;
  assign pop       = out_valid & out_ready;
  assign main_load = skid_valid ? (pop | ~main_valid) : (push & (pop | ~main_valid));
  assign skid_load = ~skid_valid & push & main_valid & ~pop;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_load | (main_valid & ~pop);
      skid_valid <= skid_load | (skid_valid & ~main_load);
    end
  end

  rcu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk or negedge clear_n) begin
    if (!clear_n) begin
      out_data <= '0;
    end else begin
      out_data <= skid_valid ? skid_data : record;
    end
  end

  rcu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge clear_n) begin
    if (!clear_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= record;
    end
  end

endmodule
