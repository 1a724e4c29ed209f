// ============================================================================
// rcu_diff_tb.sv                   Unit bench of the differential products
// ============================================================================

`timescale 1ns/1ps

module rcu_diff_tb;

  localparam real PERIOD_NS        = 7.5;
  localparam int  ERRORS_SHOWN     = 20;
  localparam int  PASSES           = 32;
  localparam int  PAIRS            = 108;
  localparam int  SUBCARRIERS      = 144;
  localparam int  PRODUCTS         = PASSES * PAIRS * 8;
  localparam int  WATCHDOG_CYCLES  = 120_000;

  logic             clk = 1'b0;
  logic             clear_n = 1'bx;
  logic             rst_early_n = 1'bx;
  logic             opp_start = 1'b0;
  logic             read_valid;
  logic [7:0]       read_address;
  logic             read_capture;
  logic [3:0][47:0] read_data = '0;
  logic             samples_done;
  logic             product_valid;
  logic             product_ready = 1'b0;
  logic [11:0]      product_re;
  logic [11:0]      product_im;

  rcu_diff dut (
    .clk           (clk),
    .clear_n       (clear_n),
    .rst_early_n   (rst_early_n),
    .scan_en       (1'b0),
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Counts and verdict
  // ==========================================================================

  int    cycle_count;
  int    opportunities;
  int    products_taken;
  int    reads;
  int    done_pulses;
  logic  samples_read;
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
    $display("note: %0d opportunities, %0d cycles", opportunities, cycle_count);
    check_gates_seen();
    if (error_count == 0 && opportunities == 2)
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
  // Reference of the interface specification, section 4.2
  // ==========================================================================

  // I and Q of antenna a, symbol s, index k; indices 40 to 43 at full scale
  function automatic logic [23:0] sample(int o, int a, int s, int k);
    logic [11:0] i;
    logic [11:0] q;
    if (k >= 40 && k < 44) begin
      i = (k % 2 == 0) ? 12'h800 : 12'h7ff;
      q = (a % 2 == 0) ? 12'h800 : 12'h7ff;
    end else begin
      i = 12'((o + 1) * 1_103 + a * 977 + s * 2_311 + k * 6_151);
      q = 12'((o + 3) * 2_029 + a * 419 + s * 3_557 + k * 4_649);
    end
    return {i, q};
  endfunction

  // Memory word k of antenna a holds symbol 1 above symbol 0
  function automatic logic [47:0] memory_word(int o, int a, int k);
    return {sample(o, a, 1, k), sample(o, a, 0, k)};
  endfunction

  function automatic logic [11:0] saturate_12(longint value);
    if (value > 2047)
      return 12'h7ff;
    if (value < -2048)
      return 12'h800;
    return 12'(value);
  endfunction

  // Product q of pair j: antenna q / 2, symbol q mod 2
  function automatic logic [23:0] expected_product(int o, int j, int q);
    int          k1;
    int          a;
    int          s;
    logic [23:0] first;
    logic [23:0] second;
    longint      i1;
    longint      q1;
    longint      i2;
    longint      q2;
    k1     = 4 * (j / 3) + j % 3;
    a      = q / 2;
    s      = q % 2;
    first  = sample(o, a, s, k1);
    second = sample(o, a, s, k1 + 1);
    i1 = longint'($signed(first[23:12]));
    q1 = longint'($signed(first[11:0]));
    i2 = longint'($signed(second[23:12]));
    q2 = longint'($signed(second[11:0]));
    return {saturate_12((i2 * i1 + q2 * q1 + 2048) >>> 12), saturate_12((q2 * i1 - i2 * q1 + 2048) >>> 12)};
  endfunction

  // ==========================================================================
  // Sample buffer: address and macro read, then the capture register
  // ==========================================================================

  logic       macro_enable = 1'b0;
  logic [7:0] macro_address = '0;
  logic [3:0][47:0] macro_data = '0;

  always @(posedge clk) begin
    if (clear_n === 1'b1) begin
      if (read_capture === 1'b1)
        read_data <= macro_data;
      if (macro_enable)
        for (int a = 0; a < 4; a++)
          macro_data[a] <= memory_word(opportunities, a, macro_address);
      macro_enable <= read_valid === 1'b1;
      if (read_valid === 1'b1) begin
        macro_address <= read_address;
        reads++;
        if (read_address >= SUBCARRIERS)
          fail($sformatf("read of word %0d", read_address));
        if (samples_read)
          fail($sformatf("read of word %0d after samples_done", read_address));
      end
      if (samples_done === 1'b1) begin
        done_pulses++;
        samples_read = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sequencer: takes products with stalls and compares them
  // ==========================================================================

  // Ready except for 5 edges in every 47
  always @(negedge clk)
    product_ready = (cycle_count % 47) >= 5;

  always @(posedge clk) begin
    cycle_count++;
    if (clear_n === 1'b1 && product_valid === 1'b1 && product_ready === 1'b1) begin
      int          pair;
      logic [23:0] expected;
      pair     = (products_taken / 8) % PAIRS;
      expected = expected_product(opportunities, pair, products_taken % 8);
      if (products_taken >= PRODUCTS)
        fail($sformatf("product %0d beyond the last pass", products_taken));
      else if ({product_re, product_im} !== expected)
        fail($sformatf("pass %0d pair %0d product %0d: 0x%03h 0x%03h, expected 0x%03h 0x%03h",
                       products_taken / (8 * PAIRS), pair, products_taken % 8, product_re, product_im,
                       expected[23:12], expected[11:0]));
      products_taken++;
    end
  end

  // ==========================================================================
  // Clock gates closed while idle
  // ==========================================================================

  // The unit is idle from reset to opp_start and from the last product of
  // an opportunity taken to the next opp_start.
  logic in_opportunity;
  int   idle_edges;

  always @(posedge clk) begin
    if (clear_n === 1'b1 && rst_early_n === 1'b1 && !in_opportunity && opp_start === 1'b0) begin
      idle_edges++;
      tile_gate_closed: assert (dut.u_tile_gate.enable === 1'b0)
        else fail($sformatf("tile_gate_closed: u_tile_gate enable %b at cycle %0d, outside an opportunity",
                            dut.u_tile_gate.enable, cycle_count));
    end
    if (clear_n !== 1'b1 || products_taken == PRODUCTS)
      in_opportunity = 1'b0;
    if (clear_n === 1'b1 && opp_start === 1'b1)
      in_opportunity = 1'b1;
  end

  // A check that never ran is a failure
  function automatic void check_gates_seen();
    $display("note: tile_gate_closed checked at %0d idle edges", idle_edges);
    if (idle_edges == 0)
      fail("tile_gate_closed: no idle edge was checked");
  endfunction

  // ==========================================================================
  // Sequence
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

  // Every input changes at the falling edge, away from the clock gates' latches
  task automatic run_opportunity();
    int waited;
    products_taken = 0;
    reads          = 0;
    done_pulses    = 0;
    samples_read   = 1'b0;
    @(negedge clk);
    opp_start = 1'b1;
    @(negedge clk);
    opp_start = 1'b0;
    waited = 0;
    while (products_taken < PRODUCTS && waited < 2 * PRODUCTS) begin
      @(negedge clk);
      waited++;
    end
    repeat (100) @(negedge clk);
    $display("opportunity %0d: %0d products, %0d reads, %0d samples_done pulses",
             opportunities, products_taken, reads, done_pulses);
    if (products_taken != PRODUCTS)
      fail($sformatf("%0d products, expected %0d", products_taken, PRODUCTS));
    if (done_pulses != 1)
      fail($sformatf("%0d samples_done pulses, expected 1", done_pulses));
    if (product_valid !== 1'b0)
      fail("a product offered after the last pass");
    opportunities++;
  endtask

  initial begin
    reset_unit();
    repeat (20) @(negedge clk);
    run_opportunity();
    run_opportunity();
    end_run();
  end

endmodule
