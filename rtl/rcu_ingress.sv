// ============================================================================
// rcu_ingress.sv                   Input slice, tag decode, energy squarers
// ============================================================================

module rcu_ingress (
  input  logic        clk,
  input  logic        clear_n,
  input  logic        rst_early_n,
  input  logic        scan_en,

  // Sample stream
  input  logic [95:0] in_data,
  input  logic [15:0] in_tag,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        clear_busy,

  // Table accesses, straight from the slice
  input  logic        readback_busy,
  output logic        table_valid,
  output logic [13:0] table_tag,
  output logic [63:0] table_data,

  // Transfers after the energy stages
  output logic [95:0] stream_data,
  output logic [13:0] stream_tag,
  output logic [25:0] stream_energy,
  output logic        sample_valid,
  input  logic        sample_ready,
  input  logic        sample_last,
  output logic        pilot_valid,
  input  logic        pilot_ready,
  output logic        config_valid,
  input  logic        config_ready,

  // Memory self-test
  input  logic        stream_hold,
  output logic        slice_busy
);

  localparam logic [1:0] KindData    = 2'b00;
  localparam logic [1:0] KindRanging = 2'b01;
  localparam logic [1:0] KindPilot   = 2'b10;
  localparam logic [1:0] KindConfig  = 2'b11;

  // ==========================================================================
  // Input slice
  // ==========================================================================

  logic        ready_reg;
  logic        accept;
  logic        head_valid;
  logic [15:0] head_tag;
  logic [95:0] head_data;
  logic        skid_valid;
  logic [15:0] skid_tag;
  logic [95:0] skid_data;
  logic        head_pop;
  logic        head_load;
  logic        skid_load;
  logic        skid_next;
  logic        head_clk;
  logic        skid_clk;

  assign in_ready  = ready_reg & rst_early_n & ~stream_hold;
  assign accept    = in_valid & in_ready;
  assign head_load = skid_valid ? (head_pop | ~head_valid) : (accept & (head_pop | ~head_valid));
  assign skid_load = ~skid_valid & accept & head_valid & ~head_pop;
  assign skid_next = skid_load | (skid_valid & ~head_load);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      ready_reg  <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_reg  <= ~skid_next & ~clear_busy;
      head_valid <= head_load | (head_valid & ~head_pop);
      skid_valid <= skid_next;
    end
  end

  rcu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge clear_n) begin
    if (!clear_n) begin
      head_tag  <= '0;
      head_data <= '0;
    end else begin
      head_tag  <= skid_valid ? skid_tag : in_tag;
      head_data <= skid_valid ? skid_data : in_data;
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
      skid_tag  <= '0;
      skid_data <= '0;
    end else begin
      skid_tag  <= in_tag;
      skid_data <= in_data;
    end
  end

  // ==========================================================================
  // Head decode
  // ==========================================================================

  // Table accesses leave from the head, so that a table write reaches the
  // memory launch registers two edges after it is accepted. Everything else
  // passes the two energy stages in order.
  logic head_config;
  logic head_drop;
  logic head_table_write;
  logic head_table_read;
  logic head_fast;
  logic fast_free;
  logic stage1_free;
  logic stage1_readback;
  logic stage2_readback;
  logic stage1_ranging;
  logic stage2_ranging;
  logic ranging_held;

  assign head_config      = head_tag[15:14] == KindConfig;
  assign head_drop        = (head_tag[15:14] == KindData) | (head_config & (head_tag[13:12] == 2'b11));
  assign head_table_write = head_config & (head_tag[13:12] == 2'b10);
  assign head_table_read  = head_config & (head_tag[13:12] == 2'b01) & (head_tag[11:10] == 2'b01);
  assign head_fast        = head_table_write | head_table_read;

  // A table access waits behind a ranging transfer that waits for the sample
  // memories, or that will once the transfer ahead of it completes the
  // opportunity, since it would otherwise reach the opportunity in
  // correlation. Readbacks leave in request order.
  assign ranging_held = (stage2_ranging & ~sample_ready) | (stage1_ranging & (~sample_ready | (stage2_ranging & sample_last)));
  assign fast_free    = ~ranging_held & (head_table_write | ~(readback_busy | stage1_readback | stage2_readback));

  assign head_pop = head_valid & (head_drop | (head_fast ? fast_free : stage1_free));

  assign table_valid = head_valid & head_fast & fast_free;
  assign table_tag   = head_tag[13:0];
  assign table_data  = head_data[63:0];

  // ==========================================================================
  // Energy stages
  // ==========================================================================

  logic             stage1_valid;
  logic [15:0]      stage1_tag;
  logic [95:0]      stage1_data;
  logic [7:0][10:0] stage1_high;
  logic [7:0][11:0] stage1_cross;
  logic [7:0][11:0] stage1_low;
  logic             stage1_load;
  logic             stage1_clk;
  logic [7:0][10:0] part_high;
  logic [7:0][11:0] part_cross;
  logic [7:0][11:0] part_low;
  logic [25:0]      energy_sum;

  logic             stage2_valid;
  logic [15:0]      stage2_tag;
  logic             stage2_take;
  logic             stage2_free;
  logic             stage2_load;
  logic             stage2_clk;
  logic             stage2_ready;

  assign stage1_load = head_pop & ~head_drop & ~head_fast;
  assign stage1_free = ~stage1_valid | stage2_free;
  assign stage2_load = stage1_valid & stage2_free;
  assign stage2_free = ~stage2_valid | stage2_take;

  // Squares in three parts: with x = 64 h + l, x * x = 4096 h h + 128 h l + l l
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic signed [5:0] high;
      logic        [5:0] low;
      logic signed [6:0] low_signed;

      high          = head_data[95 - 12 * n -: 6];
      low           = head_data[89 - 12 * n -: 6];
      low_signed    = {1'b0, low};
      part_high[n]  = 11'(high * high);
      part_cross[n] = 12'(high * low_signed);
      part_low[n]   = 12'(low * low);
    end
  end

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= stage1_load | (stage1_valid & ~stage2_free);
      stage2_valid <= stage2_load | (stage2_valid & ~stage2_take);
    end
  end

  rcu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_tag    <= '0;
      stage1_data   <= '0;
      stage1_high   <= '0;
      stage1_cross  <= '0;
      stage1_low    <= '0;
    end else begin
      stage1_tag    <= head_tag;
      stage1_data   <= head_data;
      stage1_high   <= part_high;
      stage1_cross  <= part_cross;
      stage1_low    <= part_low;
    end
  end

  always_comb begin
    energy_sum = '0;
    for (int n = 0; n < 8; n++) begin
      energy_sum = energy_sum + {3'd0, stage1_high[n], 12'd0} + {{7{stage1_cross[n][11]}}, stage1_cross[n], 7'd0} + 26'(stage1_low[n]);
    end
  end

  rcu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge clear_n) begin
    if (!clear_n) begin
      stage2_tag    <= '0;
      stream_data   <= '0;
      stream_energy <= '0;
    end else begin
      stage2_tag    <= stage1_tag;
      stream_data   <= stage1_data;
      stream_energy <= energy_sum;
    end
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  assign stage1_readback = stage1_valid & (stage1_tag[15:12] == 4'b1101);
  assign stage2_readback = stage2_valid & (stage2_tag[15:12] == 4'b1101);
  assign stage1_ranging  = stage1_valid & (stage1_tag[15:14] == KindRanging);
  assign stage2_ranging  = stage2_valid & (stage2_tag[15:14] == KindRanging);

  // Data transfers and empty operations never leave the head
  always_comb begin
    case (stage2_tag[15:14])
      KindRanging: stage2_ready = sample_ready;
      KindPilot:   stage2_ready = pilot_ready;
      default:     stage2_ready = config_ready;
    endcase
  end

  assign stream_tag   = stage2_tag[13:0];
  assign stage2_take  = stage2_valid & stage2_ready;
  assign sample_valid = stage2_valid & (stage2_tag[15:14] == KindRanging);
  assign pilot_valid  = stage2_valid & (stage2_tag[15:14] == KindPilot);
  assign config_valid = stage2_valid & (stage2_tag[15:14] == KindConfig);

  assign slice_busy = head_valid | skid_valid | stage1_valid | stage2_valid;

endmodule
