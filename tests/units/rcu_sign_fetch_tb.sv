// ============================================================================
// rcu_sign_fetch_tb.sv             Unit bench of the code table and sign reads
// ============================================================================

`timescale 1ns/1ps

module rcu_sign_fetch_tb;

  localparam real PERIOD_NS        = 7.5;
  localparam int  ERRORS_SHOWN     = 20;
  localparam int  PASSES           = 32;
  localparam int  PAIRS            = 108;
  localparam int  WORDS            = 216;
  localparam int  RECORD_WAIT      = 16;
  localparam int  WATCHDOG_CYCLES  = 60_000;

  logic        clk = 1'b0;
  logic        clear_n = 1'bx;
  logic        rst_early_n = 1'bx;
  logic        code_valid = 1'b0;
  logic        code_write = 1'b0;
  logic        code_memory = 1'b0;
  logic [7:0]  code_word = '0;
  logic [63:0] code_data = '0;
  logic        code_resp_valid;
  logic [63:0] code_resp_data;
  logic        opp_start = 1'b0;
  logic        sign_valid;
  logic        sign_ready = 1'b0;
  logic [7:0]  sign_byte;
  logic        test_select = 1'b0;
  logic        test_write = 1'b0;
`ifdef RCU_CT512_BENCH
  logic [8:0]  test_address = '0;
