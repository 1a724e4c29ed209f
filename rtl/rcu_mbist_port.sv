// ============================================================================
// rcu_mbist_port.sv                Self-test compare of one memory group
// ============================================================================

module rcu_mbist_port #(
  parameter int WIDTH    = 48,
  parameter int MEMORIES = 2,
  parameter int FIRST    = 0
) (
  input  logic                           clk,
  input  logic                           clear_n,
  input  logic                           rst_early_n,
  input  logic                           scan_en,

  // Operation from the sequencer
  input  logic                           test_step,
  input  logic                           test_start,
  input  logic                           read,
  input  logic [1:0]                     pattern_low,
  input  logic [1:0]                     pattern_high,
  input  logic                           inject_hit,
  input  logic [2:0]                     inject_memory,
  input  logic [5:0]                     inject_bit,

  // Capture registers of the group
  input  logic [MEMORIES-1:0][WIDTH-1:0] capture,
  output logic                           capture_strobe,

  // Results
  output logic [MEMORIES-1:0]            mismatch,
  output logic [WIDTH-1:0]               word
);

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Stage 0 loads with the launch registers, stage 1 with the memory's
  // edge and stage 2 with the capture registers.
  logic [2:0]      stage_read;
  logic [2:0][1:0] stage_low;
  logic [2:0][1:0] stage_high;
  logic [2:0]      stage_inject;
  logic            loaded;
  logic            port_clk;

  rcu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (test_step),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (port_clk)
  );

  assign capture_strobe = stage_read[1];

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [WIDTH-1:0]                expected;
  logic [WIDTH-1:0]                flip;
  logic [MEMORIES-1:0]             failing;
  logic [MEMORIES-1:0][WIDTH-1:0]  difference;
  logic                            load;
  logic [WIDTH-1:0]                failing_word;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      expected[i] = (i < 24) ? stage_low[2][i % 2] : stage_high[2][i % 2];
      flip[i]     = inject_bit == 6'(i);
    end
  end

  for (genvar m = 0; m < MEMORIES; m++) begin : g_compare
    logic hit;

    assign hit           = stage_inject[2] & (inject_memory == 3'(FIRST + m));
    assign difference[m] = capture[m] ^ expected ^ (hit ? flip : '0);
    assign failing[m]    = stage_read[2] & (difference[m] != '0);
  end

  // Lowest memory of the group first
  always_comb begin
    failing_word = capture[MEMORIES - 1];
    for (int m = MEMORIES - 1; m >= 0; m--) begin
      if (failing[m]) begin
        failing_word = capture[m];
      end
    end
  end

  assign load = ~loaded & (failing != '0);

  always_ff @(posedge port_clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_read   <= '0;
      stage_low    <= '0;
      stage_high   <= '0;
      stage_inject <= '0;
      mismatch     <= '0;
      loaded       <= 1'b0;
    end else begin
      stage_read[0]   <= read;
      stage_low[0]    <= pattern_low;
      stage_high[0]   <= pattern_high;
      stage_inject[0] <= inject_hit;
      stage_read[2:1]   <= stage_read[1:0];
      stage_low[2:1]    <= stage_low[1:0];
      stage_high[2:1]   <= stage_high[1:0];
      stage_inject[2:1] <= stage_inject[1:0];
      mismatch <= failing;
      if (test_start) begin
        loaded <= 1'b0;
      end else if (load) begin
        loaded <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Word of the first failing read
  // ==========================================================================

  logic word_clk;

  rcu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge clear_n) begin
    if (!clear_n) begin
      word <= '0;
    end else begin
      word <= failing_word;
    end
  end

endmodule
