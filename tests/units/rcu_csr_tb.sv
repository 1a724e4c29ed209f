// ============================================================================
// rcu_csr_tb.sv                    Unit bench of the register block counters
// ============================================================================

`timescale 1ns/1ps

module rcu_csr_tb;

  localparam real         PERIOD_NS          = 7.5;
  localparam int          ERRORS_SHOWN       = 20;
  localparam int          LANES              = 6;
  localparam int          RECORD_WAIT        = 16;
  localparam int          WATCHDOG_CYCLES    = 1_000_000;
  localparam logic [3:0]  KIND_READBACK      = 4'b0100;
  localparam logic [7:0]  REG_LONE_PILOTS    = 8'h08;
  localparam logic [7:0]  REG_BROKEN         = 8'h09;
  localparam logic [7:0]  REG_OPPORTUNITIES  = 8'h0A;
  localparam int          TABLE_LATENCY      = 3;

  // Events that the counters take
  typedef enum int {START, BROKEN, LONE} event_kind;

  logic        clk = 1'b0;
  logic        clear_n = 1'bx;
  logic        rst_early_n = 1'bx;
  logic        config_valid = 1'b0;
  logic        config_ready;
  logic [13:0] config_tag = '0;
  logic [15:0] config_data = '0;
  logic        opp_start = 1'b0;
  logic        broken = 1'b0;
  logic [1:0]  lone_count = '0;
  logic        rb_valid;
  logic        rb_ready = 1'b1;
  logic [63:0] rb_data;
  logic        table_valid = 1'b0;
  logic [13:0] table_tag = '0;
  logic [63:0] table_data = '0;
  logic        readback_busy;
  logic        code_valid;
  logic        code_resp_valid = 1'b0;
  logic [63:0] code_resp_data = '0;

  // Outputs this bench does not read
  logic        code_write;
  logic        code_memory;
  logic [7:0]  code_word;
  logic [63:0] code_data;
  logic        report_valid;
  logic [15:0] report_target;
  logic        stat_valid;
  logic [7:0]  stat_user;
  logic        stat_half;
  logic [15:0] threshold;
  logic [15:0] ranging_target;
`ifdef RCU_CT512_BENCH
  logic [15:0] inject;
  logic [5:0]  inject_bit;
  logic        inject_enable;
`endif

  rcu_csr #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .clear_n         (clear_n),
    .rst_early_n     (rst_early_n),
    .scan_en         (1'b0),
    .table_valid     (table_valid),
    .table_tag       (table_tag),
    .table_data      (table_data),
    .readback_busy   (readback_busy),
    .config_valid    (config_valid),
    .config_ready    (config_ready),
    .config_tag      (config_tag),
    .config_data     (config_data),
    .code_valid      (code_valid),
    .code_write      (code_write),
    .code_memory     (code_memory),
    .code_word       (code_word),
    .code_data       (code_data),
    .code_resp_valid (code_resp_valid),
    .code_resp_data  (code_resp_data),
    .report_valid    (report_valid),
    .report_ready    (1'b1),
    .report_target   (report_target),
    .stat_valid      (stat_valid),
    .stat_ready      (1'b0),
    .stat_user       (stat_user),
    .stat_half       (stat_half),
    .stat_resp_valid (1'b0),
    .stat_resp_data  (32'd0),
    .lone_count      (lone_count),
    .report_running  (1'b0),
    .first_held      (1'b0),
    .broken          (broken),
    .status_loading  (1'b0),
    .status_full     (1'b0),
    .opp_start       (opp_start),
    .threshold       (threshold),
    .ranging_target  (ranging_target),
`ifdef RCU_CT512_BENCH
    .mbist_inject        (inject),
    .mbist_inject_bit    (inject_bit),
    .mbist_inject_enable (inject_enable),
