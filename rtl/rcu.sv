// ============================================================================
// rcu.sv                           Lubango-RCU top level
// ============================================================================

module rcu #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // Sample stream
  input  logic [95:0] in_data,
  input  logic [15:0] in_tag,
  input  logic        in_valid,
  output logic        in_ready,

  // Result stream
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Memory self-test
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst_early_n;
  logic clear_n;

  rcu_reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (rst_early_n),
    .clear_n     (clear_n)
  );

  // ==========================================================================
  // Memory self-test operations
  // ==========================================================================

  // Driven by the self-test controller at the end of this file
  logic        stream_hold;
  logic        test_step;
  logic        test_start;
  logic        sample_select;
  logic        sample_write;
  logic        sample_read;
  logic        table_select;
  logic        table_write;
  logic        table_read;
`ifdef RCU_CT512
  logic        stat_select;
  logic        stat_write;
  logic        stat_read;
  logic [8:0]  test_address;
`else
  logic [7:0]  test_address;
`endif
  logic [1:0]  pattern_low;
  logic [1:0]  pattern_high;
  logic        test_mask_high;
  logic        test_mask_low;
  logic        inject_hit;
  logic        stat_clear;
  logic        sample_capture;
  logic        table_capture;
  logic [15:0] mbist_status;
  logic [15:0] mbist_fail_at;
  logic [15:0] mbist_fail_op;
  logic [15:0] mbist_word;
  logic [1:0]  mbist_word_select;

  // ==========================================================================
  // Ingress and registers
  // ==========================================================================

  logic        slice_busy;
  logic [15:0] mbist_inject;
  logic [5:0]  mbist_inject_bit;
`ifdef RCU_CT512
  logic        mbist_inject_enable;
`endif
  logic        clear_busy;
  logic        readback_busy;
  logic        table_valid;
  logic [13:0] table_tag;
  logic [63:0] table_data;
  logic [95:0] stream_data;
  logic [13:0] stream_tag;
  logic [25:0] stream_energy;
  logic        sample_valid;
  logic        sample_ready;
  logic        sample_last;
  logic        pilot_valid;
  logic        pilot_ready;
  logic        config_valid;
  logic        config_ready;

  rcu_ingress u_ingress (
    .clk           (clk),
    .clear_n       (clear_n),
    .rst_early_n   (rst_early_n),
    .scan_en       (scan_en),
    .in_data       (in_data),
    .in_tag        (in_tag),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .clear_busy    (clear_busy),
    .readback_busy (readback_busy),
    .table_valid   (table_valid),
    .table_tag     (table_tag),
    .table_data    (table_data),
    .stream_data   (stream_data),
    .stream_tag    (stream_tag),
    .stream_energy (stream_energy),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_last   (sample_last),
    .pilot_valid   (pilot_valid),
    .pilot_ready   (pilot_ready),
    .config_valid  (config_valid),
    .config_ready  (config_ready),
    .stream_hold   (stream_hold),
    .slice_busy    (slice_busy)
  );

  logic        code_valid;
  logic        code_write;
  logic        code_memory;
  logic [7:0]  code_word;
  logic [63:0] code_data;
  logic        code_resp_valid;
  logic [63:0] code_resp_data;
  logic        report_valid;
  logic        report_ready;
  logic [15:0] report_target;
  logic        stat_valid;
  logic        stat_ready;
  logic [7:0]  stat_user;
  logic        stat_half;
  logic        stat_resp_valid;
  logic [31:0] stat_resp_data;
  logic [1:0]  lone_count;
  logic        report_running;
  logic        first_held;
  logic        broken;
  logic        status_loading;
  logic        status_full;
  logic        opp_start;
  logic [15:0] threshold;
  logic [15:0] ranging_target;
  logic        rb_valid;
  logic        rb_ready;
  logic [63:0] rb_data;

  rcu_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk              (clk),
    .clear_n          (clear_n),
    .rst_early_n      (rst_early_n),
    .scan_en          (scan_en),
    .table_valid      (table_valid),
    .table_tag        (table_tag),
    .table_data       (table_data),
    .readback_busy    (readback_busy),
    .config_valid     (config_valid),
    .config_ready     (config_ready),
    .config_tag       (stream_tag),
    .config_data      (stream_data[15:0]),
    .code_valid       (code_valid),
    .code_write       (code_write),
    .code_memory      (code_memory),
    .code_word        (code_word),
    .code_data        (code_data),
    .code_resp_valid  (code_resp_valid),
    .code_resp_data   (code_resp_data),
    .report_valid     (report_valid),
    .report_ready     (report_ready),
    .report_target    (report_target),
    .stat_valid       (stat_valid),
    .stat_ready       (stat_ready),
    .stat_user        (stat_user),
    .stat_half        (stat_half),
    .stat_resp_valid  (stat_resp_valid),
    .stat_resp_data   (stat_resp_data),
    .lone_count       (lone_count),
    .report_running   (report_running),
    .first_held       (first_held),
    .broken           (broken),
    .status_loading   (status_loading),
    .status_full      (status_full),
    .opp_start        (opp_start),
    .threshold        (threshold),
    .ranging_target   (ranging_target),
    .mbist_status     (mbist_status),
    .mbist_fail_at    (mbist_fail_at),
    .mbist_fail_op    (mbist_fail_op),
    .mbist_word       (mbist_word),
    .mbist_word_select (mbist_word_select),
    .mbist_inject     (mbist_inject),
    .mbist_inject_bit (mbist_inject_bit),
`ifdef RCU_CT512
    .mbist_inject_enable (mbist_inject_enable),
