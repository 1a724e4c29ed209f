// ============================================================================
// rcu_mbist.sv                     Memory self-test sequencer and verdict
// ============================================================================

module rcu_mbist (
  input  logic        clk,
  input  logic        clear_n,
  input  logic        rst_early_n,
  input  logic        scan_en,

  // Test ports
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  // Block state for the idle rule
  input  logic        status_loading,
  input  logic        status_full,
  input  logic        det_idle,
  input  logic        report_running,
  input  logic        first_held,
  input  logic        pilots_busy,
  input  logic        clear_busy,
  input  logic        slice_busy,
  input  logic        readback_busy,
  input  logic        code_valid,
  input  logic        result_busy,
  input  logic        out_valid,
  output logic        stream_hold,

  // Operations to the launch registers and the ports
  output logic        test_step,
  output logic        test_start,
  output logic        sample_select,
  output logic        sample_write,
  output logic        sample_read,
  output logic        table_select,
  output logic        table_write,
  output logic        table_read,
  output logic [7:0]  test_address,
  output logic [1:0]  pattern_low,
  output logic [1:0]  pattern_high,
  output logic        mask_high,
  output logic        mask_low,
  output logic        inject_hit,
  output logic        stat_clear,

  // Compare results of the ports
  input  logic [6:0]  mismatch,
  input  logic [47:0] word_a,
  input  logic [47:0] word_b,
  input  logic [63:0] word_c,
  input  logic [63:0] word_d,

  // Register values
  input  logic [15:0] mbist_inject,
  output logic [15:0] mbist_status,
  output logic [15:0] mbist_fail_at,
  output logic [15:0] mbist_fail_op,
  output logic [63:0] mbist_word
);

  // Operations 0 to 6655 are presented after edges s + 1 to s + 6656, and
  // the compare of the last one is registered at edge s + 6660.
  localparam logic [12:0] LastCount   = 13'd6659;
  localparam logic [3:0]  ElementNone = 4'd15;

  // ==========================================================================
  // Start request
  // ==========================================================================

  logic start_sample;
  logic request;
  logic running;
  logic block_idle;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      start_sample <= 1'b0;
      request      <= 1'b0;
    end else begin
      start_sample <= mbist_start;
      request      <= mbist_start & ~start_sample;
    end
  end

  // Idle rule
  assign block_idle = ~status_loading
                    & ~status_full
                    & det_idle
                    & ~report_running
                    & ~first_held
                    & ~pilots_busy
                    & ~clear_busy
                    & ~slice_busy
                    & ~readback_busy
                    & ~code_valid
                    & ~result_busy
                    & ~out_valid;

  assign test_start  = request & block_idle & ~running;
  assign test_step   = test_start | running;
  assign stream_hold = request | running;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [3:0]  element;
  logic [7:0]  address;
  logic        place;
  logic [12:0] count;
  logic [3:0]  next_element;
  logic [7:0]  next_address;
  logic        next_place;
  logic        two_places;
  logic        down;
  logic        next_down;
  logic        last_address;
  logic        sequence_clk;

  always_comb begin
    two_places   = ~((element == 4'd0) | (element == 4'd5) | (element == 4'd6) | (element == 4'd11));
    down         = (element == 4'd3) | (element == 4'd4) | (element == 4'd9) | (element == 4'd10);
    next_down    = (element == 4'd2) | (element == 4'd3) | (element == 4'd8) | (element == 4'd9);
    last_address = down ? (address == 8'd0) : (address == 8'd255);

    next_element = element;
    next_address = address;
    next_place   = place;
    if (test_start) begin
      next_element = 4'd0;
      next_address = 8'd0;
      next_place   = 1'b0;
    end else if (element == ElementNone) begin
      next_place = 1'b0;
    end else if (two_places && !place) begin
      next_place = 1'b1;
    end else begin
      next_place = 1'b0;
      if (last_address) begin
        next_element = element + 4'd1;
        next_address = next_down ? 8'd255 : 8'd0;
      end else if (down) begin
        next_address = address - 8'd1;
      end else begin
        next_address = address + 8'd1;
      end
    end
  end

  // Operation decode of the next position
  logic       next_valid;
  logic       next_read;
  logic       next_checker;
  logic       invert_low;
  logic       invert_high;
  logic [1:0] next_pattern_low;
  logic [1:0] next_pattern_high;
  logic       next_mask_high;
  logic       next_mask_low;

  always_comb begin
    next_valid = next_element != ElementNone;

    case (next_element)
      4'd1, 4'd2, 4'd3, 4'd4, 4'd7, 4'd8, 4'd9, 4'd10: next_read = ~next_place;
      4'd5, 4'd11:                                     next_read = 1'b1;
      4'd12, 4'd13, 4'd14:                             next_read = next_place;
      default:                                         next_read = 1'b0;
    endcase

    case (next_element)
      4'd1, 4'd3, 4'd7, 4'd9: begin
        invert_low  = next_place;
        invert_high = next_place;
      end
      4'd2, 4'd4, 4'd8, 4'd10: begin
        invert_low  = ~next_place;
        invert_high = ~next_place;
      end
      4'd12: begin
        invert_low  = ~next_place;
        invert_high = 1'b1;
      end
      4'd13: begin
        invert_low  = 1'b0;
        invert_high = next_place;
      end
      4'd14: begin
        invert_low  = 1'b1;
        invert_high = 1'b1;
      end
      default: begin
        invert_low  = 1'b0;
        invert_high = 1'b0;
      end
    endcase

    // Values {odd, even} of the bits of each half, with bit i of C at
    // address a equal to i[0] XOR a[0]
    next_checker      = next_element >= 4'd6;
    next_pattern_low  = {invert_low ^ (next_checker & ~next_address[0]), invert_low ^ (next_checker & next_address[0])};
    next_pattern_high = {invert_high ^ (next_checker & ~next_address[0]), invert_high ^ (next_checker & next_address[0])};

    next_mask_high = next_element != 4'd13 && next_element != 4'd14;
    next_mask_low  = next_element != 4'd12;
  end

  rcu_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (test_step),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (sequence_clk)
  );

  logic       operation_sample;
  logic       operation_table;
  logic       operation_write;
  logic       operation_inject;
  logic [3:0][3:0] tag_element;
  logic [3:0][7:0] tag_address;

  always_ff @(posedge sequence_clk or negedge clear_n) begin
    if (!clear_n) begin
      running          <= 1'b0;
      count            <= '0;
      element          <= ElementNone;
      address          <= '0;
      place            <= 1'b0;
      operation_sample <= 1'b0;
      operation_table  <= 1'b0;
      operation_write  <= 1'b0;
      operation_inject <= 1'b0;
      pattern_low      <= '0;
      pattern_high     <= '0;
      mask_high        <= 1'b0;
      mask_low         <= 1'b0;
      stat_clear       <= 1'b0;
      tag_element      <= '0;
      tag_address      <= '0;
    end else begin
      if (test_start) begin
        running <= 1'b1;
        count   <= '0;
      end else begin
        count <= count + 13'd1;
        if (count == LastCount) begin
          running <= 1'b0;
        end
      end

      element <= next_element;
      address <= next_address;
      place   <= next_place;

      // Operation as the launch registers take it at the next edge
      operation_sample <= next_valid;
      operation_table  <= next_valid & (next_element < 4'd12);
      operation_write  <= next_valid & ~next_read;
      operation_inject <= next_valid & next_read & mbist_inject[15] & (next_element == mbist_inject[11:8]) & (next_address == mbist_inject[7:0]);
      pattern_low      <= next_pattern_low;
      pattern_high     <= next_pattern_high;
      mask_high        <= next_mask_high;
      mask_low         <= next_mask_low;
      stat_clear       <= (next_element == 4'd12) & (next_address == 8'd0) & ~next_place;

      // Element and address of each read, up to its compare result
      tag_element[0] <= element;
      tag_address[0] <= address;
      for (int n = 1; n < 4; n++) begin
        tag_element[n] <= tag_element[n - 1];
        tag_address[n] <= tag_address[n - 1];
      end
    end
  end

  // No test access from the first edge of a reset on, or while scan_en is 1
  logic access;

  assign access        = rst_early_n & ~scan_en;
  assign sample_select = operation_sample & access;
  assign sample_write  = operation_sample & operation_write & access;
  assign sample_read   = operation_sample & ~operation_write & access;
  assign table_select  = operation_table & access;
  assign table_write   = operation_table & operation_write & access;
  assign table_read    = operation_table & ~operation_write & access;
  assign test_address  = address;
  assign inject_hit    = operation_inject;

  // ==========================================================================
  // Verdict and first failing read
  // ==========================================================================

  logic        done;
  logic        fail;
  logic [6:0]  fail_memories;
  logic        recorded;
  logic [2:0]  record_memory;
  logic [3:0]  record_element;
  logic [7:0]  record_address;
  logic [12:0] record_op;
  logic [2:0]  lowest;
  logic        any_mismatch;
  logic        record_clk;

  assign any_mismatch = mismatch != 7'd0;

  always_comb begin
    lowest = 3'd0;
    for (int m = 6; m >= 0; m--) begin
      if (mismatch[m]) begin
        lowest = 3'(m);
      end
    end
  end

  rcu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (test_step),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (record_clk)
  );

  // The compare of operation j is seen while count is j + 4
  always_ff @(posedge record_clk or negedge clear_n) begin
    if (!clear_n) begin
      done           <= 1'b0;
      fail           <= 1'b0;
      fail_memories  <= '0;
      recorded       <= 1'b0;
      record_memory  <= '0;
      record_element <= '0;
      record_address <= '0;
      record_op      <= '0;
    end else if (test_start) begin
      done           <= 1'b0;
      fail           <= 1'b0;
      fail_memories  <= '0;
      recorded       <= 1'b0;
      record_memory  <= '0;
      record_element <= '0;
      record_address <= '0;
      record_op      <= '0;
    end else begin
      fail_memories <= fail_memories | mismatch;

      if (count == LastCount) begin
        done <= 1'b1;
        fail <= (fail_memories | mismatch) != 7'd0;
      end

      if (any_mismatch && !recorded) begin
        recorded       <= 1'b1;
        record_memory  <= lowest;
        record_element <= tag_element[3];
        record_address <= tag_address[3];
        record_op      <= count - 13'd4;
      end
    end
  end

  assign mbist_done = done;
  assign mbist_fail = fail;

  // ==========================================================================
  // Register values
  // ==========================================================================

  logic [63:0] word;

  always_comb begin
    case (record_memory[2:1])
      2'd0:    word = {16'd0, word_a};
      2'd1:    word = {16'd0, word_b};
      2'd2:    word = word_c;
      default: word = word_d;
    endcase
  end

  assign mbist_status  = {1'b0, fail_memories, 5'd0, fail, done, running};
  assign mbist_fail_at = {1'b0, record_memory, record_element, record_address};
  assign mbist_fail_op = {3'd0, record_op};
  assign mbist_word    = recorded ? word : 64'd0;

endmodule