`endif
    .rb_valid        (rb_valid),
    .rb_ready        (rb_ready),
    .rb_data         (rb_data),
    .mbist_status    (16'd0),
    .mbist_fail_at   (16'd0),
    .mbist_fail_op   (16'd0),
    .mbist_word      (16'd0)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Reference counts and verdict
  // ==========================================================================

  longint starts_sent;
  longint starts_total;
  longint broken_sent;
  longint lone_sent;
  int     cycle_count;
  int     readback_count;
  int     error_count;
  string  first_error;

  always @(posedge clk)
    cycle_count++;

  function automatic void fail(string text);
    if (error_count == 0)
      first_error = text;
    if (error_count < ERRORS_SHOWN)
      $error("%s", text);
    error_count++;
  endfunction

  function automatic void end_run();
    $display("note: %0d readbacks, %0d starts, %0d cycles", readback_count, starts_total, cycle_count);
    check_gates_seen();
    if (error_count == 0 && readback_count > 0)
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
  // Clock gates closed while idle
  // ==========================================================================

  // Each group is idle at every edge without its own events: the table path
  // without a table access at the slice head or at the code-table port, the
  // counters without a start, broken opportunity or lone pilot, and the
  // readback path without a request offered or waiting (readback_busy low).
  typedef enum int {CODE_GATE, COUNT_GATE, REQUEST_GATE, GATES} gate_kind;

  int idle_edges [GATES];

  always @(posedge clk) begin
    if (clear_n === 1'b1 && rst_early_n === 1'b1) begin
      if (table_valid === 1'b0 && code_valid === 1'b0) begin
        idle_edges[CODE_GATE]++;
        code_gate_closed: assert (dut.u_code_gate.enable === 1'b0)
          else fail($sformatf("code_gate_closed: u_code_gate enable %b at cycle %0d, no table access",
                              dut.u_code_gate.enable, cycle_count));
      end
      if (opp_start === 1'b0 && broken === 1'b0 && lone_count === 2'd0) begin
        idle_edges[COUNT_GATE]++;
        count_gate_closed: assert (dut.u_count_gate.enable === 1'b0)
          else fail($sformatf("count_gate_closed: u_count_gate enable %b at cycle %0d, no counter event",
                              dut.u_count_gate.enable, cycle_count));
      end
      if (table_valid === 1'b0 && config_valid === 1'b0 && readback_busy === 1'b0) begin
        idle_edges[REQUEST_GATE]++;
        request_gate_closed: assert (dut.u_request_gate.enable === 1'b0)
          else fail($sformatf("request_gate_closed: u_request_gate enable %b at cycle %0d, no readback",
                              dut.u_request_gate.enable, cycle_count));
      end
    end
  end

  // A check that never ran is a failure
  function automatic void check_gates_seen();
    string names [GATES] = '{"code_gate_closed", "count_gate_closed", "request_gate_closed"};
    for (int g = 0; g < GATES; g++) begin
      $display("note: %s checked at %0d idle edges", names[g], idle_edges[g]);
      if (idle_edges[g] == 0)
        fail($sformatf("%s: no idle edge was checked", names[g]));
    end
  endfunction

  // ==========================================================================
  // Stimulus at the unit's ports
  // ==========================================================================

  // Every input changes at the falling edge, away from the clock gates' latches
  function automatic void drive(event_kind kind, logic [1:0] amount);
    case (kind)
      START:  opp_start  = amount[0];
      BROKEN: broken     = amount[0];
      LONE:   lone_count = amount;
    endcase
  endfunction

  // The reset pipeline's two outputs, one edge apart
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
    starts_sent = 0;
    broken_sent = 0;
    lone_sent   = 0;
  endtask

  // Count events one edge each, with idle edges between them
  task automatic send(event_kind kind, int count, int gap, logic [1:0] amount = 2'd1);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      drive(kind, amount);
      repeat (gap) begin
        @(negedge clk);
        drive(kind, 2'd0);
      end
    end
    @(negedge clk);
    drive(kind, 2'd0);
    case (kind)
      START: begin
        starts_sent  += count;
        starts_total += count;
      end
      BROKEN: broken_sent += count;
      LONE:   lone_sent   += longint'(count) * amount;
    endcase
  endtask

  // Register readback through the configuration port and the record port
  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic [13:0] tag;
    int          waited;
    tag   = {2'b01, 2'b00, 2'b00, address};
    value = 'x;
    @(negedge clk);
    config_valid = 1'b1;
    config_tag   = tag;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (config_ready !== 1'b1 && waited < RECORD_WAIT);
    @(negedge clk);
    config_valid = 1'b0;
    config_tag   = '0;
    if (waited >= RECORD_WAIT) begin
      fail($sformatf("readback of 0x%02h not taken in %0d cycles", address, RECORD_WAIT));
      return;
    end

    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while ((rb_valid !== 1'b1 || rb_ready !== 1'b1) && waited < RECORD_WAIT);
    if (waited >= RECORD_WAIT) begin
      fail($sformatf("no readback record of 0x%02h in %0d cycles", address, RECORD_WAIT));
      return;
    end
    readback_count++;
    if (rb_data[63:60] !== KIND_READBACK || rb_data[59:48] !== tag[11:0])
      fail($sformatf("readback of 0x%02h returned kind %b, tag 0x%03h", address, rb_data[63:60], rb_data[59:48]));
    value = rb_data[31:0];
  endtask

`ifdef RCU_CT512_BENCH
  // Register write through the configuration port
  task automatic write_register(logic [7:0] address, logic [15:0] data);
    int waited;
    @(negedge clk);
    config_valid = 1'b1;
    config_tag   = {2'b00, 4'h0, address};
    config_data  = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (config_ready !== 1'b1 && waited < RECORD_WAIT);
    @(negedge clk);
    config_valid = 1'b0;
    config_tag   = '0;
    config_data  = '0;
    if (waited >= RECORD_WAIT)
      fail($sformatf("write of 0x%02h not taken in %0d cycles", address, RECORD_WAIT));
  endtask

  // The derivative's MBIST_INJECT holds a 9-bit address, so the enable is
  // MBIST_INJECT_BIT[15] and reaches the self-test on a port of its own
  // (interface specification, section 11.4)
  task automatic check_inject(string step, logic [15:0] want_inject, logic [15:0] want_bit);
    logic [31:0] value;
    repeat (4) @(negedge clk);
    if (inject !== want_inject || inject_bit !== want_bit[5:0] || inject_enable !== want_bit[15])
      fail($sformatf("%s: inject ports 0x%04h, bit %0d, enable %b, expected 0x%04h, bit %0d, enable %b", step,
                     inject, inject_bit, inject_enable, want_inject, want_bit[5:0], want_bit[15]));
    check_register(step, "MBIST_INJECT", 8'h18, {16'd0, want_inject}, value);
    check_register(step, "MBIST_INJECT_BIT", 8'h19, {16'd0, want_bit}, value);
  endtask
