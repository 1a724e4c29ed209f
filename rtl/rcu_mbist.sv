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
`ifdef RCU_CT512
  output logic        stat_select,
  output logic        stat_write,
  output logic        stat_read,
  output logic [8:0]  test_address,
`else
  output logic [7:0]  test_address,
`endif
  output logic [1:0]  pattern_low,
  output logic [1:0]  pattern_high,
  output logic        mask_high,
  output logic        mask_low,
  output logic        inject_hit,
  output logic        stat_clear,

  // Compare results of the ports
  input  logic [6:0]  mismatch,
  input  logic [15:0] word_a,
  input  logic [15:0] word_b,
  input  logic [15:0] word_c,
  input  logic [15:0] word_d,

  // Register values
  input  logic [15:0] mbist_inject,
`ifdef RCU_CT512
  input  logic        mbist_inject_enable,
`endif
  output logic [15:0] mbist_status,
  output logic [15:0] mbist_fail_at,
  output logic [15:0] mbist_fail_op,
  output logic [15:0] mbist_word
);

`ifdef RCU_CT512
  // Operations 0 to 11775 are presented after edges s + 1 to s + 11776, and
  // the compare of the last one is registered at edge s + 11780.
  localparam logic [13:0] LastCount   = 14'd11779;
`else
  // Operations 0 to 6655 are presented after edges s + 1 to s + 6656, and
  // the compare of the last one is registered at edge s + 6660.
  localparam logic [12:0] LastCount   = 13'd6659;
`endif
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

  // The sequencer runs one operation ahead of the operation registers, so
  // that each operation is decoded from registers alone. A start loads
  // operation 0 into the operation registers and operation 1 here.
  logic [3:0]  element;
`ifdef RCU_CT512
  logic [8:0]  address;
  logic        place;
  logic [3:0]  next_element;
  logic [8:0]  next_address;
`else
  logic [7:0]  address;
  logic        place;
  logic [3:0]  next_element;
  logic [7:0]  next_address;
`endif
  logic        next_place;
  logic        two_places;
  logic        down;
  logic        next_down;
  logic        last_address;
  logic        sequence_clk;

`ifdef RCU_CT512
  // Elements 0 to 11 take all 512 addresses, the write-mask elements the
  // lower 256 alone.
  always_comb begin
    two_places   = ~((element == 4'd0) | (element == 4'd5) | (element == 4'd6) | (element == 4'd11));
    down         = (element == 4'd3) | (element == 4'd4) | (element == 4'd9) | (element == 4'd10);
    next_down    = (element == 4'd2) | (element == 4'd3) | (element == 4'd8) | (element == 4'd9);
    last_address = down ? (address == 9'd0) : (address == ((element < 4'd12) ? 9'd511 : 9'd255));

    next_element = element;
    next_address = address;
    next_place   = place;
    if (test_start) begin
      next_element = 4'd0;
      next_address = 9'd1;
      next_place   = 1'b0;
    end else if (element == ElementNone) begin
      next_place = 1'b0;
    end else if (two_places && !place) begin
      next_place = 1'b1;
    end else begin
      next_place = 1'b0;
      if (last_address) begin
        next_element = element + 4'd1;
        next_address = next_down ? 9'd511 : 9'd0;
      end else if (down) begin
        next_address = address - 9'd1;
      end else begin
        next_address = address + 9'd1;
      end
    end
  end
`else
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
      next_address = 8'd1;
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
`endif

  // Operation decode
  logic       valid;
  logic       read;
  logic       checkerboard;
  logic       invert_low;
  logic       invert_high;
  logic [1:0] value_low;
  logic [1:0] value_high;

  always_comb begin
    valid = element != ElementNone;

    case (element)
      4'd1, 4'd2, 4'd3, 4'd4, 4'd7, 4'd8, 4'd9, 4'd10: read = ~place;
      4'd5, 4'd11:                                     read = 1'b1;
      4'd12, 4'd13, 4'd14:                             read = place;
      default:                                         read = 1'b0;
    endcase

    case (element)
      4'd1, 4'd3, 4'd7, 4'd9: begin
        invert_low  = place;
        invert_high = place;
      end
      4'd2, 4'd4, 4'd8, 4'd10: begin
        invert_low  = ~place;
        invert_high = ~place;
      end
      4'd12: begin
        invert_low  = ~place;
        invert_high = 1'b1;
      end
      4'd13: begin
        invert_low  = 1'b0;
        invert_high = place;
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
    checkerboard = element >= 4'd6;
    value_low    = {invert_low ^ (checkerboard & ~address[0]), invert_low ^ (checkerboard & address[0])};
    value_high   = {invert_high ^ (checkerboard & ~address[0]), invert_high ^ (checkerboard & address[0])};
  end

  rcu_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (test_step),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (sequence_clk)
  );

  logic            operation_sample;
  logic            operation_table;
