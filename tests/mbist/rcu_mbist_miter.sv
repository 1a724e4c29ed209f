// ============================================================================
// rcu_mbist_miter.sv               Self-test controller against a mutated copy
// ============================================================================

module rcu_mbist_group #(
  parameter bit MUTANT = 1'b0,
  parameter bit PORTS  = 1'b1
) (
  input  logic                 clk,
  input  logic                 clear_n,
  input  logic                 rst_early_n,
  input  logic                 scan_en,
  input  logic                 mbist_start,
  input  logic [11:0]          block_state,
  input  logic [15:0]          mbist_inject,
  input  logic [5:0]           mbist_inject_bit,
  input  logic [1:0]           mbist_word_select,
  input  logic [1:0][47:0]     capture_a,
  input  logic [1:0][47:0]     capture_b,
  input  logic [1:0][63:0]     capture_c,
  input  logic [0:0][63:0]     capture_d,
  input  logic [6:0]           free_mismatch,
  input  logic [3:0][15:0]     free_word,

  output logic                 mbist_done,
  output logic                 mbist_fail,
  output logic                 stream_hold,
  output logic                 test_step,
  output logic                 test_start,
  output logic                 sample_select,
  output logic                 sample_write,
  output logic                 sample_read,
  output logic                 table_select,
  output logic                 table_write,
  output logic                 table_read,
  output logic [7:0]           test_address,
  output logic [1:0]           pattern_low,
  output logic [1:0]           pattern_high,
  output logic                 mask_high,
  output logic                 mask_low,
  output logic                 inject_hit,
  output logic                 stat_clear,
  output logic [15:0]          mbist_status,
  output logic [15:0]          mbist_fail_at,
  output logic [15:0]          mbist_fail_op,
  output logic [15:0]          mbist_word,
  output logic [3:0]           capture_strobe,
  output logic [6:0]           mismatch,
  output logic [3:0][15:0]     word,

  // State for the invariants
  output logic [63:0]          control_state,
  output logic [3:0][82:0]     port_state,
  output logic [3:0]           operation_element,
  output logic [3:0][3:0]      tag_element,
  output logic                 operation_write,
  output logic [2:0]           stage_read
);

  // ==========================================================================
  // Controller
  // ==========================================================================

  if (MUTANT) begin : g_mbist
    rcu_mbist_mutant u_mbist (
      .clk            (clk),
      .clear_n        (clear_n),
      .rst_early_n    (rst_early_n),
      .scan_en        (scan_en),
      .mbist_start    (mbist_start),
      .mbist_done     (mbist_done),
      .mbist_fail     (mbist_fail),
      .status_loading (block_state[0]),
      .status_full    (block_state[1]),
      .det_idle       (block_state[2]),
      .report_running (block_state[3]),
      .first_held     (block_state[4]),
      .pilots_busy    (block_state[5]),
      .clear_busy     (block_state[6]),
      .slice_busy     (block_state[7]),
      .readback_busy  (block_state[8]),
      .code_valid     (block_state[9]),
      .result_busy    (block_state[10]),
      .out_valid      (block_state[11]),
      .stream_hold    (stream_hold),
      .test_step      (test_step),
      .test_start     (test_start),
      .sample_select  (sample_select),
      .sample_write   (sample_write),
      .sample_read    (sample_read),
      .table_select   (table_select),
      .table_write    (table_write),
      .table_read     (table_read),
      .test_address   (test_address),
      .pattern_low    (pattern_low),
      .pattern_high   (pattern_high),
      .mask_high      (mask_high),
      .mask_low       (mask_low),
      .inject_hit     (inject_hit),
      .stat_clear     (stat_clear),
      .mismatch       (mismatch),
      .word_a         (word[0]),
      .word_b         (word[1]),
      .word_c         (word[2]),
      .word_d         (word[3]),
      .mbist_inject   (mbist_inject),
      .mbist_status   (mbist_status),
      .mbist_fail_at  (mbist_fail_at),
      .mbist_fail_op  (mbist_fail_op),
      .mbist_word     (mbist_word)
    );
  end else begin : g_mbist
    rcu_mbist u_mbist (
      .clk            (clk),
      .clear_n        (clear_n),
      .rst_early_n    (rst_early_n),
      .scan_en        (scan_en),
      .mbist_start    (mbist_start),
      .mbist_done     (mbist_done),
      .mbist_fail     (mbist_fail),
      .status_loading (block_state[0]),
      .status_full    (block_state[1]),
      .det_idle       (block_state[2]),
      .report_running (block_state[3]),
      .first_held     (block_state[4]),
      .pilots_busy    (block_state[5]),
      .clear_busy     (block_state[6]),
      .slice_busy     (block_state[7]),
      .readback_busy  (block_state[8]),
      .code_valid     (block_state[9]),
      .result_busy    (block_state[10]),
      .out_valid      (block_state[11]),
      .stream_hold    (stream_hold),
      .test_step      (test_step),
      .test_start     (test_start),
      .sample_select  (sample_select),
      .sample_write   (sample_write),
      .sample_read    (sample_read),
      .table_select   (table_select),
      .table_write    (table_write),
      .table_read     (table_read),
      .test_address   (test_address),
      .pattern_low    (pattern_low),
      .pattern_high   (pattern_high),
      .mask_high      (mask_high),
      .mask_low       (mask_low),
      .inject_hit     (inject_hit),
      .stat_clear     (stat_clear),
      .mismatch       (mismatch),
      .word_a         (word[0]),
      .word_b         (word[1]),
      .word_c         (word[2]),
      .word_d         (word[3]),
      .mbist_inject   (mbist_inject),
      .mbist_status   (mbist_status),
      .mbist_fail_at  (mbist_fail_at),
      .mbist_fail_op  (mbist_fail_op),
      .mbist_word     (mbist_word)
    );
  end

  // ==========================================================================
  // Compare ports, wired as in the block top
  // ==========================================================================

  // Without the ports the compare results are free inputs, which shows
  // what the controller alone would let through.
  if (PORTS) begin : g_ports
    rcu_mbist_port #(.WIDTH(48), .MEMORIES(2), .FIRST(0)) u_mbist_a (
      .clk            (clk),
      .clear_n        (clear_n),
      .rst_early_n    (rst_early_n),
      .scan_en        (scan_en),
      .test_step      (test_step),
      .test_start     (test_start),
      .read           (sample_read),
      .pattern_low    (pattern_low),
      .pattern_high   (pattern_high),
      .inject_hit     (inject_hit),
      .inject_memory  (mbist_inject[14:12]),
      .inject_bit     (mbist_inject_bit),
      .capture        (capture_a),
      .capture_strobe (capture_strobe[0]),
      .mismatch       (mismatch[1:0]),
      .word_select    (mbist_word_select),
      .word_slice     (word[0])
    );

    rcu_mbist_port #(.WIDTH(48), .MEMORIES(2), .FIRST(2)) u_mbist_b (
      .clk            (clk),
      .clear_n        (clear_n),
      .rst_early_n    (rst_early_n),
      .scan_en        (scan_en),
      .test_step      (test_step),
      .test_start     (test_start),
      .read           (sample_read),
      .pattern_low    (pattern_low),
      .pattern_high   (pattern_high),
      .inject_hit     (inject_hit),
      .inject_memory  (mbist_inject[14:12]),
      .inject_bit     (mbist_inject_bit),
      .capture        (capture_b),
      .capture_strobe (capture_strobe[1]),
      .mismatch       (mismatch[3:2]),
      .word_select    (mbist_word_select),
      .word_slice     (word[1])
    );

    rcu_mbist_port #(.WIDTH(64), .MEMORIES(2), .FIRST(4)) u_mbist_c (
      .clk            (clk),
      .clear_n        (clear_n),
      .rst_early_n    (rst_early_n),
      .scan_en        (scan_en),
      .test_step      (test_step),
      .test_start     (test_start),
      .read           (table_read),
      .pattern_low    (pattern_low),
      .pattern_high   (pattern_high),
      .inject_hit     (inject_hit),
      .inject_memory  (mbist_inject[14:12]),
      .inject_bit     (mbist_inject_bit),
      .capture        (capture_c),
      .capture_strobe (capture_strobe[2]),
      .mismatch       (mismatch[5:4]),
      .word_select    (mbist_word_select),
      .word_slice     (word[2])
    );

    rcu_mbist_port #(.WIDTH(64), .MEMORIES(1), .FIRST(6)) u_mbist_d (
      .clk            (clk),
      .clear_n        (clear_n),
      .rst_early_n    (rst_early_n),
      .scan_en        (scan_en),
      .test_step      (test_step),
      .test_start     (test_start),
      .read           (table_read),
      .pattern_low    (pattern_low),
      .pattern_high   (pattern_high),
      .inject_hit     (inject_hit),
      .inject_memory  (mbist_inject[14:12]),
      .inject_bit     (mbist_inject_bit),
      .capture        (capture_d),
      .capture_strobe (capture_strobe[3]),
      .mismatch       (mismatch[6]),
      .word_select    (mbist_word_select),
      .word_slice     (word[3])
    );

    // Port registers, with the word of the first failing read
    assign port_state[0] = 83'({g_ports.u_mbist_a.stage_read, g_ports.u_mbist_a.stage_low,
                                g_ports.u_mbist_a.stage_high, g_ports.u_mbist_a.stage_inject,
                                g_ports.u_mbist_a.loaded, g_ports.u_mbist_a.word});
    assign port_state[1] = 83'({g_ports.u_mbist_b.stage_read, g_ports.u_mbist_b.stage_low,
                                g_ports.u_mbist_b.stage_high, g_ports.u_mbist_b.stage_inject,
                                g_ports.u_mbist_b.loaded, g_ports.u_mbist_b.word});
    assign port_state[2] = 83'({g_ports.u_mbist_c.stage_read, g_ports.u_mbist_c.stage_low,
                                g_ports.u_mbist_c.stage_high, g_ports.u_mbist_c.stage_inject,
                                g_ports.u_mbist_c.loaded, g_ports.u_mbist_c.word});
    assign port_state[3] = 83'({g_ports.u_mbist_d.stage_read, g_ports.u_mbist_d.stage_low,
                                g_ports.u_mbist_d.stage_high, g_ports.u_mbist_d.stage_inject,
                                g_ports.u_mbist_d.loaded, g_ports.u_mbist_d.word});

    assign stage_read = g_ports.u_mbist_a.stage_read | g_ports.u_mbist_b.stage_read
                      | g_ports.u_mbist_c.stage_read | g_ports.u_mbist_d.stage_read;
  end else begin : g_free
    assign capture_strobe  = '0;
    assign mismatch        = free_mismatch;
    assign word            = free_word;
    assign port_state      = '0;
    assign stage_read      = '0;
  end

  // ==========================================================================
  // Controller state
  // ==========================================================================

  // Registers that no output shows directly
  assign control_state = {g_mbist.u_mbist.start_sample, g_mbist.u_mbist.request,
                          g_mbist.u_mbist.element, g_mbist.u_mbist.address,
                          g_mbist.u_mbist.place, g_mbist.u_mbist.operation_sample,
                          g_mbist.u_mbist.operation_table, g_mbist.u_mbist.operation_write,
                          g_mbist.u_mbist.tag_address, g_mbist.u_mbist.count,
                          g_mbist.u_mbist.recorded};

  assign operation_element = g_mbist.u_mbist.operation_element;
  assign tag_element       = g_mbist.u_mbist.tag_element;
  assign operation_write   = g_mbist.u_mbist.operation_write;