`endif
    .rb_valid         (rb_valid),
    .rb_ready         (rb_ready),
    .rb_data          (rb_data)
  );

  // ==========================================================================
  // Correlation core
  // ==========================================================================

  logic                   read_valid;
  logic [7:0]             read_address;
  logic                   read_capture;
  logic [3:0][47:0]       read_data;
  logic                   samples_done;
  logic                   opp_complete;
  logic [33:0]            energy;

  rcu_sample_buf u_sample (
    .clk            (clk),
    .clear_n        (clear_n),
    .rst_early_n    (rst_early_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_symbol  (stream_tag[8]),
    .sample_index   (stream_tag[7:0]),
    .sample_data    (stream_data),
    .sample_energy  (stream_energy),
    .sample_last    (sample_last),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .read_capture   (read_capture),
    .read_data      (read_data),
    .samples_done   (samples_done),
    .opp_start      (opp_start),
    .opp_complete   (opp_complete),
    .opp_energy     (energy),
    .status_loading (status_loading),
    .status_full    (status_full),
    .broken         (broken),
    .test_select    (sample_select),
    .test_write     (sample_write),
`ifdef RCU_CT512
    .test_address   (test_address[7:0]),
`else
    .test_address   (test_address),
`endif
    .test_pattern   (pattern_low),
    .test_mask_high (test_mask_high),
    .test_mask_low  (test_mask_low),
    .test_capture   (sample_capture)
  );

  logic                   product_valid;
  logic                   product_ready;
  logic [11:0]            product_re;
  logic [11:0]            product_im;

  rcu_diff u_diff (
    .clk           (clk),
    .clear_n       (clear_n),
    .rst_early_n   (rst_early_n),
    .scan_en       (scan_en),
    .opp_start     (opp_start),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_capture  (read_capture),
    .read_data     (read_data),
    .samples_done  (samples_done),
    .product_valid (product_valid),
    .product_ready (product_ready),
    .product_re    (product_re),
    .product_im    (product_im)
  );

  logic                   sign_valid;
  logic                   sign_ready;
  logic [7:0]             sign_byte;
`ifdef RCU_CT512
  logic [63:0]            code_capture;
`else
  logic [1:0][63:0]       code_capture;