`endif

  // Table write and table readback from the slice head; the bench answers
  // the readback at the code-table port as the sign fetch does
  task automatic table_access(logic [13:0] tag, logic [63:0] data);
    @(negedge clk);
    table_valid = 1'b1;
    table_tag   = tag;
    table_data  = data;
    @(negedge clk);
    table_valid = 1'b0;
    table_data  = '0;
    if (code_valid !== 1'b1 || code_write !== (tag[13:12] == 2'b10) || code_memory !== tag[8]
        || code_word !== tag[7:0] || (tag[13:12] == 2'b10 && code_data !== data))
      fail($sformatf("table access 0x%04h passed on as valid %b, write %b, memory %b, word %0d",
                     tag, code_valid, code_write, code_memory, code_word));
  endtask

  task automatic read_table(logic [7:0] word, logic memory, logic half, logic [63:0] answer);
    logic [13:0] tag;
    int          waited;
    tag = {2'b01, 2'b01, half, memory, word};
    table_access(tag, '0);
    repeat (TABLE_LATENCY - 1) @(negedge clk);
    code_resp_valid = 1'b1;
    code_resp_data  = answer;
    @(negedge clk);
    code_resp_valid = 1'b0;
    code_resp_data  = '0;
    waited = 0;
    while (rb_valid !== 1'b1 && waited < RECORD_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= RECORD_WAIT) begin
      fail($sformatf("no readback record of table word %0d", word));
      return;
    end
    readback_count++;
    if (rb_data[63:60] !== KIND_READBACK || rb_data[59:48] !== tag[11:0]
        || rb_data[31:0] !== (half ? answer[63:32] : answer[31:0]))
      fail($sformatf("table readback of word %0d returned 0x%016h", word, rb_data));
    @(negedge clk);
  endtask

  function automatic logic [31:0] saturated(longint count);
    return (count > 65535) ? 32'hffff : 32'(count);
  endfunction

  task automatic check_register(string step, string name, logic [7:0] address, logic [31:0] expected,
                                 output logic [31:0] value);
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h", step, name, value, expected));
  endtask

  // OPPORTUNITIES wraps, the other two counters saturate (interface, section 8)
  task automatic check_counters(string step);
    logic [31:0] opportunities;
    logic [31:0] broken_count;
    logic [31:0] lone_pilots;
    check_register(step, "OPPORTUNITIES", REG_OPPORTUNITIES, 32'(starts_sent % 65536), opportunities);
    check_register(step, "BROKEN", REG_BROKEN, saturated(broken_sent), broken_count);
    check_register(step, "LONE_PILOTS", REG_LONE_PILOTS, saturated(lone_sent), lone_pilots);
    $display("read: OPPORTUNITIES 0x%08h  BROKEN 0x%08h  LONE_PILOTS 0x%08h  after %s",
             opportunities, broken_count, lone_pilots, step);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    reset_unit();
    repeat (20) @(negedge clk);
    check_counters("reset");

    // Table accesses pass through, and a table readback returns its half
    table_access({2'b10, 2'b00, 1'b0, 1'b1, 8'd7}, 64'h0123_4567_89ab_cdef);
    repeat (10) @(negedge clk);
    read_table(8'd7, 1'b1, 1'b1, 64'h0123_4567_89ab_cdef);
    read_table(8'd200, 1'b0, 1'b0, 64'hfedc_ba98_7654_3210);
    repeat (10) @(negedge clk);

`ifdef RCU_CT512_BENCH
    // Inject registers: every bit written 1, then the enable alone, then
    // everything but the enable
    check_inject("reset", 16'h0000, 16'h0000);
    write_register(8'h18, 16'hFFFF);
    write_register(8'h19, 16'hFFFF);
    check_inject("all ones", 16'hFFFF, 16'h803F);
    write_register(8'h18, 16'h92FF);
    write_register(8'h19, 16'h8000);
    check_inject("enable alone", 16'h92FF, 16'h8000);
    write_register(8'h19, 16'h7FFF);
    check_inject("all but the enable", 16'h92FF, 16'h003F);
    write_register(8'h19, 16'h8025);
    check_inject("enable and bit 37", 16'h92FF, 16'h8025);
