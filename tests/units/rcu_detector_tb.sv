// ============================================================================
// rcu_detector_tb.sv               Unit bench of the accumulator drain
// ============================================================================

`timescale 1ns/1ps

module rcu_detector_tb;

  localparam real PERIOD_NS        = 7.5;
  localparam int  ERRORS_SHOWN     = 20;
  localparam int  COPIES           = 4;
  localparam int  PASSES           = 32;
  localparam int  CODES            = 256;
  localparam int  PRODUCT_EDGES    = 17;
  localparam int  WATCHDOG_CYCLES  = 60_000;

  // Drain states of the RTL, for the checks that name them
  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] READ    = 3'd1;
  localparam logic [2:0] NEGATE  = 3'd2;
  localparam logic [2:0] STEP    = 3'd3;
  localparam logic [2:0] COMPARE = 3'd4;

  logic                   clk = 1'b0;
  logic                   clear_n = 1'bx;
  logic                   rst_early_n = 1'bx;
  logic                   opp_start = 1'b0;
  logic [15:0]            opp_threshold = '0;
  logic [33:0]            opp_energy = '0;
  logic [15:0]            opp_target = '0;
  logic                   opp_flag = 1'b0;
  logic                   pass_valid = 1'b0;
  logic                   pass_ready;
  logic                   pass_bank = 1'b0;
  logic [4:0]             pass_index = '0;
  logic                   pass_last = 1'b0;
  logic                   bank_release;
  logic                   release_bank;
  logic                   det_idle;
  logic [COPIES-1:0][7:0] det_read_select0;
  logic [COPIES-1:0][7:0] det_read_select1;
  logic [43:0]            det_read_data0;
  logic [43:0]            det_read_data1;
  logic                   det_valid;
  logic                   det_ready = 1'b0;
  logic                   det_summary;
  logic [7:0]             det_code;
  logic                   det_flag;
  logic [23:0]            det_magnitude;
  logic [15:0]            det_angle;
  logic [15:0]            det_target;
  logic [8:0]             det_count;
  logic [33:0]            det_energy;

  rcu_detector #(
    .SELECT_COPIES (COPIES)
  ) dut (
    .clk              (clk),
    .clear_n          (clear_n),
    .rst_early_n      (rst_early_n),
    .scan_en          (1'b0),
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Counts and verdict
  // ==========================================================================

  int    cycle_count;
  int    opportunities;
  int    items_taken;
  int    read_cycles;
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
    $display("note: %0d opportunities, %0d items, %0d READ cycles, %0d cycles",
             opportunities, items_taken, read_cycles, cycle_count);
    check_gates_seen();
    if (read_cycles != 4 * PASSES * opportunities)
      fail($sformatf("%0d READ cycles, expected four a pass", read_cycles));
    if (error_count == 0 && opportunities == 3)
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
  // Reference of the interface specification, section 4.4
  // ==========================================================================

  int unsigned angle_step [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};

  function automatic void vectoring(longint re, longint im, output longint magnitude, output logic [15:0] angle);
    longint x;
    longint y;
    longint x_old;
    int     z;
    x = re;
    y = im;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      x_old = x;
      if (y >= 0) begin
        x = x + (y >>> i);
        y = y - (x_old >>> i);
        z = z + angle_step[i];
      end else begin
        x = x - (y >>> i);
        y = y + (x_old >>> i);
        z = z - angle_step[i];
      end
    end
    magnitude = x;
    angle     = 16'(z);
  endfunction

  // C[c] of opportunity o, within |C| < 2^21, with the extremes on a few codes
  function automatic void code_sum(int o, int c, output longint re, output longint im);
    longint unsigned hash;
    hash = 64'(o * 1_000_003 + c * 7919 + 12_345) * 64'h9e37_79b9_7f4a_7c15;
    re   = longint'(hash >> 43) - 1_048_576;
    im   = longint'((hash >> 22) % 2_097_152) - 1_048_576;
    case (c)
      0:   begin re = 2_097_151;  im = 2_097_151;  end
      1:   begin re = -2_097_151; im = -2_097_151; end
      2:   begin re = 0;          im = 0;          end
      3:   begin re = -5;         im = 0;          end
      4:   begin re = 0;          im = -7;         end
      255: begin re = -2_097_151; im = 2_097_151;  end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Accumulator file beside the read ports
  // ==========================================================================

  // Entry 8b + s of bank b holds slot s, code 8n + s of the pass in it. A
  // released bank is overwritten, as the lanes do, so a late read shows.
  logic [15:0][43:0] entry;

  task automatic load_bank(int o, int n);
    longint re;
    longint im;
    for (int s = 0; s < 8; s++) begin
      code_sum(o, 8 * n + s, re, im);
      entry[8 * (n % 2) + s] = {22'(re), 22'(im)};
    end
  endtask

  // Column group g (Q 10:0, Q 21:11, I 10:0, I 21:11) takes select copy g
  always_comb begin
    det_read_data0 = '0;
    det_read_data1 = '0;
    for (int b = 0; b < 44; b++)
      for (int k = 0; k < 8; k++) begin
        det_read_data0[b] |= det_read_select0[b / 11][k] & entry[2 * k][b];
        det_read_data1[b] |= det_read_select1[b / 11][k] & entry[2 * k + 1][b];
      end
  end

  // ==========================================================================
  // Result unit: takes items with stalls and compares them
  // ==========================================================================

  // Expected items of the opportunity being drained
  int          expected_codes [$];
  int          detected_count;
  int          current_opportunity;
  logic [15:0] current_target;
  logic [33:0] current_energy;
  logic        current_flag;
  logic        summary_taken;

  // Ready on two edges of three, with a stall of 12 edges in every 37
  always @(negedge clk)
    det_ready = (cycle_count % 37 >= 12) && (cycle_count % 3 != 1);

  always @(posedge clk) begin
    cycle_count++;
    if (clear_n === 1'b1 && det_valid === 1'b1 && det_ready === 1'b1) begin
      items_taken++;
      if (det_target !== current_target || det_energy !== current_energy || det_flag !== current_flag)
        fail($sformatf("item %0d: target 0x%h, energy 0x%h, flag %b", items_taken, det_target, det_energy, det_flag));
      if (det_summary === 1'b1) begin
        if (expected_codes.size() != 0)
          fail($sformatf("summary with %0d codes still to come, first %0d", expected_codes.size(), expected_codes[0]));
        if (det_count !== 9'(detected_count))
          fail($sformatf("summary count %0d, expected %0d", det_count, detected_count));
        summary_taken = 1'b1;
      end else if (expected_codes.size() == 0) begin
        fail($sformatf("code %0d detected, none expected", det_code));
      end else begin
        longint      re;
        longint      im;
        longint      magnitude;
        logic [15:0] angle;
        int          code;
        code = expected_codes.pop_front();
        code_sum(current_opportunity, code, re, im);
        vectoring(re, im, magnitude, angle);
        if (det_code !== 8'(code) || det_magnitude !== 24'(magnitude) || det_angle !== angle)
          fail($sformatf("code %0d: item of code %0d, M %0d, Z %0d, expected M %0d, Z %0d",
                         code, det_code, det_magnitude, det_angle, magnitude, angle));
      end
    end
  end

  // ==========================================================================
  // Banks and read selects
  // ==========================================================================

  // A bank is released once, after its last read, and only then rewritten
  logic [1:0] bank_held;
  logic       drain_bank;
  int         drain_pair;

  always @(posedge clk) begin
    if (clear_n === 1'b1 && rst_early_n === 1'b1) begin
      if (bank_release === 1'b1) begin
        if (bank_held[release_bank] !== 1'b1)
          fail($sformatf("bank %0d released while not held", release_bank));
        else if (drain_pair != 4)
          fail($sformatf("bank %0d released after %0d reads of its pass", release_bank, drain_pair));
        bank_held[release_bank] = 1'b0;
        entry[8 * release_bank +: 8] <= {8{44'h5a5_a5a5_a5a5}};
      end

      // Both ports select entry pair {bank, pair} in every copy in READ
      if (dut.state === READ) begin
        read_cycles++;
        for (int c = 0; c < COPIES; c++)
          if (det_read_select0[c] !== 8'd1 << (4 * drain_bank + drain_pair)
              || det_read_select1[c] !== 8'd1 << (4 * drain_bank + drain_pair))
            fail($sformatf("select_onehot: copy %0d selects %b and %b in READ, expected bank %0d pair %0d",
                           c, det_read_select0[c], det_read_select1[c], drain_bank, drain_pair));
        drain_pair++;
      end else begin
        selects_zero: assert (det_read_select0 === '0 && det_read_select1 === '0)
          else fail($sformatf("selects_zero: selects 0x%h and 0x%h at cycle %0d, outside READ",
                              det_read_select0, det_read_select1, cycle_count));
      end

      if (pass_valid && pass_ready === 1'b1) begin
        drain_bank = pass_bank;
        drain_pair = 0;
      end
    end
  end

  // ==========================================================================
  // Clock gates closed while idle
  // ==========================================================================

  // The detector is idle while it waits for a pass (pass_ready high, none
  // offered) and while an item waits for the result unit (det_ready low).
  // Every gate is closed in both. The product gate is also closed from the
  // end of the 16 product steps to the next start, the step gate outside
  // NEGATE, STEP and COMPARE, and the engines' gates outside READ, NEGATE
  // and STEP.
  typedef enum int {PRODUCT_GATE, CONTEXT_GATE, STEP_GATE, COUNT_GATE, SELECT_GATE,
                    ENGINE0_GATE, ENGINE1_GATE, GATES} gate_kind;

  string gate_name [GATES] = '{"product_gate_closed", "context_gate_closed", "step_gate_closed",
                               "count_gate_closed", "select_gate_closed", "engine0_gate_closed",
                               "engine1_gate_closed"};
  int    idle_edges [GATES];
  int    start_edge = -1;

  function automatic void gate_open(gate_kind gate, logic enable, string state_text);
    fail($sformatf("%s: enable %b at cycle %0d, %s, state %0d", gate_name[gate], enable, cycle_count,
                   state_text, dut.state));
  endfunction

  always @(posedge clk) begin
    logic  waiting;
    logic  stalled;
    string state_text;
    if (clear_n === 1'b1 && rst_early_n === 1'b1 && opp_start === 1'b0) begin
      waiting    = pass_ready === 1'b1 && pass_valid === 1'b0;
      stalled    = det_valid === 1'b1 && det_ready === 1'b0;
      state_text = waiting ? "waiting for a pass" : "item stalled";
      if (waiting || stalled) begin
        idle_edges[CONTEXT_GATE]++;
        context_gate_closed: assert (dut.u_context_gate.enable === 1'b0)
          else gate_open(CONTEXT_GATE, dut.u_context_gate.enable, state_text);
        idle_edges[COUNT_GATE]++;
        count_gate_closed: assert (dut.u_count_gate.enable === 1'b0)
          else gate_open(COUNT_GATE, dut.u_count_gate.enable, state_text);
        idle_edges[SELECT_GATE]++;
        select_gate_closed: assert (dut.u_select_gate.enable === 1'b0)
          else gate_open(SELECT_GATE, dut.u_select_gate.enable, state_text);
      end
      if (start_edge < 0 || cycle_count - start_edge >= PRODUCT_EDGES) begin
        idle_edges[PRODUCT_GATE]++;
        product_gate_closed: assert (dut.u_product_gate.enable === 1'b0)
          else gate_open(PRODUCT_GATE, dut.u_product_gate.enable, "product formed");
      end
      if (!(dut.state inside {NEGATE, STEP, COMPARE})) begin
        idle_edges[STEP_GATE]++;
        step_gate_closed: assert (dut.u_step_gate.enable === 1'b0)
          else gate_open(STEP_GATE, dut.u_step_gate.enable, "no CORDIC step");
      end
      if (!(dut.state inside {READ, NEGATE, STEP})) begin
        idle_edges[ENGINE0_GATE]++;
        engine0_gate_closed: assert (dut.u_engine0.u_gate.enable === 1'b0)
          else gate_open(ENGINE0_GATE, dut.u_engine0.u_gate.enable, "engines hold");
        idle_edges[ENGINE1_GATE]++;
        engine1_gate_closed: assert (dut.u_engine1.u_gate.enable === 1'b0)
          else gate_open(ENGINE1_GATE, dut.u_engine1.u_gate.enable, "engines hold");
      end
    end
    if (clear_n === 1'b1 && opp_start === 1'b1)
      start_edge = cycle_count;
  end

  // A check that never ran is a failure
  function automatic void check_gates_seen();
    for (int g = 0; g < GATES; g++) begin
      $display("note: %s checked at %0d idle edges", gate_name[g], idle_edges[g]);
      if (idle_edges[g] == 0)
        fail($sformatf("%s: no idle edge was checked", gate_name[g]));
    end
  endfunction

  // ==========================================================================
  // Sequencer: starts and pass hand-overs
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
    bank_held = '0;
    repeat (2) @(negedge clk);
  endtask

  // Every input changes at the falling edge, away from the clock gates' latches
  task automatic run_opportunity(logic [15:0] threshold, logic [33:0] energy, logic [15:0] target, logic flag);
    longint re;
    longint im;
    longint magnitude;
    longint level;
    logic [15:0] angle;
    int     waited;

    // Expected items: codes with M > H, in code order (revisions 0x02 and 0x03)
    level = (longint'(threshold) * longint'(energy)) >>> 24;
    expected_codes.delete();
    for (int c = 0; c < CODES; c++) begin
      code_sum(opportunities, c, re, im);
      vectoring(re, im, magnitude, angle);
      if (magnitude > level)
        expected_codes.push_back(c);
    end
    detected_count      = expected_codes.size();
    current_opportunity = opportunities;
    current_target      = target;
    current_energy      = energy;
    current_flag        = flag;
    summary_taken       = 1'b0;
    $display("opportunity %0d: H %0d, %0d codes expected", opportunities, level, detected_count);

    if (det_idle !== 1'b1)
      fail("detector not idle before a start");
    @(negedge clk);
    opp_start     = 1'b1;
    opp_threshold = threshold;
    opp_energy    = energy;
    opp_target    = target;
    opp_flag      = flag;
    @(negedge clk);
    opp_start     = 1'b0;
    if (det_idle !== 1'b0)
      fail("detector idle after a start");

    // Pass n goes into bank n mod 2 once the pass before in that bank is released
    for (int n = 0; n < PASSES; n++) begin
      while (bank_held[n % 2] === 1'b1)
        @(negedge clk);
      load_bank(opportunities, n);
      bank_held[n % 2] = 1'b1;
      pass_valid = 1'b1;
      pass_bank  = 1'(n % 2);
      pass_index = 5'(n);
      pass_last  = (n == PASSES - 1);
      do @(posedge clk); while (pass_ready !== 1'b1);
      @(negedge clk);
      pass_valid = 1'b0;
    end

    waited = 0;
    while (!summary_taken && waited < 20_000) begin
      @(negedge clk);
      waited++;
    end
    if (!summary_taken)
      fail($sformatf("opportunity %0d: no summary", opportunities));
    @(negedge clk);
    if (det_idle !== 1'b1)
      fail("detector not idle after the summary");
    repeat (30) @(negedge clk);
    opportunities++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    longint      re;
    longint      im;
    longint      magnitude [CODES];
    logic [15:0] angle;

    reset_unit();
    repeat (20) @(negedge clk);

    // H equal to the median M, whose code is not detected, since M > H
    for (int c = 0; c < CODES; c++) begin
      code_sum(0, c, re, im);
      vectoring(re, im, magnitude[c], angle);
    end
    magnitude.sort();
    run_opportunity(16'd4096, 34'(magnitude[CODES / 2]) << 12, 16'h0123, 1'b0);

    // Every code detected, then none
    run_opportunity(16'd0, 34'h3_ffff_ffff, 16'h8000, 1'b1);
    run_opportunity(16'hffff, 34'h3_ffff_ffff, 16'h7fff, 1'b0);

    end_run();
  end

endmodule
