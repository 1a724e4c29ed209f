// ============================================================================
// rcu_cinr_tb.sv                   Unit bench of the pilot statistics
// ============================================================================

`timescale 1ns/1ps

module rcu_cinr_tb;

  localparam real PERIOD_NS        = 7.5;
  localparam int  ERRORS_SHOWN     = 20;
  localparam int  USERS            = 256;
  localparam int  RECORD_WAIT      = 16;
  localparam int  WATCHDOG_CYCLES  = 20_000;

  logic        clk = 1'b0;
  logic        clear_n = 1'bx;
  logic        rst_early_n = 1'bx;
  logic        pilot_valid = 1'b0;
  logic        pilot_ready;
  logic [7:0]  pilot_user = '0;
  logic        pilot_second = 1'b0;
  logic [95:0] pilot_data = '0;
  logic [25:0] pilot_energy = '0;
  logic        report_valid = 1'b0;
  logic        report_ready;
  logic [15:0] report_target = '0;
  logic        stat_valid = 1'b0;
  logic        stat_ready;
  logic [7:0]  stat_user = '0;
  logic        stat_half = 1'b0;
  logic        stat_resp_valid;
  logic [31:0] stat_resp_data;
  logic [1:0]  lone_count;
  logic        report_running;
  logic        first_held;
  logic        clear_busy;
  logic        cinr_valid;
  logic        cinr_ready = 1'b0;
  logic [7:0]  cinr_user;
  logic [31:0] cinr_power;
  logic [31:0] cinr_residual;
  logic [15:0] cinr_target;

  rcu_cinr dut (
    .clk             (clk),
    .clear_n         (clear_n),
    .rst_early_n     (rst_early_n),
    .scan_en         (1'b0),
    .test_select     (1'b0),
    .test_write      (1'b0),
    .test_address    (8'd0),
    .test_pattern    (2'd0),
    .stat_clear      (1'b0),
    .pilot_valid     (pilot_valid),
    .pilot_ready     (pilot_ready),
    .pilot_user      (pilot_user),
    .pilot_second    (pilot_second),
    .pilot_data      (pilot_data),
    .pilot_energy    (pilot_energy),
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
    .cinr_target     (cinr_target)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Counts and verdict
  // ==========================================================================

  int    cycle_count;
  int    pairs;
  int    readbacks;
  int    items;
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
    $display("note: %0d pairs, %0d lone pilots, %0d readbacks, %0d CINR items, %0d cycles", pairs, lone_seen,
             readbacks, items, cycle_count);
    check_gates_seen();
    if (error_count == 0 && items > 0 && readbacks > 0)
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
  // Reference of the interface specification, section 4.6
  // ==========================================================================

  longint unsigned power [USERS];
  longint unsigned residual [USERS];
  logic            held_valid;
  logic [7:0]      held_user;
  logic [95:0]     held_data;
  logic [25:0]     held_energy;
  longint          lone_expected;
  longint          lone_seen;

  function automatic longint unsigned usat_32(longint unsigned value);
    return (value > 64'hffff_ffff) ? 64'hffff_ffff : value;
  endfunction

  // Component c: I of antenna c / 2 for even c, Q for odd c, 12 bits signed
  function automatic longint component(logic [95:0] data, int c);
    return longint'($signed(data[95 - 12 * c -: 12]));
  endfunction

  function automatic void take_pilot(logic [7:0] user, logic second, logic [95:0] data, logic [25:0] energy);
    longint difference;
    longint squares;
    if (!second) begin
      if (held_valid)
        lone_expected++;
      held_valid  = 1'b1;
      held_user   = user;
      held_data   = data;
      held_energy = energy;
    end else if (held_valid && held_user == user) begin
      squares = 0;
      for (int c = 0; c < 8; c++) begin
        difference = component(data, c) - component(held_data, c);
        squares += difference * difference;
      end
      power[user]    = usat_32(power[user] + ((longint'(held_energy) + longint'(energy)) >> 8));
      residual[user] = usat_32(residual[user] + (squares >> 8));
      held_valid     = 1'b0;
      pairs++;
    end else begin
      lone_expected += held_valid ? 2 : 1;
      held_valid = 1'b0;
    end
  endfunction

  // Pilots as the unit's neighbours see them
  always @(posedge clk) begin
    cycle_count++;
    if (clear_n === 1'b1) begin
      lone_seen += longint'(lone_count);
      if (pilot_valid && pilot_ready === 1'b1)
        take_pilot(pilot_user, pilot_second, pilot_data, pilot_energy);
    end
  end

  // ==========================================================================
  // Clock gates closed while idle
  // ==========================================================================

  // Each group is idle without its own work: the clear gate after the clear
  // sweep, the statistics gate without a statistics readback offered or
  // waiting for its answer, the report gate without a report offered or
  // running, and the launch gate when neither these nor a pilot taken have
  // been under way at this edge or the three before it. A memory operation
  // is launched at the edge after it is decided and captured at the edge
  // after the read, so the launch gate stays open for two edges after the
  // last one.
  typedef enum int {STAT_GATE, REPORT_GATE, CLEAR_GATE, LAUNCH_GATE, GATES} gate_kind;

  logic       stat_waiting;
  logic [2:0] work_history;
  int         idle_edges [GATES];

  always @(posedge clk) begin
    logic stat_idle;
    logic report_idle;
    logic work_now;
    stat_idle   = stat_valid === 1'b0 && !stat_waiting;
    report_idle = report_valid === 1'b0 && report_running === 1'b0;
    work_now    = clear_busy !== 1'b0 || !stat_idle || !report_idle || (pilot_valid && pilot_ready === 1'b1);
    if (clear_n === 1'b1 && rst_early_n === 1'b1) begin
      if (stat_idle) begin
        idle_edges[STAT_GATE]++;
        stat_gate_closed: assert (dut.u_stat_gate.enable === 1'b0)
          else fail($sformatf("stat_gate_closed: u_stat_gate enable %b at cycle %0d, no statistics readback",
                              dut.u_stat_gate.enable, cycle_count));
      end
      if (report_idle) begin
        idle_edges[REPORT_GATE]++;
        report_gate_closed: assert (dut.u_report_gate.enable === 1'b0)
          else fail($sformatf("report_gate_closed: u_report_gate enable %b at cycle %0d, no report",
                              dut.u_report_gate.enable, cycle_count));
      end
      if (clear_busy === 1'b0) begin
        idle_edges[CLEAR_GATE]++;
        clear_gate_closed: assert (dut.u_clear_gate.enable === 1'b0)
          else fail($sformatf("clear_gate_closed: u_clear_gate enable %b at cycle %0d, after the clear sweep",
                              dut.u_clear_gate.enable, cycle_count));
      end
      if (!work_now && work_history == 3'b000) begin
        idle_edges[LAUNCH_GATE]++;
        launch_gate_closed: assert (dut.u_launch_gate.enable === 1'b0)
          else fail($sformatf("launch_gate_closed: u_launch_gate enable %b at cycle %0d, no memory operation",
                              dut.u_launch_gate.enable, cycle_count));
      end
    end

    work_history = {work_history[1:0], work_now};
    if (stat_valid && stat_ready === 1'b1)
      stat_waiting = 1'b1;
    else if (clear_n !== 1'b1 || stat_resp_valid === 1'b1)
      stat_waiting = 1'b0;
  end

  // A check that never ran is a failure
  function automatic void check_gates_seen();
    string names [GATES] = '{"stat_gate_closed", "report_gate_closed", "clear_gate_closed", "launch_gate_closed"};
    for (int g = 0; g < GATES; g++) begin
      $display("note: %s checked at %0d idle edges", names[g], idle_edges[g]);
      if (idle_edges[g] == 0)
        fail($sformatf("%s: no idle edge was checked", names[g]));
    end
  endfunction

  // ==========================================================================
  // Stimulus at the unit's ports
  // ==========================================================================

  task automatic reset_unit();
    int waited;
    @(negedge clk);
    rst_early_n = 1'b0;
    @(negedge clk);
    clear_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_early_n = 1'b1;
    @(negedge clk);
    clear_n = 1'b1;
    held_valid = 1'b0;
    for (int u = 0; u < USERS; u++) begin
      power[u]    = 0;
      residual[u] = 0;
    end

    // The clear sweep takes one user an edge
    waited = 0;
    while (clear_busy !== 1'b0 && waited < 2 * USERS) begin
      @(negedge clk);
      waited++;
    end
    if (clear_busy !== 1'b0)
      fail("clear sweep not finished");
    $display("note: clear sweep ended %0d edges after the clear", waited);
  endtask

  // Antenna samples of pilot i of a user; full scale where full is set
  function automatic logic [95:0] pilot_sample(int user, int i, logic second, logic full);
    logic [95:0] data;
    for (int c = 0; c < 8; c++)
      data[95 - 12 * c -: 12] = full ? ((second ^ (c % 2 == 1)) ? 12'h800 : 12'h7ff)
                                     : 12'(user * 131 + i * 977 + c * 1_511 + int'(second) * 2_713);
    return data;
  endfunction

  // Every input changes at the falling edge, away from the clock gates' latches
  task automatic send_pilot(int user, logic second, int i, logic full = 1'b0);
    int waited;
    @(negedge clk);
    pilot_valid  = 1'b1;
    pilot_user   = 8'(user);
    pilot_second = second;
    pilot_data   = pilot_sample(user, i, second, full);
    pilot_energy = full ? 26'h3ff_ffff : 26'(user * 40_503 + i * 7_919 + int'(second) * 65_537);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (pilot_ready !== 1'b1 && waited < RECORD_WAIT);
    if (waited >= RECORD_WAIT)
      fail($sformatf("pilot of user %0d not taken", user));
    @(negedge clk);
    pilot_valid = 1'b0;
  endtask

  task automatic send_pairs(int user, int count, logic full = 1'b0);
    for (int i = 0; i < count; i++) begin
      send_pilot(user, 1'b0, i, full);
      send_pilot(user, 1'b1, i, full);
    end
  endtask

  // Statistics readback of one half: residual (0) or power (1)
  task automatic read_stat(int user, logic half);
    longint unsigned expected;
    int              waited;
    expected = half ? power[user] : residual[user];
    @(negedge clk);
    stat_valid = 1'b1;
    stat_user  = 8'(user);
    stat_half  = half;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (stat_ready !== 1'b1 && waited < RECORD_WAIT);
    @(negedge clk);
    stat_valid = 1'b0;
    waited = 0;
    while (stat_resp_valid !== 1'b1 && waited < RECORD_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= RECORD_WAIT) begin
      fail($sformatf("no answer to the statistics readback of user %0d", user));
      return;
    end
    readbacks++;
    if (stat_resp_data !== 32'(expected))
      fail($sformatf("user %0d %s read 0x%08h, expected 0x%08h", user, half ? "power" : "residual",
                     stat_resp_data, 32'(expected)));
    @(negedge clk);
  endtask

  task automatic read_both(int user);
    read_stat(user, 1'b0);
    read_stat(user, 1'b1);
  endtask

  // A report: one item for every user with a non-zero word, in user order
  task automatic run_report(logic [15:0] target);
    int last_user;
    int waited;
    @(negedge clk);
    report_valid  = 1'b1;
    report_target = target;
    do @(posedge clk); while (report_ready !== 1'b1);
    @(negedge clk);
    report_valid = 1'b0;
    last_user = -1;
    waited    = 0;
    do begin
      @(posedge clk);
      waited++;
      if (cinr_valid === 1'b1 && cinr_ready === 1'b1) begin
        while (last_user + 1 < cinr_user) begin
          last_user++;
          if (power[last_user] != 0 || residual[last_user] != 0)
            fail($sformatf("report skipped user %0d", last_user));
        end
        last_user = cinr_user;
        items++;
        if (cinr_power !== 32'(power[cinr_user]) || cinr_residual !== 32'(residual[cinr_user])
            || cinr_target !== target)
          fail($sformatf("report item of user %0d: power 0x%08h, residual 0x%08h, target 0x%04h",
                         cinr_user, cinr_power, cinr_residual, cinr_target));
        power[cinr_user]    = 0;
        residual[cinr_user] = 0;
      end
    end while (report_running !== 1'b0 && waited < 4 * USERS + 200);
    while (last_user + 1 < USERS) begin
      last_user++;
      if (power[last_user] != 0 || residual[last_user] != 0)
        fail($sformatf("report skipped user %0d", last_user));
    end
  endtask

  // Ready except for 4 edges in every 11 during reports
  always @(negedge clk)
    cinr_ready = (cycle_count % 11) >= 4;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    reset_unit();
    repeat (20) @(negedge clk);

    // Runs of pairs, a user that returns, full-scale differences
    send_pairs(5, 3);
    send_pairs(9, 1);
    send_pairs(5, 2);
    send_pairs(200, 4, 1'b1);
    repeat (10) @(negedge clk);

    // Lone pilots: a replaced first, a second without a first, and a second
    // of another user after a first
    send_pilot(17, 1'b0, 0);
    send_pilot(18, 1'b0, 0);
    send_pilot(18, 1'b1, 0);
    send_pilot(19, 1'b1, 0);
    send_pilot(20, 1'b0, 0);
    send_pilot(21, 1'b1, 0);
    repeat (10) @(negedge clk);

    // Readbacks of the open run, of closed runs and of an unused user
    read_both(200);
    read_both(5);
    read_both(9);
    read_both(18);
    read_both(77);
    repeat (20) @(negedge clk);

    // A report, then a held first pilot across a second report
    run_report(16'h0155);
    read_both(5);
    send_pilot(33, 1'b0, 0);
    repeat (20) @(negedge clk);
    run_report(16'h8000);
    if (first_held !== 1'b1)
      fail("first pilot not held across a report");
    send_pilot(33, 1'b1, 0);
    send_pairs(250, 2);
    run_report(16'h7fff);
    repeat (20) @(negedge clk);

    if (lone_seen != lone_expected)
      fail($sformatf("%0d lone pilots counted, expected %0d", lone_seen, lone_expected));
    end_run();
  end

endmodule