`endif

    // Starts to the wrap, one step at a time around it
    send(START, 65533, 1);
    check_counters("65533 starts");
    for (int step = 65534; step <= 65539; step++) begin
      send(START, 1, 1);
      check_counters($sformatf("%0d starts", step));
    end

    // Second lap on consecutive edges, two starts across the wrap
    send(START, 65532, 0);
    check_counters("131071 starts");
    send(START, 2, 0);
    check_counters("131073 starts");

    // BROKEN holds at 65,535
    send(BROKEN, 65533, 1);
    check_counters("65533 broken");
    for (int step = 65534; step <= 65537; step++) begin
      send(BROKEN, 1, 1);
      check_counters($sformatf("%0d broken", step));
    end
    send(BROKEN, 3, 0);
    check_counters("65540 broken");

    // LONE_PILOTS holds at 65,535, also where a sum passes it
    send(LONE, 21844, 0, 2'd3);
    check_counters("65532 lone pilots");
    send(LONE, 1, 1, 2'd2);
    check_counters("65534 lone pilots");
    send(LONE, 1, 1, 2'd1);
    check_counters("65535 lone pilots");
    send(LONE, 1, 1, 2'd3);
    check_counters("65538 lone pilots");
    send(LONE, 2, 0, 2'd1);
    check_counters("65540 lone pilots");

    // Reset clears every counter, and counting starts again from 0
    send(START, 4657, 0);
    check_counters("135730 starts");
    reset_unit();
    check_counters("the second reset");
`ifdef RCU_CT512_BENCH
    check_inject("the second reset", 16'h0000, 16'h0000);
`endif
    send(START, 1, 1);
    send(BROKEN, 1, 1);
    send(LONE, 1, 1, 2'd1);
    check_counters("one event each");

    end_run();
  end

endmodule