endmodule

// ============================================================================
// Miter
// ============================================================================

module rcu_mbist_miter #(
  parameter bit PORTS = 1'b1
) (
  input  logic                 clk,
  input  logic                 clear_n,
  input  logic                 rst_early_n,
  input  logic                 scan_en,
  input  logic                 mbist_start,
  input  logic [11:0]          block_state,
  input  logic [15:0]          mbist_inject,
  input  logic [5:0]           mbist_inject_bit,
  input  logic [1:0]           mbist_word_select,
  input  logic [1:0][47:0]     capture_a,
  input  logic [1:0][47:0]     capture_b,
  input  logic [1:0][63:0]     capture_c,
  input  logic [0:0][63:0]     capture_d,
  input  logic [6:0]           free_mismatch,
  input  logic [3:0][15:0]     free_word
);

  logic             done[2];
  logic             fail[2];
  logic             stream_hold[2];
  logic             test_step[2];
  logic             test_start[2];
  logic             sample_select[2];
  logic             sample_write[2];
  logic             sample_read[2];
  logic             table_select[2];
  logic             table_write[2];
  logic             table_read[2];
  logic [7:0]       test_address[2];
  logic [1:0]       pattern_low[2];
  logic [1:0]       pattern_high[2];
  logic             mask_high[2];
  logic             mask_low[2];
  logic             inject_hit[2];
  logic             stat_clear[2];
  logic [15:0]      status[2];
  logic [15:0]      fail_at[2];
  logic [15:0]      fail_op[2];
  logic [15:0]      fail_word[2];
  logic [3:0]       capture_strobe[2];
  logic [6:0]       mismatch[2];
  logic [3:0][15:0] word[2];
  logic [63:0]      control_state[2];
  logic [3:0][82:0] port_state[2];
  logic [3:0]       operation_element[2];
  logic [3:0][3:0]  tag_element[2];
  logic             operation_write[2];
  logic [2:0]       stage_read[2];

  // Copy 0 original, copy 1 mutated, on the same inputs
  for (genvar c = 0; c < 2; c++) begin : g_copy
    rcu_mbist_group #(.MUTANT(c == 1), .PORTS(PORTS)) u_group (
      .clk               (clk),
      .clear_n           (clear_n),
      .rst_early_n       (rst_early_n),
      .scan_en           (scan_en),
      .mbist_start       (mbist_start),
      .block_state       (block_state),
      .mbist_inject      (mbist_inject),
      .mbist_inject_bit  (mbist_inject_bit),
      .mbist_word_select (mbist_word_select),
      .capture_a         (capture_a),
      .capture_b         (capture_b),
      .capture_c         (capture_c),
      .capture_d         (capture_d),
      .free_mismatch     (free_mismatch),
      .free_word         (free_word),
      .mbist_done        (done[c]),
      .mbist_fail        (fail[c]),
      .stream_hold       (stream_hold[c]),
      .test_step         (test_step[c]),
      .test_start        (test_start[c]),
      .sample_select     (sample_select[c]),
      .sample_write      (sample_write[c]),
      .sample_read       (sample_read[c]),
      .table_select      (table_select[c]),
      .table_write       (table_write[c]),
      .table_read        (table_read[c]),
      .test_address      (test_address[c]),
      .pattern_low       (pattern_low[c]),
      .pattern_high      (pattern_high[c]),
      .mask_high         (mask_high[c]),
      .mask_low          (mask_low[c]),
      .inject_hit        (inject_hit[c]),
      .stat_clear        (stat_clear[c]),
      .mbist_status      (status[c]),
      .mbist_fail_at     (fail_at[c]),
      .mbist_fail_op     (fail_op[c]),
      .mbist_word        (fail_word[c]),
      .capture_strobe    (capture_strobe[c]),
      .mismatch          (mismatch[c]),
      .word              (word[c]),
      .control_state     (control_state[c]),
      .port_state        (port_state[c]),
      .operation_element (operation_element[c]),
      .tag_element       (tag_element[c]),
      .operation_write   (operation_write[c]),
      .stage_read        (stage_read[c])
    );
  end

  // ==========================================================================
  // Start from reset
  // ==========================================================================

  // Both copies start in the reset that the block's reset pipeline gives,
  // with the clock low, so that every clock gate latch is open and the same
  // in both. Every input is free from then on.
  logic first;

  rcu_formal_start u_start (
    .first (first)
  );

  always_comb begin
    if (first) begin
      assume (!clk);
      assume (!clear_n);
      assume (!rst_early_n);
    end
  end

  // ==========================================================================
  // Outputs equal in every step
  // ==========================================================================

  always_comb begin
    mbist_done_equal:     assert (done[0] == done[1]);
    mbist_fail_equal:     assert (fail[0] == fail[1]);
    stream_hold_equal:    assert (stream_hold[0] == stream_hold[1]);
    test_step_equal:      assert (test_step[0] == test_step[1]);
    test_start_equal:     assert (test_start[0] == test_start[1]);
    sample_select_equal:  assert (sample_select[0] == sample_select[1]);
    sample_write_equal:   assert (sample_write[0] == sample_write[1]);
    sample_read_equal:    assert (sample_read[0] == sample_read[1]);
    table_select_equal:   assert (table_select[0] == table_select[1]);
    table_write_equal:    assert (table_write[0] == table_write[1]);
    table_read_equal:     assert (table_read[0] == table_read[1]);
    test_address_equal:   assert (test_address[0] == test_address[1]);
    pattern_low_equal:    assert (pattern_low[0] == pattern_low[1]);
    pattern_high_equal:   assert (pattern_high[0] == pattern_high[1]);
    mask_high_equal:      assert (mask_high[0] == mask_high[1]);
    mask_low_equal:       assert (mask_low[0] == mask_low[1]);
    inject_hit_equal:     assert (inject_hit[0] == inject_hit[1]);
    stat_clear_equal:     assert (stat_clear[0] == stat_clear[1]);
    mbist_status_equal:   assert (status[0] == status[1]);
    mbist_fail_at_equal:  assert (fail_at[0] == fail_at[1]);
    mbist_fail_op_equal:  assert (fail_op[0] == fail_op[1]);
    mbist_word_equal:     assert (fail_word[0] == fail_word[1]);
    capture_strobe_equal: assert (capture_strobe[0] == capture_strobe[1]);
    mismatch_equal:       assert (mismatch[0] == mismatch[1]);
    word_slice_equal:     assert (word[0] == word[1]);
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // The copies differ only in operation_element after a start, and then in
  // the element tags that follow it down the pipeline. Each differing value
  // belongs to an operation that no port compares, so no mismatch records
  // it.
  always_comb begin
    invariant_control_state: assert (control_state[0] == control_state[1]);
    invariant_port_state:    assert (port_state[0] == port_state[1]);

    if (operation_element[0] != operation_element[1]) begin
      invariant_element_written: assert (operation_write[0]);
    end

    if (tag_element[0][0] != tag_element[1][0]) begin
      invariant_tag_0_not_read: assert (!stage_read[0][0]);
    end
    if (tag_element[0][1] != tag_element[1][1]) begin
      invariant_tag_1_not_read: assert (!stage_read[0][1]);
    end
    if (tag_element[0][2] != tag_element[1][2]) begin
      invariant_tag_2_not_read: assert (!stage_read[0][2]);
    end
  end

  if (PORTS) begin : g_port_invariants
    always_comb begin
      if (tag_element[0][3] != tag_element[1][3]) begin
        invariant_tag_3_not_compared: assert (mismatch[0] == '0);
      end
    end
  end

  // ==========================================================================
  // Reach of the change
  // ==========================================================================

  // The cover run shows that a start happens and that the copies' elements
  // do differ, up to the last tag, so that the proof is not met vacuously.
  always_comb begin
    test_started:      cover (test_start[0]);
    element_differs:   cover (operation_element[0] != operation_element[1]);
    last_tag_differs:  cover (tag_element[0][3] != tag_element[1][3]);
  end

endmodule