`else
  logic [7:0]  test_address = '0;
`endif
  logic [1:0]  test_pattern = '0;

  rcu_sign_fetch dut (
    .clk             (clk),
    .clear_n         (clear_n),
    .rst_early_n     (rst_early_n),
    .scan_en         (1'b0),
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
    .test_select     (test_select),
    .test_write      (test_write),
    .test_address    (test_address),
    .test_pattern    (test_pattern),
    .test_capture    (1'b0)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Counts and verdict
  // ==========================================================================

  int    cycle_count;
  int    responses;
  int    signs_taken;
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
    $display("note: %0d readbacks, %0d sign bytes, %0d cycles", responses, signs_taken, cycle_count);
    check_gates_seen();
    if (error_count == 0 && signs_taken == PASSES * PAIRS)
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

  // Word w of memory m
  function automatic logic [63:0] table_word(int m, int w);
    return 64'h9e37_79b9_7f4a_7c15 * 64'(m * 256 + w + 1);
  endfunction

  // Sign byte of pass n and pair j: byte n mod 8 of word 108 h + j of memory
  // n / 16, with h = (n mod 16) / 8
  function automatic logic [7:0] expected_sign(int n, int j);
    logic [63:0] word;
    word = table_word(n / 16, 108 * ((n % 16) / 8) + j);
    return word[8 * (n % 8) +: 8];
  endfunction

  // ==========================================================================
  // Clock gates closed while idle
  // ==========================================================================

  // The unit is idle outside an opportunity, from reset to opp_start and
  // from the last sign byte taken to the next opp_start. A table access
  // opens the stage gate for the access's edge and the three stages behind
  // it, the address gate for its own edge, and neither of the others. A
  // self-test access opens the address gate alone.
  typedef enum int {ORDER_GATE, STAGE_GATE, QUEUE_GATE, ADDRESS_GATE, GATES} gate_kind;

  logic       in_opportunity;
  logic [2:0] table_history;
  int         idle_edges [GATES];

  always @(posedge clk) begin
    if (clear_n === 1'b1 && rst_early_n === 1'b1) begin
      if (!in_opportunity && opp_start === 1'b0) begin
        idle_edges[ORDER_GATE]++;
        order_gate_closed: assert (dut.u_order_gate.enable === 1'b0)
          else fail($sformatf("order_gate_closed: u_order_gate enable %b at cycle %0d, outside an opportunity",
                              dut.u_order_gate.enable, cycle_count));
        idle_edges[QUEUE_GATE]++;
        queue_gate_closed: assert (dut.u_queue_gate.enable === 1'b0)
          else fail($sformatf("queue_gate_closed: u_queue_gate enable %b at cycle %0d, outside an opportunity",
                              dut.u_queue_gate.enable, cycle_count));
        if (code_valid === 1'b0 && test_select === 1'b0) begin
          idle_edges[ADDRESS_GATE]++;
          address_gate_closed: assert (dut.u_address_gate.enable === 1'b0)
            else fail($sformatf("address_gate_closed: u_address_gate enable %b at cycle %0d, no table access",
                                dut.u_address_gate.enable, cycle_count));
        end
        if (code_valid === 1'b0 && table_history == 3'b000) begin
          idle_edges[STAGE_GATE]++;
          stage_gate_closed: assert (dut.u_stage_gate.enable === 1'b0)
            else fail($sformatf("stage_gate_closed: u_stage_gate enable %b at cycle %0d, no table access in four edges",
                                dut.u_stage_gate.enable, cycle_count));
        end
      end
    end

    table_history = {table_history[1:0], code_valid === 1'b1};
    if (clear_n !== 1'b1 || signs_taken == PASSES * PAIRS)
      in_opportunity = 1'b0;
    if (clear_n === 1'b1 && opp_start === 1'b1)
      in_opportunity = 1'b1;
  end

  // A check that never ran is a failure
  function automatic void check_gates_seen();
    string names [GATES] = '{"order_gate_closed", "stage_gate_closed", "queue_gate_closed", "address_gate_closed"};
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

  // Table accesses take the memory at once, one an edge
  task automatic write_word(int m, int w);
    @(negedge clk);
    code_valid  = 1'b1;
    code_write  = 1'b1;
    code_memory = 1'(m);
    code_word   = 8'(w);
    code_data   = table_word(m, w);
    @(negedge clk);
    code_valid  = 1'b0;
    code_write  = 1'b0;
    code_data   = '0;
  endtask

  // A readback and its response
  task automatic read_word(int m, int w);
    read_expect(m, w, table_word(m, w));
  endtask

  task automatic read_expect(int m, int w, logic [63:0] expected);
    int waited;
    @(negedge clk);
    code_valid  = 1'b1;
    code_write  = 1'b0;
    code_memory = 1'(m);
    code_word   = 8'(w);
    @(negedge clk);
    code_valid  = 1'b0;
    waited = 0;
    while (code_resp_valid !== 1'b1 && waited < RECORD_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= RECORD_WAIT) begin
      fail($sformatf("no response to the readback of word %0d of memory %0d", w, m));
      return;
    end
    responses++;
    if (code_resp_data !== expected)
      fail($sformatf("word %0d of memory %0d read 0x%h, expected 0x%h", w, m, code_resp_data, expected));
  endtask

`ifdef RCU_CT512_BENCH
  // The self-test port writes the pattern into all 64 bits at a 9-bit
  // address, and table memory m word w is word 256 m + w of the one memory
  task automatic test_write_word(int address, logic [1:0] pattern);
    @(negedge clk);
    test_select  = 1'b1;
    test_write   = 1'b1;
    test_address = 9'(address);
    test_pattern = pattern;
    @(negedge clk);
    test_select  = 1'b0;
    test_write   = 1'b0;
    test_pattern = '0;
  endtask
`endif

  // Sign bytes in pass and pair order; ready on two edges of three
  always @(posedge clk) begin
    cycle_count++;
    if (clear_n === 1'b1 && sign_valid === 1'b1 && sign_ready === 1'b1) begin
      if (signs_taken >= PASSES * PAIRS)
        fail($sformatf("sign byte %0d beyond the last pass", signs_taken));
      else if (sign_byte !== expected_sign(signs_taken / PAIRS, signs_taken % PAIRS))
        fail($sformatf("pass %0d pair %0d: sign byte 0x%02h, expected 0x%02h", signs_taken / PAIRS,
                       signs_taken % PAIRS, sign_byte, expected_sign(signs_taken / PAIRS, signs_taken % PAIRS)));
      signs_taken++;
    end
  end

  always @(negedge clk)
    sign_ready = (cycle_count % 3) != 0;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    reset_unit();
    repeat (20) @(negedge clk);

    for (int m = 0; m < 2; m++)
      for (int w = 0; w < WORDS; w++)
        write_word(m, w);

    // Readbacks of both memories
    read_word(0, 5);
    read_word(1, 200);
    read_word(0, 17);
    read_word(1, 63);

    // Sign reads of a whole opportunity, with readbacks that meet them
    @(negedge clk);
    opp_start = 1'b1;
    @(negedge clk);
    opp_start = 1'b0;
    for (int r = 0; r < 8; r++) begin
      repeat (1500) @(negedge clk);
      read_word(r % 2, 13 * r + 3);
    end
    while (signs_taken < PASSES * PAIRS && cycle_count < WATCHDOG_CYCLES - 100)
      @(negedge clk);
    if (signs_taken != PASSES * PAIRS)
      fail($sformatf("%0d sign bytes, expected %0d", signs_taken, PASSES * PAIRS));
    repeat (20) @(negedge clk);
    if (sign_valid !== 1'b0)
      fail("sign bytes offered after the last pass");

`ifdef RCU_CT512_BENCH
    // Unused words of both table memories, then self-test writes on both
    // sides of address 256, each read back through the table port
    write_word(0, 255);
    write_word(1, 216);
    write_word(1, 255);
    read_word(0, 255);
    read_word(1, 216);
    read_word(1, 255);
    test_write_word(0, 2'b01);
    test_write_word(255, 2'b10);
    test_write_word(256, 2'b11);
    test_write_word(383, 2'b10);
    test_write_word(511, 2'b01);
    read_expect(0, 0, {32{2'b01}});
    read_expect(0, 255, {32{2'b10}});
    read_expect(1, 0, {32{2'b11}});
    read_expect(1, 127, {32{2'b10}});
    read_expect(1, 255, {32{2'b01}});
    read_word(0, 1);
    read_word(1, 1);
`endif

    end_run();
  end

endmodule