`ifdef RCU_CT512
  logic            operation_stat;
  logic            operation_write;
  logic            operation_inject;
  logic [3:0]      operation_element;
  logic [8:0]      operation_address;
  logic [3:0][3:0] tag_element;
  logic [3:0][8:0] tag_address;
`else
  logic            operation_write;
  logic            operation_inject;
  logic [3:0]      operation_element;
  logic [7:0]      operation_address;
  logic [3:0][3:0] tag_element;
  logic [3:0][7:0] tag_address;
`endif

`ifdef RCU_CT512
  always_ff @(posedge sequence_clk or negedge clear_n) begin
    if (!clear_n) begin
      element           <= ElementNone;
      address           <= '0;
      place             <= 1'b0;
      operation_sample  <= 1'b0;
      operation_table   <= 1'b0;
      operation_stat    <= 1'b0;
      operation_write   <= 1'b0;
      operation_inject  <= 1'b0;
      operation_element <= '0;
      operation_address <= '0;
      pattern_low       <= '0;
      pattern_high      <= '0;
      mask_high         <= 1'b0;
      mask_low          <= 1'b0;
      stat_clear        <= 1'b0;
      tag_element       <= '0;
      tag_address       <= '0;
    end else begin
      element <= next_element;
      address <= next_address;
      place   <= next_place;

      // Operation as the launch registers take it at the next edge
      if (test_start) begin
        operation_sample  <= 1'b1;
        operation_table   <= 1'b1;
        operation_stat    <= 1'b1;
        operation_write   <= 1'b1;
        operation_inject  <= 1'b0;
        operation_element <= 4'd0;
        operation_address <= 9'd0;
        pattern_low       <= 2'b00;
        pattern_high      <= 2'b00;
        mask_high         <= 1'b1;
        mask_low          <= 1'b1;
        stat_clear        <= 1'b0;
      end else begin
        // The memories of 256 words make no access at the upper addresses.
        // Their selects are gated here, so that every memory input stays
        // launched from a register.
        operation_sample  <= valid & ~address[8];
        operation_table   <= valid & (element < 4'd12);
        operation_stat    <= valid & (element < 4'd12) & ~address[8];
        operation_write   <= valid & ~read;
        operation_inject  <= valid & read & mbist_inject_enable & (element == mbist_inject[12:9]) & (address == mbist_inject[8:0]);
        operation_element <= element;
        operation_address <= address;
        pattern_low       <= value_low;
        pattern_high      <= value_high;
        mask_high         <= (element != 4'd13) & (element != 4'd14);
        mask_low          <= element != 4'd12;
        stat_clear        <= (element == 4'd12) & (address == 9'd0) & ~place;
      end

      // Element and address of each read, up to its compare result
      tag_element[0] <= operation_element;
      tag_address[0] <= operation_address;
      for (int n = 1; n < 4; n++) begin
        tag_element[n] <= tag_element[n - 1];
        tag_address[n] <= tag_address[n - 1];
      end
    end
  end
`else
  always_ff @(posedge sequence_clk or negedge clear_n) begin
    if (!clear_n) begin
      element           <= ElementNone;
      address           <= '0;
      place             <= 1'b0;
      operation_sample  <= 1'b0;
      operation_table   <= 1'b0;
      operation_write   <= 1'b0;
      operation_inject  <= 1'b0;
      operation_element <= '0;
      operation_address <= '0;
      pattern_low       <= '0;
      pattern_high      <= '0;
      mask_high         <= 1'b0;
      mask_low          <= 1'b0;
      stat_clear        <= 1'b0;
      tag_element       <= '0;
      tag_address       <= '0;
    end else begin
      element <= next_element;
      address <= next_address;
      place   <= next_place;

      // Operation as the launch registers take it at the next edge
      if (test_start) begin
        operation_sample  <= 1'b1;
        operation_table   <= 1'b1;
        operation_write   <= 1'b1;
        operation_inject  <= 1'b0;
        operation_element <= 4'd0;
        operation_address <= 8'd0;
        pattern_low       <= 2'b00;
        pattern_high      <= 2'b00;
        mask_high         <= 1'b1;
        mask_low          <= 1'b1;
        stat_clear        <= 1'b0;
      end else begin
        operation_sample  <= valid;
        operation_table   <= valid & (element < 4'd12);
        operation_write   <= valid & ~read;
        operation_inject  <= valid & read & mbist_inject[15] & (element == mbist_inject[11:8]) & (address == mbist_inject[7:0]);
        operation_element <= element;
        operation_address <= address;
        pattern_low       <= value_low;
        pattern_high      <= value_high;
        mask_high         <= (element != 4'd13) & (element != 4'd14);
        mask_low          <= element != 4'd12;
        stat_clear        <= (element == 4'd12) & (address == 8'd0) & ~place;
      end

      // Element and address of each read, up to its compare result
      tag_element[0] <= operation_element;
      tag_address[0] <= operation_address;
      for (int n = 1; n < 4; n++) begin
        tag_element[n] <= tag_element[n - 1];
        tag_address[n] <= tag_address[n - 1];
      end
    end
  end
`endif

  // No test access from the first edge of a reset on, or while scan_en is 1
  logic access;

  assign access        = rst_early_n & ~scan_en;
  assign sample_select = operation_sample & access;
  assign sample_write  = operation_sample & operation_write & access;
  assign sample_read   = operation_sample & ~operation_write & access;
  assign table_select  = operation_table & access;
  assign table_write   = operation_table & operation_write & access;
  assign table_read    = operation_table & ~operation_write & access;
`ifdef RCU_CT512
  assign stat_select   = operation_stat & access;
  assign stat_write    = operation_stat & operation_write & access;
  assign stat_read     = operation_stat & ~operation_write & access;
`endif
  assign test_address  = operation_address;
  assign inject_hit    = operation_inject;

  // ==========================================================================
  // Test time, verdict and first failing read
  // ==========================================================================

`ifdef RCU_CT512
  logic [13:0] count;
`else
  logic [12:0] count;
`endif
  logic        done;
  logic        fail;
  logic [6:0]  fail_memories;
  logic        recorded;
  logic [2:0]  record_memory;
  logic [3:0]  record_element;
`ifdef RCU_CT512
  logic [8:0]  record_address;
  logic [13:0] record_op;
`else
  logic [7:0]  record_address;
  logic [12:0] record_op;
`endif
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
      running        <= 1'b0;
      count          <= '0;
      done           <= 1'b0;
      fail           <= 1'b0;
      fail_memories  <= '0;
      recorded       <= 1'b0;
      record_memory  <= '0;
      record_element <= '0;
      record_address <= '0;
      record_op      <= '0;
    end else if (test_start) begin
      running        <= 1'b1;
      count          <= '0;
      done           <= 1'b0;
      fail           <= 1'b0;
      fail_memories  <= '0;
      recorded       <= 1'b0;
      record_memory  <= '0;
      record_element <= '0;
      record_address <= '0;
      record_op      <= '0;
    end else begin
`ifdef RCU_CT512
      count         <= count + 14'd1;
`else
      count         <= count + 13'd1;
`endif
      fail_memories <= fail_memories | mismatch;

      if (count == LastCount) begin
        running <= 1'b0;
        done    <= 1'b1;
        fail    <= (fail_memories | mismatch) != 7'd0;
      end

      if (any_mismatch && !recorded) begin
        recorded       <= 1'b1;
        record_memory  <= lowest;
        record_element <= tag_element[3];
        record_address <= tag_address[3];
`ifdef RCU_CT512
        record_op      <= count - 14'd4;
`else
        record_op      <= count - 13'd4;
`endif
      end
    end
  end

  assign mbist_done = done;
  assign mbist_fail = fail;

  // ==========================================================================
  // Register values
  // ==========================================================================

  logic [15:0] word;

  always_comb begin
    case (record_memory[2:1])
      2'd0:    word = word_a;
      2'd1:    word = word_b;
      2'd2:    word = word_c;
      default: word = word_d;
    endcase
  end

  assign mbist_status  = {1'b0, fail_memories, 5'd0, fail, done, running};
`ifdef RCU_CT512
  assign mbist_fail_at = {record_memory, record_element, record_address};
  assign mbist_fail_op = {2'd0, record_op};
`else
  assign mbist_fail_at = {1'b0, record_memory, record_element, record_address};
  assign mbist_fail_op = {3'd0, record_op};
`endif
  assign mbist_word    = recorded ? word : 16'd0;

endmodule