`endif

  rcu_sign_fetch u_sign (
    .clk             (clk),
    .clear_n         (clear_n),
    .rst_early_n     (rst_early_n),
    .scan_en         (scan_en),
    .code_valid      (code_valid),
    .code_write      (code_write),
    .code_memory     (code_memory),
    .code_word       (code_word),
    .code_data       (code_data),
    .code_resp_valid (code_resp_valid),
    .code_resp_data  (code_resp_data),
    .opp_start       (opp_start),
    .sign_valid      (sign_valid),
    .sign_ready      (sign_ready),
    .sign_byte       (sign_byte),
    .test_select     (table_select),
    .test_write      (table_write),
    .test_address    (test_address),
    .test_pattern    (pattern_low),
    .test_capture    (table_capture),
    .capture_data    (code_capture)
  );

  logic                   det_idle;
  logic [15:0]            opp_threshold;
  logic [15:0]            opp_target;
  logic [33:0]            opp_energy;
  logic                   opp_flag;
  logic                   pass_valid;
  logic                   pass_ready;
  logic                   pass_bank;
  logic [4:0]             pass_index;
  logic                   pass_last;
  logic                   bank_release;
  logic                   release_bank;
  logic                   lane_issue;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][3:0]  lane_next_entry;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0][12:0] lane_operand_i;
  logic [LANES-1:0][12:0] lane_operand_q;

  rcu_corr_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk            (clk),
    .clear_n        (clear_n),
    .rst_early_n    (rst_early_n),
    .scan_en        (scan_en),
    .opp_complete   (opp_complete),
    .det_idle       (det_idle),
    .threshold      (threshold),
    .ranging_target (ranging_target),
    .energy         (energy),
    .table_write    (code_write),
    .opp_start      (opp_start),
    .opp_threshold  (opp_threshold),
    .opp_target     (opp_target),
    .opp_energy     (opp_energy),
    .opp_flag       (opp_flag),
    .product_valid  (product_valid),
    .product_ready  (product_ready),
    .product_re     (product_re),
    .product_im     (product_im),
    .sign_valid     (sign_valid),
    .sign_ready     (sign_ready),
    .sign_byte      (sign_byte),
    .pass_valid     (pass_valid),
    .pass_ready     (pass_ready),
    .pass_bank      (pass_bank),
    .pass_index     (pass_index),
    .pass_last      (pass_last),
    .bank_release   (bank_release),
    .release_bank   (release_bank),
    .lane_issue     (lane_issue),
    .lane_valid     (lane_valid),
    .lane_entry     (lane_next_entry),
    .lane_first     (lane_first),
    .lane_operand_i (lane_operand_i),
    .lane_operand_q (lane_operand_q)
  );

  // Copies of each lane's read select, two for I and two for Q, so that
  // each copy drives eleven columns. Six copies of seven or eight columns
  // left trees of the same depth in the layout and cost 1.3 mW more. The
  // detector's entry selects take the same column groups.
  localparam int SELECT_COPIES = 4;

  logic [LANES-1:0][SELECT_COPIES-1:0][3:0] lane_read_select_low;
  logic [LANES-1:0][SELECT_COPIES-1:0][3:0] lane_read_select_high;
  logic [LANES-1:0]                         lane_write_valid;
  logic [LANES-1:0][3:0]                    lane_write_entry;
  logic [LANES-1:0][43:0]                   lane_write_data;
  logic [LANES-1:0][43:0]                   lane_read_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rcu_lane #(
      .SELECT_COPIES (SELECT_COPIES)
    ) u_lane (
      .clk              (clk),
      .clear_n          (clear_n),
      .rst_early_n      (rst_early_n),
      .scan_en          (scan_en),
      .issue            (lane_issue),
      .next_valid       (lane_valid[lane]),
      .next_entry       (lane_next_entry[lane]),
      .next_first       (lane_first[lane]),
      .next_operand_i   (lane_operand_i[lane]),
      .next_operand_q   (lane_operand_q[lane]),
      .read_select_low  (lane_read_select_low[lane]),
      .read_select_high (lane_read_select_high[lane]),
      .write_valid      (lane_write_valid[lane]),
      .write_entry      (lane_write_entry[lane]),
      .write_data       (lane_write_data[lane]),
      .read_data        (lane_read_data[lane])
    );
  end

  logic [SELECT_COPIES-1:0][7:0]            det_read_select0;
  logic [SELECT_COPIES-1:0][7:0]            det_read_select1;
  logic [43:0]                              det_read_data0;
  logic [43:0]                              det_read_data1;

  rcu_acc_file #(
    .LANES         (LANES),
    .SELECT_COPIES (SELECT_COPIES)
  ) u_file (
    .clk                   (clk),
    .clear_n               (clear_n),
    .rst_early_n           (rst_early_n),
    .scan_en               (scan_en),
    .lane_read_select_low  (lane_read_select_low),
    .lane_read_select_high (lane_read_select_high),
    .lane_write_valid      (lane_write_valid),
    .lane_write_entry      (lane_write_entry),
    .lane_write_data       (lane_write_data),
    .lane_read_data        (lane_read_data),
    .det_read_select0      (det_read_select0),
    .det_read_select1      (det_read_select1),
    .det_read_data0        (det_read_data0),
    .det_read_data1        (det_read_data1)
  );

  // ==========================================================================
  // Detector, CINR and results
  // ==========================================================================

  logic                   det_valid;
  logic                   det_ready;
  logic                   det_summary;
  logic [7:0]             det_code;
  logic                   det_flag;
  logic [23:0]            det_magnitude;
  logic [15:0]            det_angle;
  logic [15:0]            det_target;
  logic [8:0]             det_count;
  logic [33:0]            det_energy;

  rcu_detector #(
    .SELECT_COPIES (SELECT_COPIES)
  ) u_det (
    .clk              (clk),
    .clear_n          (clear_n),
    .rst_early_n      (rst_early_n),
    .scan_en          (scan_en),
    .opp_start        (opp_start),
    .opp_threshold    (opp_threshold),
    .opp_energy       (opp_energy),
    .opp_target       (opp_target),
    .opp_flag         (opp_flag),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_bank        (pass_bank),
    .pass_index       (pass_index),
    .pass_last        (pass_last),
    .bank_release     (bank_release),
    .release_bank     (release_bank),
    .det_idle         (det_idle),
    .det_read_select0 (det_read_select0),
    .det_read_select1 (det_read_select1),
    .det_read_data0   (det_read_data0),
    .det_read_data1   (det_read_data1),
    .det_valid        (det_valid),
    .det_ready        (det_ready),
    .det_summary      (det_summary),
    .det_code         (det_code),
    .det_flag         (det_flag),
    .det_magnitude    (det_magnitude),
    .det_angle        (det_angle),
    .det_target       (det_target),
    .det_count        (det_count),
    .det_energy       (det_energy)
  );

  logic                   cinr_valid;
  logic                   cinr_ready;
  logic [7:0]             cinr_user;
  logic [31:0]            cinr_power;
  logic [31:0]            cinr_residual;
  logic [15:0]            cinr_target;
  logic                   pilots_busy;
  logic [63:0]            stat_capture;

  rcu_cinr u_cinr (
    .clk             (clk),
    .clear_n         (clear_n),
    .rst_early_n     (rst_early_n),
    .scan_en         (scan_en),
    .pilot_valid     (pilot_valid),
    .pilot_ready     (pilot_ready),
    .pilot_user      (stream_tag[7:0]),
    .pilot_second    (stream_tag[8]),
    .pilot_data      (stream_data),
    .pilot_energy    (stream_energy),
    .report_valid    (report_valid),
    .report_ready    (report_ready),
    .report_target   (report_target),
    .stat_valid      (stat_valid),
    .stat_ready      (stat_ready),
    .stat_user       (stat_user),
    .stat_half       (stat_half),
    .stat_resp_valid (stat_resp_valid),
    .stat_resp_data  (stat_resp_data),
    .lone_count      (lone_count),
    .report_running  (report_running),
    .first_held      (first_held),
    .clear_busy      (clear_busy),
    .cinr_valid      (cinr_valid),
    .cinr_ready      (cinr_ready),
    .cinr_user       (cinr_user),
    .cinr_power      (cinr_power),
    .cinr_residual   (cinr_residual),
    .cinr_target     (cinr_target),
    .pilots_busy     (pilots_busy),
`ifdef RCU_CT512
    .test_select     (stat_select),
    .test_write      (stat_write),
    .test_address    (test_address[7:0]),
