// ============================================================================
// rcu_corr_seq.sv                  Pass, product and entry schedule
// ============================================================================

module rcu_corr_seq #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   clear_n,
  input  logic                   rst_early_n,
  input  logic                   scan_en,

  // Opportunity start and context
  input  logic                   opp_complete,
  input  logic                   det_idle,
  input  logic [15:0]            threshold,
  input  logic [15:0]            ranging_target,
  input  logic [33:0]            energy,
  input  logic                   table_write,
  output logic                   opp_start,
  output logic [15:0]            opp_threshold,
  output logic [15:0]            opp_target,
  output logic [33:0]            opp_energy,
  output logic                   opp_flag,

  // Products and sign bytes
  input  logic                   product_valid,
  output logic                   product_ready,
  input  logic [11:0]            product_re,
  input  logic [11:0]            product_im,
  input  logic                   sign_valid,
  output logic                   sign_ready,
  input  logic [7:0]             sign_byte,

  // Pass hand-over
  output logic                   pass_valid,
  input  logic                   pass_ready,
  output logic                   pass_bank,
  output logic [4:0]             pass_index,
  output logic                   pass_last,
  input  logic                   bank_release,
  input  logic                   release_bank,

  // Lane slots
  output logic                   lane_issue,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][3:0]  lane_entry,
  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0][12:0] lane_operand_i,
  output logic [LANES-1:0][12:0] lane_operand_q
);

  // ==========================================================================
  // Start and context
  // ==========================================================================

  logic        correlating;
  logic        start_now;
  logic        context_clk;
  logic        pass_end;
  logic [4:0]  issue_pass;

  assign start_now = opp_complete & ~correlating & det_idle;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      opp_start   <= 1'b0;
      correlating <= 1'b0;
    end else begin
      opp_start <= start_now;
      if (start_now) begin
        correlating <= 1'b1;
      end else if (pass_end && issue_pass == 5'd31) begin
        correlating <= 1'b0;
      end
    end
  end

  rcu_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start_now),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge clear_n) begin
    if (!clear_n) begin
      opp_threshold <= '0;
      opp_target    <= '0;
      opp_energy    <= '0;
    end else begin
      opp_threshold <= threshold;
      opp_target    <= ranging_target;
      opp_energy    <= energy;
    end
  end

  // Table flag
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      opp_flag <= 1'b0;
    end else if (start_now) begin
      opp_flag <= 1'b0;
    end else if (table_write && correlating) begin
      opp_flag <= 1'b1;
    end
  end

  // ==========================================================================
  // Product window
  // ==========================================================================

  // The head holds the product of the first slot in this cycle and the tail
  // the one after it, since the lanes of one cycle can straddle two products.
  logic        head_valid;
  logic [11:0] head_re;
  logic [11:0] head_im;
  logic [7:0]  head_sign;
  logic        head_first;
  logic        head_last;
  logic        tail_valid;
  logic [11:0] tail_re;
  logic [11:0] tail_im;
  logic [7:0]  tail_sign;
  logic        tail_first;
  logic        tail_last;

  logic        fill_active;
  logic [2:0]  fill_step;
  logic [6:0]  fill_pair;
  logic [4:0]  fill_pass;
  logic        fill_first;
  logic        fill_last;

  logic [2:0]  offset;
  logic [3:0]  span;
  logic        bank;
  logic        bank_free;
  logic        need_tail;
  logic        can_issue;
  logic        consume;
  logic        head_after;
  logic        tail_after;
  logic        take;
  logic        take_head;
  logic        take_tail;
  logic        head_clk;
  logic        tail_clk;
  logic        fill_clk;
  logic [1:0]  bank_done;
  logic [1:0]  bank_handed;

  // Issue decision
  assign bank      = issue_pass[0];
  assign bank_free = ~bank_done[bank] & ~bank_handed[bank];
  assign span      = {1'b0, offset} + 4'(LANES);
  assign need_tail = (span > 4'd8) & ~head_last;
  assign can_issue = correlating & head_valid & (~need_tail | tail_valid) & bank_free;
  assign consume   = can_issue & span[3];
  assign pass_end  = consume & head_last;

  // Window fill
  assign head_after = consume ? tail_valid : head_valid;
  assign tail_after = tail_valid & ~consume;
  assign take       = fill_active & product_valid & sign_valid & ~(head_after & tail_after);
  assign take_head  = take & ~head_after;
  assign take_tail  = take & head_after;

  assign product_ready = take;
  assign sign_ready    = take & (fill_step == 3'd7);

  assign fill_first = (fill_pair == 7'd0) & (fill_step == 3'd0);
  assign fill_last  = (fill_pair == 7'd107) & (fill_step == 3'd7);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_after | take_head;
      tail_valid <= tail_after | take_tail;
    end
  end

  rcu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (consume | take_head),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge clear_n) begin
    if (!clear_n) begin
      head_re    <= '0;
      head_im    <= '0;
      head_sign  <= '0;
      head_first <= 1'b0;
      head_last  <= 1'b0;
    end else if (take_head) begin
      head_re    <= product_re;
      head_im    <= product_im;
      head_sign  <= sign_byte;
      head_first <= fill_first;
      head_last  <= fill_last;
    end else begin
      head_re    <= tail_re;
      head_im    <= tail_im;
      head_sign  <= tail_sign;
      head_first <= tail_first;
      head_last  <= tail_last;
    end
  end

  rcu_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (take_tail),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge clear_n) begin
    if (!clear_n) begin
      tail_re    <= '0;
      tail_im    <= '0;
      tail_sign  <= '0;
      tail_first <= 1'b0;
      tail_last  <= 1'b0;
    end else begin
      tail_re    <= product_re;
      tail_im    <= product_im;
      tail_sign  <= sign_byte;
      tail_first <= fill_first;
      tail_last  <= fill_last;
    end
  end

  // Fill position
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      fill_step <= '0;
    end else if (start_now) begin
      fill_step <= '0;
    end else if (take) begin
      fill_step <= fill_step + 3'd1;
    end
  end

  rcu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (start_now | (take & (fill_step == 3'd7))),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge clear_n) begin
    if (!clear_n) begin
      fill_active <= 1'b0;
      fill_pair   <= '0;
      fill_pass   <= '0;
    end else if (start_now) begin
      fill_active <= 1'b1;
      fill_pair   <= '0;
      fill_pass   <= '0;
    end else if (fill_pair == 7'd107) begin
      fill_pair <= '0;
      fill_pass <= fill_pass + 5'd1;
      if (fill_pass == 5'd31) begin
        fill_active <= 1'b0;
      end
    end else begin
      fill_pair <= fill_pair + 7'd1;
    end
  end

  // ==========================================================================
  // Lane slots
  // ==========================================================================

  // Lane l takes slot offset + l; slots past 7 fall on the tail product
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0]  slot;
      logic        use_tail;
      logic [11:0] value_re;
      logic [11:0] value_im;
      logic [7:0]  value_sign;
      logic        negate;

      slot       = {1'b0, offset} + 4'(l);
      use_tail   = slot[3];
      value_re   = use_tail ? tail_re : head_re;
      value_im   = use_tail ? tail_im : head_im;
      value_sign = use_tail ? tail_sign : head_sign;
      negate     = value_sign[slot[2:0]];

      lane_valid[l]     = can_issue & ~(use_tail & head_last);
      lane_entry[l]     = {bank, slot[2:0]};
      lane_first[l]     = use_tail ? tail_first : head_first;
      lane_operand_i[l] = negate ? -{value_re[11], value_re} : {value_re[11], value_re};
      lane_operand_q[l] = negate ? -{value_im[11], value_im} : {value_im[11], value_im};
    end
  end

  assign lane_issue = can_issue;

  // Slot offset
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      offset <= '0;
    end else if (start_now || pass_end) begin
      offset <= '0;
    end else if (can_issue) begin
      offset <= span[2:0];
    end
  end

  // ==========================================================================
  // Banks and hand-over
  // ==========================================================================

  logic       last_write;
  logic       last_bank;
  logic [4:0] handover_pass;
  logic       handover;
  logic       pass_step;
  logic       pass_clk;

  // The lanes write the last slots one edge after they are issued
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      last_write <= 1'b0;
      last_bank  <= 1'b0;
    end else begin
      last_write <= pass_end;
      last_bank  <= bank;
    end
  end

  assign pass_valid = bank_done[handover_pass[0]];
  assign pass_bank  = handover_pass[0];
  assign pass_index = handover_pass;
  assign pass_last  = handover_pass == 5'd31;
  assign handover   = pass_valid & pass_ready;

  // Pass counts and bank states
  assign pass_step = start_now | pass_end | last_write | handover | bank_release;

  rcu_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_step),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge clear_n) begin
    if (!clear_n) begin
      issue_pass <= '0;
    end else if (start_now) begin
      issue_pass <= '0;
    end else if (pass_end) begin
      issue_pass <= issue_pass + 5'd1;
    end
  end

  always_ff @(posedge pass_clk or negedge clear_n) begin
    if (!clear_n) begin
      bank_done     <= '0;
      bank_handed   <= '0;
      handover_pass <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (last_write && last_bank == 1'(b)) begin
          bank_done[b] <= 1'b1;
        end else if (handover && pass_bank == 1'(b)) begin
          bank_done[b] <= 1'b0;
        end

        if (handover && pass_bank == 1'(b)) begin
          bank_handed[b] <= 1'b1;
        end else if (bank_release && release_bank == 1'(b)) begin
          bank_handed[b] <= 1'b0;
        end
      end

      if (start_now) begin
        handover_pass <= '0;
      end else if (handover) begin
        handover_pass <= handover_pass + 5'd1;
      end
    end
  end

endmodule
