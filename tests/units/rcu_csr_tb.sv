// ============================================================================
// rcu_csr_tb.sv                    Unit bench of the register block counters
// ============================================================================

`timescale 1ns/1ps

module rcu_csr_tb;

  localparam real         PERIOD_NS          = 7.5;
  localparam int          LANES              = 6;
  localparam int          RECORD_WAIT        = 16;
  localparam int          WATCHDOG_CYCLES    = 1_000_000;
  localparam logic [3:0]  KIND_READBACK      = 4'b0100;
  localparam logic [7:0]  REG_LONE_PILOTS    = 8'h08;
  localparam logic [7:0]  REG_BROKEN         = 8'h09;
  localparam logic [7:0]  REG_OPPORTUNITIES  = 8'h0A;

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

  // Outputs this bench does not read
  logic        readback_busy;
  logic        code_valid;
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

  rcu_csr #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .clear_n         (clear_n),
    .rst_early_n     (rst_early_n),
    .scan_en         (1'b0),
    .table_valid     (1'b0),
    .table_tag       (14'd0),
    .table_data      (64'd0),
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
    .code_resp_valid (1'b0),
    .code_resp_data  (64'd0),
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
    .rb_valid        (rb_valid),
    .rb_ready        (rb_ready),
    .rb_data         (rb_data),
    .mbist_status    (16'd0),
    .mbist_fail_at   (16'd0),
    .mbist_fail_op   (16'd0),
    .mbist_word      (64'd0)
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
    error_count++;
    $error("%s", text);
  endfunction

  function automatic void end_run();
    $display("note: %0d readbacks, %0d starts, %0d cycles", readback_count, starts_total, cycle_count);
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
    check_counters("reset");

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
    send(START, 1, 1);
    send(BROKEN, 1, 1);
    send(LONE, 1, 1, 2'd1);
    check_counters("one event each");

    end_run();
  end

endmodule