`else
    .test_select     (table_select),
    .test_write      (table_write),
    .test_address    (test_address),
`endif
    .test_pattern    (pattern_low),
    .stat_clear      (stat_clear),
    .capture_data    (stat_capture)
  );

  logic                   res_valid;
  logic                   res_ready;
  logic [63:0]            res_data;
  logic                   result_busy;

  rcu_result u_result (
    .clk           (clk),
    .clear_n       (clear_n),
    .rst_early_n   (rst_early_n),
    .scan_en       (scan_en),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_summary   (det_summary),
    .det_code      (det_code),
    .det_flag      (det_flag),
    .det_magnitude (det_magnitude),
    .det_angle     (det_angle),
    .det_target    (det_target),
    .det_count     (det_count),
    .det_energy    (det_energy),
    .cinr_valid    (cinr_valid),
    .cinr_ready    (cinr_ready),
    .cinr_user     (cinr_user),
    .cinr_power    (cinr_power),
    .cinr_residual (cinr_residual),
    .cinr_target   (cinr_target),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .result_busy   (result_busy)
  );

  rcu_egress u_egress (
    .clk         (clk),
    .clear_n     (clear_n),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .rb_valid    (rb_valid),
    .rb_ready    (rb_ready),
    .rb_data     (rb_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready)
  );

  // ==========================================================================
  // Memory self-test
  // ==========================================================================

  logic [6:0]  mismatch;
  logic [15:0] word_a;
  logic [15:0] word_b;
  logic [15:0] word_c;
  logic [15:0] word_d;

  rcu_mbist u_mbist (
    .clk            (clk),
    .clear_n        (clear_n),
    .rst_early_n    (rst_early_n),
    .scan_en        (scan_en),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .status_loading (status_loading),
    .status_full    (status_full),
    .det_idle       (det_idle),
    .report_running (report_running),
    .first_held     (first_held),
    .pilots_busy    (pilots_busy),
    .clear_busy     (clear_busy),
    .slice_busy     (slice_busy),
    .readback_busy  (readback_busy),
    .code_valid     (code_valid),
    .result_busy    (result_busy),
    .out_valid      (out_valid),
    .stream_hold    (stream_hold),
    .test_step      (test_step),
    .test_start     (test_start),
    .sample_select  (sample_select),
    .sample_write   (sample_write),
    .sample_read    (sample_read),
    .table_select   (table_select),
    .table_write    (table_write),
    .table_read     (table_read),
`ifdef RCU_CT512
    .stat_select    (stat_select),
    .stat_write     (stat_write),
    .stat_read      (stat_read),
`endif
    .test_address   (test_address),
    .pattern_low    (pattern_low),
    .pattern_high   (pattern_high),
    .mask_high      (test_mask_high),
    .mask_low       (test_mask_low),
    .inject_hit     (inject_hit),
    .stat_clear     (stat_clear),
    .mismatch       (mismatch),
    .word_a         (word_a),
    .word_b         (word_b),
    .word_c         (word_c),
    .word_d         (word_d),
    .mbist_inject   (mbist_inject),
`ifdef RCU_CT512
    .mbist_inject_enable (mbist_inject_enable),
`endif
    .mbist_status   (mbist_status),
    .mbist_fail_at  (mbist_fail_at),
    .mbist_fail_op  (mbist_fail_op),
    .mbist_word     (mbist_word)
  );

  // Channel A, S0 and S1. Both sample groups read together, so this port
  // alone opens the sample capture gate.
  rcu_mbist_port #(
    .WIDTH    (48),
    .MEMORIES (2),
    .FIRST    (0)
  ) u_mbist_a (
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
`ifdef RCU_CT512
    .inject_memory  (mbist_inject[15:13]),
`else
    .inject_memory  (mbist_inject[14:12]),
`endif
    .inject_bit     (mbist_inject_bit),
    .capture        (read_data[1:0]),
    .capture_strobe (sample_capture),
    .mismatch       (mismatch[1:0]),
    .word_select    (mbist_word_select),
    .word_slice     (word_a)
  );

  // Channel B, S2 and S3
  rcu_mbist_port #(
    .WIDTH    (48),
    .MEMORIES (2),
    .FIRST    (2)
  ) u_mbist_b (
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
`ifdef RCU_CT512
    .inject_memory  (mbist_inject[15:13]),
`else
    .inject_memory  (mbist_inject[14:12]),
`endif
    .inject_bit     (mbist_inject_bit),
    .capture        (read_data[3:2]),
    .capture_strobe (),
    .mismatch       (mismatch[3:2]),
    .word_select    (mbist_word_select),
    .word_slice     (word_b)
  );

