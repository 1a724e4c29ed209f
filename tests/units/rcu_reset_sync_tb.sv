// ============================================================================
// rcu_reset_sync_tb.sv             Unit bench of the reset pipeline
// ============================================================================

`timescale 1ns/1ps

module rcu_reset_sync_tb;

  localparam real PERIOD_NS        = 7.5;
  localparam real SETTLE_NS        = 0.1;
  localparam int  ERRORS_SHOWN     = 20;
  localparam int  RESET_EDGES      = 3;
  localparam int  WATCHDOG_CYCLES  = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        test_mode = 1'b0;
  logic        rst_early_n;
  logic        clear_n;

  logic        block_rst_n = 1'bx;
  logic        block_in_ready;
  logic [63:0] block_out_data;
  logic        block_out_valid;

  rcu_reset_sync dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_early_n (rst_early_n),
    .clear_n     (clear_n)
  );

  // The block in test mode, for the early reset at one of its loads
  rcu u_block (
    .clk         (clk),
    .rst_n       (block_rst_n),
    .in_data     ('0),
    .in_tag      ('0),
    .in_valid    (1'b0),
    .in_ready    (block_in_ready),
    .out_data    (block_out_data),
    .out_valid   (block_out_valid),
    .out_ready   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .mbist_start (1'b0),
    .mbist_done  (),
    .mbist_fail  ()
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Counts and verdict
  // ==========================================================================

  int    cycle_count;
  int    function_checks;
  int    bypass_checks;
  int    block_checks;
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
    $display("note: %0d function checks, %0d bypass checks, %0d block checks, %0d cycles",
             function_checks, bypass_checks, block_checks, cycle_count);
    if (function_checks == 0 || bypass_checks == 0 || block_checks == 0)
      fail("a part of the bench made no check");
    if (error_count == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors) %s", error_count, first_error);
    $finish;
  endfunction

  always @(posedge clk)
    cycle_count++;

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: %0d cycles passed", WATCHDOG_CYCLES));
    end_run();
  end

  // ==========================================================================
  // Reference of the pipeline
  // ==========================================================================

  // rst_n as the last two rising edges sampled it
  logic sampled_early = 1'bx;
  logic sampled_clear = 1'bx;

  always @(posedge clk) begin
    sampled_early <= rst_n;
    sampled_clear <= sampled_early;
  end

  // Both outputs are compared shortly after every change of an input, so a
  // bypass must pass rst_n on in the same cycle, without an edge between.
  always @(clk or rst_n or test_mode) begin
    #(SETTLE_NS);
    check_outputs();
  end

  function automatic void check_outputs();
    logic expected_early;
    logic expected_clear;
    string mode;
    expected_early = test_mode ? rst_n : sampled_early;
    expected_clear = test_mode ? rst_n : sampled_clear;
    mode           = test_mode ? "in test mode" : "in function";
    if (rst_early_n !== expected_early)
      fail($sformatf("rst_early_n %s is %b, expected %b (rst_n %b) at %.2f ns",
                     mode, rst_early_n, expected_early, rst_n, $realtime));
    if (clear_n !== expected_clear)
      fail($sformatf("clear_n %s is %b, expected %b (rst_n %b) at %.2f ns",
                     mode, clear_n, expected_clear, rst_n, $realtime));
    if (test_mode && rst_n === 1'b0)
      bypass_checks++;
    else if (!test_mode && rst_n !== 1'bx)
      function_checks++;
  endfunction

  // ==========================================================================
  // Unit: function and test mode
  // ==========================================================================

  task automatic run_unit();
    // Reset from the unknown state and release
    @(negedge clk) rst_n = 1'b0;
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // A reset of one edge, released while the clear is still asserted
    rst_n = 1'b0;
    @(negedge clk) rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Test mode: a reset held across edges
    test_mode = 1'b1;
    @(negedge clk) rst_n = 1'b0;
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // rst_n also changes in the high phase and between two edges, since the
    // bypass holds no flop
    @(posedge clk) #(PERIOD_NS / 8.0) rst_n = 1'b0;
    #(PERIOD_NS / 4.0) rst_n = 1'b1;
    @(negedge clk) #(PERIOD_NS / 8.0) rst_n = 1'b0;
    #(PERIOD_NS / 8.0) rst_n = 1'b1;
    @(posedge clk) #(PERIOD_NS / 8.0) rst_n = 1'b0;
    @(posedge clk) #(PERIOD_NS / 8.0) rst_n = 1'b1;

    // Back to function while the stages hold a reset
    @(negedge clk) rst_n = 1'b0;
    @(negedge clk) rst_n = 1'b1;
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // Block: the early reset at one load in test mode
  // ==========================================================================

  // The ingress head gate is a load of rst_early_n. Its enable is 0 while
  // the block is in reset and no transfer is offered, so its clock runs
  // during a reset only through the early reset, and stops after it.
  int head_edges;

  always @(posedge u_block.u_ingress.head_clk)
    head_edges++;

  task automatic run_block();
    @(negedge clk) block_rst_n = 1'b0;
    #(SETTLE_NS);
    check_block_reset(1'b0);
    head_edges = 0;
    repeat (RESET_EDGES) begin
      @(posedge clk);
      if (u_block.u_ingress.head_load !== 1'b0)
        fail($sformatf("block: head gate enable is %b in reset at %.2f ns",
                       u_block.u_ingress.head_load, $realtime));
    end
    @(negedge clk);
    if (head_edges != RESET_EDGES)
      fail($sformatf("block: head gate clock rose %0d times in %0d reset edges",
                     head_edges, RESET_EDGES));
    block_checks++;

    // Registers behind the gate and the stream ports
    if (u_block.u_ingress.head_data !== '0 || u_block.u_ingress.head_tag !== '0)
      fail("block: head registers not cleared in reset");
    if (block_out_data !== '0)
      fail($sformatf("block: out_data is %h in reset", block_out_data));
    if (block_in_ready !== 1'b0 || block_out_valid !== 1'b0)
      fail($sformatf("block: in_ready %b and out_valid %b in reset",
                     block_in_ready, block_out_valid));
    block_checks++;

    block_rst_n = 1'b1;
    #(SETTLE_NS);
    check_block_reset(1'b1);
    head_edges = 0;
    repeat (4) @(negedge clk);
    if (head_edges != 0)
      fail($sformatf("block: head gate clock rose %0d times after the release", head_edges));
    block_checks++;
  endtask

  function automatic void check_block_reset(logic level);
    if (u_block.rst_early_n !== level)
      fail($sformatf("block: rst_early_n in test mode is %b, expected %b at %.2f ns",
                     u_block.rst_early_n, level, $realtime));
    if (u_block.clear_n !== level)
      fail($sformatf("block: clear_n in test mode is %b, expected %b at %.2f ns",
                     u_block.clear_n, level, $realtime));
    block_checks++;
  endfunction

  initial begin
    run_unit();
    run_block();
    end_run();
  end

endmodule
