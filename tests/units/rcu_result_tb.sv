// ============================================================================
// rcu_result_tb.sv                 Unit bench of level conversion and records
// ============================================================================

`timescale 1ns/1ps

module rcu_result_tb;

  localparam real PERIOD_NS        = 7.5;
  localparam int  ERRORS_SHOWN     = 20;
  localparam int  RANGING_ITEMS    = 40;
  localparam int  CINR_ITEMS       = 40;
  localparam int  RANGING_DIRECTED = 13;
  localparam int  CINR_DIRECTED    = 18;
  localparam int  WATCHDOG_CYCLES  = 20_000;

  // Conversion states of the RTL, for the checks that name them
  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] NORMALIZE = 2'd1;
  localparam logic [1:0] LEVEL     = 2'd2;

  logic        clk = 1'b0;
  logic        clear_n = 1'bx;
  logic        rst_early_n = 1'bx;
  logic        det_valid = 1'b0;
  logic        det_ready;
  logic        det_summary = 1'b0;
  logic [7:0]  det_code = '0;
  logic        det_flag = 1'b0;
  logic [23:0] det_magnitude = '0;
  logic [15:0] det_angle = '0;
  logic [15:0] det_target = '0;
  logic [8:0]  det_count = '0;
  logic [33:0] det_energy = '0;
  logic        cinr_valid = 1'b0;
  logic        cinr_ready;
  logic [7:0]  cinr_user = '0;
  logic [31:0] cinr_power = '0;
  logic [31:0] cinr_residual = '0;
  logic [15:0] cinr_target = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;

  rcu_result dut (
    .clk           (clk),
    .clear_n       (clear_n),
    .rst_early_n   (rst_early_n),
    .scan_en       (1'b0),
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
    .res_data      (res_data)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Counts and verdict
  // ==========================================================================

  int    cycle_count;
  int    records;
  int    both_offered;
  int    error_count;
  string first_error;

  function automatic void fail(string text);
    if (error_count == 0)
      first_error = text;
    if (error_count < ERRORS_SHOWN)
      $error("%s", text);
    error_count++;
  endfunction

  function automatic void end_run();
    $display("note: %0d records, %0d edges with both items offered in IDLE, %0d cycles", records, both_offered,
             cycle_count);
    check_gates_seen();
    if (both_offered == 0)
      fail("no edge offered both items in IDLE");
    if (records != RANGING_DIRECTED + CINR_DIRECTED + RANGING_ITEMS + 2 + CINR_ITEMS)
      fail($sformatf("%0d records sent", records));
    if (error_count == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors) %s", error_count, first_error);
    $finish;
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: %0d cycles passed", WATCHDOG_CYCLES));
    end_run();
  end

  // ==========================================================================
  // Reference of the interface specification, sections 4.5, 5.2 and 5.3
  // ==========================================================================

  int level_table [32] = '{69, 204, 335, 462, 585, 705, 822, 936, 1048, 1156, 1262, 1365, 1466, 1565, 1662, 1757,
                           1849, 1940, 2029, 2116, 2202, 2286, 2368, 2449, 2528, 2606, 2683, 2758, 2832, 2905,
                           2977, 3048};

  function automatic int level(longint unsigned value);
    int n;
    int f;
    if (value == 0)
      return 0;
    n = 0;
    while ((value >> (n + 1)) != 0)
      n++;
    f = int'(((value << 5) >> n) - 32);
    return (3083 * n + level_table[f] + 128) >>> 8;
  endfunction

  function automatic logic [15:0] saturate_16(int value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [15:0] ranging_adjustment(logic [15:0] target, logic [23:0] magnitude);
    return saturate_16(int'($signed(target)) - level(magnitude));
  endfunction

  function automatic logic [63:0] ranging_record(logic flag, logic [7:0] code, logic [15:0] target,
                                                 logic [15:0] angle, logic [23:0] magnitude);
    return {4'b0001, flag, 3'd0, code, ranging_adjustment(target, magnitude), angle, magnitude[23:8]};
  endfunction

  function automatic logic [63:0] summary_record(logic flag, logic [8:0] count, logic [33:0] energy);
    return {4'b0010, flag, count, 16'd0, energy};
  endfunction

  // The signal S is P - R, and 0 when P <= R
  function automatic int cinr_value(logic [31:0] power, logic [31:0] residual);
    longint unsigned signal;
    signal = (power > residual) ? longint'(power) - longint'(residual) : 0;
    return level(signal) - level(residual);
  endfunction

  function automatic logic [63:0] cinr_record(logic [7:0] user, logic [31:0] power, logic [31:0] residual,
                                              logic [15:0] target);
    int cinr;
    cinr = cinr_value(power, residual);
    return {4'b0011, 4'd0, user, saturate_16(int'($signed(target)) - cinr), 16'(cinr), 16'(level(power))};
  endfunction

  // ==========================================================================
  // Records in the order in which items are taken
  // ==========================================================================

  typedef struct {
    logic [63:0] record;
    string       label;
  } expected_record;

  expected_record expected [$];
  expected_record next;
  string          det_label;
  string          cinr_label;

  always @(posedge clk) begin
    cycle_count++;
    if (clear_n === 1'b1) begin
      if (det_valid && det_ready === 1'b1)
        expected.push_back('{det_summary ? summary_record(det_flag, det_count, det_energy)
                                         : ranging_record(det_flag, det_code, det_target, det_angle, det_magnitude),
                             det_label});
      if (cinr_valid && cinr_ready === 1'b1)
        expected.push_back('{cinr_record(cinr_user, cinr_power, cinr_residual, cinr_target), cinr_label});
      if (det_ready === 1'b1 && cinr_ready === 1'b1)
        fail("both sources taken at one edge");
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        records++;
        if (expected.size() == 0)
          fail($sformatf("record 0x%016h without an item", res_data));
        else begin
          next = expected.pop_front();
          if (res_data !== next.record)
            fail($sformatf("%s: record %0d is 0x%016h, expected 0x%016h", next.label, records, res_data,
                           next.record));
        end
      end
    end
  end

  // A detector item offered in IDLE is converted before any CINR item
  logic detector_waiting = 1'b0;

  always @(posedge clk) begin
    if (clear_n === 1'b1) begin
      if (cinr_ready === 1'b1 && detector_waiting)
        fail("a CINR item taken before a detector item offered in IDLE");
      if (det_ready === 1'b1)
        detector_waiting = 1'b0;
      else if (dut.state === IDLE && det_valid === 1'b1) begin
        detector_waiting = 1'b1;
        if (cinr_valid === 1'b1)
          both_offered++;
      end
    end
  end

  // Ready except for 9 edges in every 29, so records wait in PACK
  always @(negedge clk)
    res_ready = (cycle_count % 29) >= 9;

  // ==========================================================================
  // Clock gates closed while idle
  // ==========================================================================

  // The level units load in NORMALIZE and LEVEL alone. Their gate is closed
  // in IDLE, with or without an item offered, and while a record waits in
  // PACK.
  int idle_edges;

  always @(posedge clk) begin
    if (clear_n === 1'b1 && rst_early_n === 1'b1 && !(dut.state inside {NORMALIZE, LEVEL})) begin
      idle_edges++;
      level_gate_closed: assert (dut.u_level_gate.enable === 1'b0)
        else fail($sformatf("level_gate_closed: u_level_gate enable %b at cycle %0d, state %0d",
                            dut.u_level_gate.enable, cycle_count, dut.state));
    end
  end

  // A check that never ran is a failure
  function automatic void check_gates_seen();
    $display("note: level_gate_closed checked at %0d idle edges", idle_edges);
    if (idle_edges == 0)
      fail("level_gate_closed: no idle edge was checked");
  endfunction

  // ==========================================================================
  // Sources: detector and CINR items, each held until taken
  // ==========================================================================

  task automatic reset_unit();
    @(negedge clk);
    rst_early_n = 1'b0;
    @(negedge clk);
    clear_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_early_n = 1'b1;
    @(negedge clk);
    clear_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // Each item is offered at a falling edge and held until taken, and the next
  // item of a source follows at the falling edge after that

  // Magnitudes from 0 to 2^23 - 1 and targets at both limits
  task automatic send_ranging(int i);
    det_label     = $sformatf("ranging item %0d", i);
    det_valid     = 1'b1;
    det_summary   = 1'b0;
    det_code      = 8'(i * 37);
    det_flag      = 1'(i % 3 == 0);
    det_magnitude = (i == 0) ? 24'd0 : (i == 1) ? 24'd1 : (i == 2) ? 24'h7f_ffff : 24'(64'd1 << (i % 23)) + 24'(i * 7919);
    det_angle     = 16'(i * 40_503);
    det_target    = (i % 5 == 0) ? 16'h8000 : (i % 5 == 1) ? 16'h7fff : 16'(i * 1_237);
    det_count     = 9'(i);
    det_energy    = 34'(i * 1_000_003);
    do @(posedge clk); while (det_ready !== 1'b1);
    @(negedge clk);
  endtask

  task automatic send_summary(logic [8:0] count, logic flag);
    det_label   = $sformatf("summary of %0d codes", count);
    det_valid   = 1'b1;
    det_summary = 1'b1;
    det_flag    = flag;
    det_count   = count;
    det_energy  = 34'h3_ffff_fffe - 34'(count);
    do @(posedge clk); while (det_ready !== 1'b1);
    @(negedge clk);
    det_valid   = 1'b0;
    det_summary = 1'b0;
  endtask

  // Powers and residuals from 0 to 2^32 - 1, targets at both limits
  task automatic send_cinr(int i);
    cinr_label    = $sformatf("CINR item %0d", i);
    cinr_valid    = 1'b1;
    cinr_user     = 8'(i * 13);
    cinr_power    = (i == 0) ? 32'd0 : (i == 1) ? 32'hffff_ffff : 32'(64'd1 << (i % 32)) + 32'(i * 104_729);
    cinr_residual = (i == 2) ? 32'd0 : (i == 3) ? 32'hffff_ffff : 32'(64'd1 << ((i * 7) % 32)) + 32'(i * 15_485_863);
    cinr_target   = (i % 4 == 0) ? 16'h8000 : (i % 4 == 1) ? 16'h7fff : 16'(i * 977);
    do @(posedge clk); while (cinr_ready !== 1'b1);
    @(negedge clk);
  endtask

  // ==========================================================================
  // Directed items of revision 0x03
  // ==========================================================================

  // Each directed item carries the fields that the interface specification
  // gives for it, worked by hand, and the reference must agree with them.
  // level(4,096) = 145, level(16,384) = 169, level(65,536) = 193,
  // level(2^23 - 1) = 277, level(17) = 49, level(1,000) = 120,
  // level(5,000) = 148, level(4,000) = 144, level(2^31) = 374 and
  // level(2^32 - 2) = level(2^32 - 1) = 385.
  typedef struct {
    logic [23:0] magnitude;
    int          target;
    int          adjustment;
    string       label;
  } ranging_case;

  typedef struct {
    logic [31:0] power;
    logic [31:0] residual;
    int          target;
    int          adjustment;
    int          cinr;
    int          power_level;
    string       label;
  } cinr_case;

  ranging_case ranging_cases [$];
  cinr_case    cinr_cases [$];

  task automatic list_cases();
    // Adjustment one for one with L(M), 24 lower for each fourfold M
    ranging_cases.push_back('{24'd4_096, 0, -145, "ranging M = 4096, target 0"});
    ranging_cases.push_back('{24'd16_384, 0, -169, "ranging M = 16384, target 0"});
    ranging_cases.push_back('{24'd65_536, 0, -193, "ranging M = 65536, target 0"});
    ranging_cases.push_back('{24'h7f_ffff, 1_000, 723, "ranging M = 2^23 - 1, target 1000"});
    ranging_cases.push_back('{24'd17, -400, -449, "ranging M = 17, target -400"});

    // Top: L(M) >= 0, so the adjustment never exceeds the target
    ranging_cases.push_back('{24'd0, 32_767, 32_767, "ranging top, M = 0"});
    ranging_cases.push_back('{24'd1, 32_767, 32_767, "ranging top, M = 1"});
    ranging_cases.push_back('{24'h7f_ffff, 32_767, 32_490, "ranging top, M = 2^23 - 1"});

    // Low limit
    ranging_cases.push_back('{24'h7f_ffff, -32_768 + 278, -32_767, "ranging one above the low limit"});
    ranging_cases.push_back('{24'h7f_ffff, -32_768 + 277, -32_768, "ranging at the low limit"});
    ranging_cases.push_back('{24'h7f_ffff, -32_768 + 276, -32_768, "ranging saturated, one below the low limit"});
    ranging_cases.push_back('{24'h7f_ffff, -32_768, -32_768, "ranging saturated, target -32768"});
    ranging_cases.push_back('{24'd1, -32_768, -32_768, "ranging M = 1, target -32768"});

    // Signal S = P - R, 0 when P <= R
    cinr_cases.push_back('{32'd5_000, 32'd1_000, 100, 76, 24, 148, "cinr P > R"});
    cinr_cases.push_back('{32'd5_000, 32'd5_000, 0, 148, -148, 148, "cinr P = R"});
    cinr_cases.push_back('{32'd1_000, 32'd5_000, 0, 148, -148, 120, "cinr P < R"});
    cinr_cases.push_back('{32'd5_000, 32'd0, 0, -148, 148, 148, "cinr R = 0"});
    cinr_cases.push_back('{32'd0, 32'd5_000, 0, 148, -148, 0, "cinr P = 0"});
    cinr_cases.push_back('{32'd5_001, 32'd5_000, 0, 148, -148, 148, "cinr P one above R"});
    cinr_cases.push_back('{32'hffff_ffff, 32'd0, 0, -385, 385, 385, "cinr R = 0, P full scale"});
    cinr_cases.push_back('{32'hffff_ffff, 32'd1, 0, -385, 385, 385, "cinr P full scale, R = 1"});
    cinr_cases.push_back('{32'h8000_03e8, 32'd1_000, 0, -254, 254, 374, "cinr P - R = 2^31"});
    cinr_cases.push_back('{32'd1, 32'hffff_ffff, 0, 385, -385, 0, "cinr P = 1, R full scale"});

    // Adjustment at both limits, cinr -148 and 24
    cinr_cases.push_back('{32'd1_000, 32'd5_000, 32_618, 32_766, -148, 120, "cinr adjustment one below the top"});
    cinr_cases.push_back('{32'd1_000, 32'd5_000, 32_619, 32_767, -148, 120, "cinr adjustment at the top"});
    cinr_cases.push_back('{32'd1_000, 32'd5_000, 32_620, 32_767, -148, 120, "cinr adjustment saturated high"});
    cinr_cases.push_back('{32'd1_000, 32'd5_000, 32_767, 32_767, -148, 120, "cinr adjustment saturated high, target 32767"});
    cinr_cases.push_back('{32'd5_000, 32'd1_000, -32_768 + 25, -32_767, 24, 148, "cinr adjustment one above the bottom"});
    cinr_cases.push_back('{32'd5_000, 32'd1_000, -32_768 + 24, -32_768, 24, 148, "cinr adjustment at the bottom"});
    cinr_cases.push_back('{32'd5_000, 32'd1_000, -32_768 + 23, -32_768, 24, 148, "cinr adjustment saturated low"});
    cinr_cases.push_back('{32'd5_000, 32'd1_000, -32_768, -32_768, 24, 148, "cinr adjustment saturated low, target -32768"});

    if (ranging_cases.size() != RANGING_DIRECTED || cinr_cases.size() != CINR_DIRECTED)
      fail($sformatf("%0d ranging and %0d CINR cases listed", ranging_cases.size(), cinr_cases.size()));
  endtask

  task automatic send_ranging_case(ranging_case item, int i);
    if (ranging_adjustment(16'(item.target), item.magnitude) !== 16'(item.adjustment))
      fail($sformatf("reference: %s gives adjustment %0d", item.label,
                     $signed(ranging_adjustment(16'(item.target), item.magnitude))));
    det_label     = item.label;
    det_valid     = 1'b1;
    det_summary   = 1'b0;
    det_code      = 8'(200 + i);
    det_flag      = 1'(i % 2);
    det_magnitude = item.magnitude;
    det_angle     = 16'(i * 5_003);
    det_target    = 16'(item.target);
    det_count     = 9'(i);
    det_energy    = 34'(i);
    do @(posedge clk); while (det_ready !== 1'b1);
    @(negedge clk);
    det_valid     = 1'b0;
    @(negedge clk);
  endtask

  task automatic send_cinr_case(cinr_case item, int i);
    logic [63:0] record;
    record = cinr_record(8'(i), item.power, item.residual, 16'(item.target));
    if (record[47:32] !== 16'(item.adjustment) || record[31:16] !== 16'(item.cinr)
        || record[15:0] !== 16'(item.power_level))
      fail($sformatf("reference: %s gives adjustment %0d, cinr %0d and level %0d", item.label,
                     $signed(record[47:32]), $signed(record[31:16]), record[15:0]));
    cinr_label    = item.label;
    cinr_valid    = 1'b1;
    cinr_user     = 8'(i);
    cinr_power    = item.power;
    cinr_residual = item.residual;
    cinr_target   = 16'(item.target);
    do @(posedge clk); while (cinr_ready !== 1'b1);
    @(negedge clk);
    cinr_valid    = 1'b0;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    reset_unit();
    repeat (20) @(negedge clk);

    // Directed items, each alone
    list_cases();
    foreach (ranging_cases[i])
      send_ranging_case(ranging_cases[i], i);
    foreach (cinr_cases[i])
      send_cinr_case(cinr_cases[i], i);

    // Each source alone, with an idle edge between items
    @(negedge clk);
    for (int i = 0; i < RANGING_ITEMS / 2; i++) begin
      send_ranging(i);
      det_valid = 1'b0;
      @(negedge clk);
    end
    send_summary(9'd256, 1'b1);
    for (int i = 0; i < CINR_ITEMS / 2; i++) begin
      send_cinr(i);
      cinr_valid = 1'b0;
      @(negedge clk);
    end

    // Both at once, the detector's items back to back, so the CINR items
    // wait until the summary has been taken
    fork
      begin
        for (int i = RANGING_ITEMS / 2; i < RANGING_ITEMS; i++)
          send_ranging(i);
        send_summary(9'd0, 1'b0);
      end
      begin
        for (int i = CINR_ITEMS / 2; i < CINR_ITEMS; i++)
          send_cinr(i);
        cinr_valid = 1'b0;
      end
    join

    repeat (40) @(negedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d records not sent", expected.size()));
    end_run();
  end

endmodule