`ifdef RCU_CT512
  // Channel C, the code table as memory 4. Number 5 names no memory.
  assign mismatch[5] = 1'b0;

  rcu_mbist_port #(
    .WIDTH    (64),
    .MEMORIES (1),
    .FIRST    (4)
  ) u_mbist_c (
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
    .inject_memory  (mbist_inject[15:13]),
    .inject_bit     (mbist_inject_bit),
    .capture        (code_capture),
    .capture_strobe (table_capture),
    .mismatch       (mismatch[4]),
    .word_select    (mbist_word_select),
    .word_slice     (word_c)
  );
`else
  // Channel C, C0 and C1
  rcu_mbist_port #(
    .WIDTH    (64),
    .MEMORIES (2),
    .FIRST    (4)
  ) u_mbist_c (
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
    .capture        (code_capture),
    .capture_strobe (table_capture),
    .mismatch       (mismatch[5:4]),
    .word_select    (mbist_word_select),
    .word_slice     (word_c)
  );
`endif

  // Channel D, T0. Its reads open the capture gate through the CINR
  // unit's own capture enable.
  rcu_mbist_port #(
    .WIDTH    (64),
    .MEMORIES (1),
    .FIRST    (6)
  ) u_mbist_d (
    .clk            (clk),
    .clear_n        (clear_n),
    .rst_early_n    (rst_early_n),
    .scan_en        (scan_en),
    .test_step      (test_step),
    .test_start     (test_start),
`ifdef RCU_CT512
    .read           (stat_read),
`else
    .read           (table_read),
`endif
    .pattern_low    (pattern_low),
    .pattern_high   (pattern_high),
    .inject_hit     (inject_hit),
`ifdef RCU_CT512
    .inject_memory  (mbist_inject[15:13]),
`else
    .inject_memory  (mbist_inject[14:12]),
`endif
    .inject_bit     (mbist_inject_bit),
    .capture        (stat_capture),
    .capture_strobe (),
    .mismatch       (mismatch[6]),
    .word_select    (mbist_word_select),
    .word_slice     (word_d)
  );

endmodule
