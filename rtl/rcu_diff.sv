// ============================================================================
// rcu_diff.sv                      Conjugate products of adjacent subcarriers
// ============================================================================

module rcu_diff (
  input  logic            clk,
  input  logic            clear_n,
  input  logic            rst_early_n,
  input  logic            scan_en,

  input  logic            opp_start,

  // Sample memory reads
  output logic            read_valid,
  output logic [7:0]      read_address,
  output logic            read_capture,
  input  logic [3:0][47:0] read_data,
  output logic            samples_done,

  // Products
  output logic            product_valid,
  input  logic            product_ready,
  output logic [11:0]     product_re,
  output logic [11:0]     product_im
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // One tile takes 26 steps: steps 0 to 23 form the 24 products of its three
  // pairs, one a step. Subcarrier 4t+2 is read at step 5 and 4t+3 at step 13,
  // and the next tile's 4t+4 and 4t+5 at steps 21 and 23. Each read is
  // captured two steps later, at the last step of the pair before it, so
  // the previous and current words never change under a pair. A stall stops
  // the product steps, and the macro output holds between reads, so a stall
  // between a read and its capture loses nothing.
  logic        go;
  logic        advance;
  logic        running;
  logic        prologue;
  logic [4:0]  step;
  logic [5:0]  tile;
  logic [4:0]  pass;
  logic [5:0]  next_tile;
  logic        last_tile;
  logic        step_valid;
  logic        read_late;
  logic        tile_clk;

  // Steps without a product go on while the output waits, so the two idle
  // steps of a tile are hidden behind a stall.
  assign go        = ~product_valid | product_ready;
  assign advance   = running & (go | prologue | (step > 5'd23));
  assign next_tile = (tile == 6'd35) ? 6'd0 : tile + 6'd1;
  assign last_tile = ~prologue & (pass == 5'd31) & (tile == 6'd35);
  assign read_late = ~last_tile & ((step == 5'd21) | (step == 5'd23));

  assign read_valid   = advance & ((step == 5'd5) | (step == 5'd13) | read_late);
  assign read_capture = advance & ((step == 5'd7) | (step == 5'd15) | (~last_tile & ((step == 5'd23) | (step == 5'd25))));
  assign samples_done = advance & last_tile & (step == 5'd15);
  assign step_valid   = running & go & ~prologue & (step <= 5'd23);

  always_comb begin
    case (step)
      5'd5:    read_address = {tile, 2'd2};
      5'd13:   read_address = {tile, 2'd3};
      5'd21:   read_address = {next_tile, 2'd0};
      default: read_address = {next_tile, 2'd1};
    endcase
  end

  // The first tile of an opportunity starts at step 21 of a tile before it
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      running <= 1'b0;
      step    <= '0;
    end else if (opp_start) begin
      running <= 1'b1;
      step    <= 5'd21;
    end else if (advance) begin
      if (step == 5'd25) begin
        step <= '0;
      end else begin
        step <= step + 5'd1;
      end

      if (last_tile && step == 5'd23) begin
        running <= 1'b0;
      end
    end
  end

  rcu_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (opp_start | (advance & (step == 5'd25))),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk or negedge clear_n) begin
    if (!clear_n) begin
      prologue <= 1'b0;
      tile     <= '0;
      pass     <= '0;
    end else if (opp_start) begin
      prologue <= 1'b1;
      tile     <= 6'd35;
      pass     <= 5'd31;
    end else begin
      tile     <= next_tile;
      prologue <= 1'b0;
      if (!prologue && tile == 6'd35) begin
        pass <= pass + 5'd1;
      end else if (prologue) begin
        pass <= '0;
      end
    end
  end

  // ==========================================================================
  // Previous subcarrier
  // ==========================================================================

  logic [3:0][47:0] previous;
  logic             previous_clk;

  rcu_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge clear_n) begin
    if (!clear_n) begin
      previous <= '0;
    end else begin
      previous <= read_data;
    end
  end

  // ==========================================================================
  // Complex multiplier
  // ==========================================================================

  logic               pipe_clk;
  logic [1:0]         antenna;
  logic               symbol;
  logic [23:0]        sample_first;
  logic [23:0]        sample_second;

  logic               operand_valid;
  logic signed [11:0] i1;
  logic signed [11:0] q1;
  logic signed [11:0] i2;
  logic signed [11:0] q2;

  logic               part_valid;
  logic signed [23:0] part_ii;
  logic signed [23:0] part_qq;
  logic signed [23:0] part_qi;
  logic signed [23:0] part_iq;

  logic               raw_valid;
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [13:0] raw_re;
  logic signed [13:0] raw_im;
  logic signed [12:0] scaled_re;
  logic signed [12:0] scaled_im;

  // Product q of a pair takes antenna q / 2 and symbol q mod 2
  assign antenna       = step[2:1];
  assign symbol        = step[0];
  assign sample_first  = symbol ? previous[antenna][47:24] : previous[antenna][23:0];
  assign sample_second = symbol ? read_data[antenna][47:24] : read_data[antenna][23:0];

  rcu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (pipe_clk)
  );

  // Operands
  always_ff @(posedge pipe_clk or negedge clear_n) begin
    if (!clear_n) begin
      operand_valid <= 1'b0;
      i1            <= '0;
      q1            <= '0;
      i2            <= '0;
      q2            <= '0;
    end else begin
      operand_valid <= step_valid;
      i1            <= sample_first[23:12];
      q1            <= sample_first[11:0];
      i2            <= sample_second[23:12];
      q2            <= sample_second[11:0];
    end
  end

  // Products
  always_ff @(posedge pipe_clk or negedge clear_n) begin
    if (!clear_n) begin
      part_valid <= 1'b0;
      part_ii    <= '0;
      part_qq    <= '0;
      part_qi    <= '0;
      part_iq    <= '0;
    end else begin
      part_valid <= operand_valid;
      part_ii    <= i2 * i1;
      part_qq    <= q2 * q1;
      part_qi    <= q2 * i1;
      part_iq    <= i2 * q1;
    end
  end

  // Sums; bits below 11 cannot change the rounded value
  assign sum_re = 25'(part_ii) + 25'(part_qq);
  assign sum_im = 25'(part_qi) - 25'(part_iq);

  always_ff @(posedge pipe_clk or negedge clear_n) begin
    if (!clear_n) begin
      raw_valid <= 1'b0;
      raw_re    <= '0;
      raw_im    <= '0;
    end else begin
      raw_valid <= part_valid;
      raw_re    <= sum_re[24:11];
      raw_im    <= sum_im[24:11];
    end
  end

  // Rounding half up: (x + 2048) >> 12 is (x >> 12) plus bit 11 of x
  assign scaled_re = raw_re[13:1] + 13'(raw_re[0]);
  assign scaled_im = raw_im[13:1] + 13'(raw_im[0]);

  always_ff @(posedge pipe_clk or negedge clear_n) begin
    if (!clear_n) begin
      product_valid <= 1'b0;
      product_re    <= '0;
      product_im    <= '0;
    end else begin
      product_valid <= raw_valid;
      product_re    <= (scaled_re > 13'sd2047) ? 12'h7ff : (scaled_re < -13'sd2048) ? 12'h800 : scaled_re[11:0];
      product_im    <= (scaled_im > 13'sd2047) ? 12'h7ff : (scaled_im < -13'sd2048) ? 12'h800 : scaled_im[11:0];
    end
  end

endmodule
