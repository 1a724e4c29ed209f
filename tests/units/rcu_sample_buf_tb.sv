// ============================================================================
// rcu_sample_buf_tb.sv             Unit bench of the opportunity assembly
// ============================================================================

`timescale 1ns/1ps

module rcu_sample_buf_tb;

  localparam real PERIOD_NS        = 7.5;
  localparam int  SUBCARRIERS      = 144;
  localparam int  BROKEN_AFTER     = 10;
  localparam int  RECORD_WAIT      = 16;
  localparam int  WATCHDOG_CYCLES  = 20_000;

  logic             clk = 1'b0;
  logic             clear_n = 1'bx;
  logic             rst_early_n = 1'bx;
  logic             sample_valid = 1'b0;
  logic             sample_ready;
  logic             sample_symbol = 1'b0;
  logic [7:0]       sample_index = '0;
  logic [95:0]      sample_data = '0;
  logic [25:0]      sample_energy = '0;
  logic             sample_last;
  logic             read_valid = 1'b0;
  logic [7:0]       read_address = '0;
  logic             read_capture = 1'b0;
  logic [3:0][47:0] read_data;
  logic             samples_done = 1'b0;
  logic             opp_start = 1'b0;
  logic             opp_complete;
  logic [33:0]      opp_energy;
  logic             status_loading;
  logic             status_full;
  logic             broken;

  rcu_sample_buf dut (
    .clk            (clk),
    .clear_n        (clear_n),
    .rst_early_n    (rst_early_n),
    .scan_en        (1'b0),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_symbol  (sample_symbol),
    .sample_index   (sample_index),
    .sample_data    (sample_data),
    .sample_energy  (sample_energy),
    .sample_last    (sample_last),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .read_capture   (read_capture),
    .read_data      (read_data),
    .samples_done   (samples_done),
    .opp_start      (opp_start),
    .opp_complete   (opp_complete),
    .opp_energy     (opp_energy),
    .status_loading (status_loading),
    .status_full    (status_full),
    .broken         (broken),
    .test_select    (1'b0),
    .test_write     (1'b0),
    .test_address   (8'd0),
    .test_pattern   (2'd0),
    .test_mask_high (1'b0),
    .test_mask_low  (1'b0),
    .test_capture   (1'b0)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Counts and verdict
  // ==========================================================================

  int    cycle_count;
  int    broken_count;
  int    words_read;
  int    error_count;
  string first_error;

  always @(posedge clk) begin
    cycle_count++;
    if (clear_n === 1'b1 && broken === 1'b1)
      broken_count++;
  end

  function automatic void fail(string text);
    if (error_count == 0)
      first_error = text;
    error_count++;
    $error("%s", text);
  endfunction

  function automatic void end_run();
    $display("note: %0d broken, %0d words read, %0d cycles", broken_count, words_read, cycle_count);
    if (error_count == 0 && words_read == SUBCARRIERS)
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

  // Antenna a of subcarrier k, symbol s, as 24 bits of I and Q
  function automatic logic [23:0] sample(int a, int k, logic s);
    return 24'((a + 1) * 1_000_003 + k * 7919 + int'(s) * 104_729);
  endfunction

  function automatic logic [25:0] energy(int k, logic s);
    return 26'(k * 40_503 + int'(s) * 3_001 + 17);
  endfunction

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

  // One ranging transfer, offered until taken; false if not taken in time
  task automatic send(logic symbol, int index, output logic taken);
    int waited;
    @(negedge clk);
    sample_valid  = 1'b1;
    sample_symbol = symbol;
    sample_index  = 8'(index);
    for (int a = 0; a < 4; a++)
      sample_data[95 - 24 * a -: 24] = sample(a, index, symbol);
    sample_energy = energy(index, symbol);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (sample_ready !== 1'b1 && waited < RECORD_WAIT);
    taken = (waited < RECORD_WAIT);
    @(negedge clk);
    sample_valid = 1'b0;
  endtask

  task automatic pulse(ref logic line);
    @(negedge clk);
    line = 1'b1;
    @(negedge clk);
    line = 1'b0;
  endtask

  // Read word k as the differential unit does, captured two edges after the read
  task automatic read_word(int k);
    logic [3:0][47:0] expected;
    @(negedge clk);
    read_valid   = 1'b1;
    read_address = 8'(k);
    @(negedge clk);
    read_valid   = 1'b0;
    @(negedge clk);
    read_capture = 1'b1;
    @(negedge clk);
    read_capture = 1'b0;
    for (int a = 0; a < 4; a++)
      expected[a] = {sample(a, k, 1'b1), sample(a, k, 1'b0)};
    if (read_data !== expected)
      fail($sformatf("word %0d read 0x%h, expected 0x%h", k, read_data, expected));
    words_read++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic        taken;
    logic [33:0] energy_sum;
    reset_unit();

    // A start that a second start breaks
    for (int k = 0; k < BROKEN_AFTER; k++)
      send(1'b0, k, taken);
    if (status_loading !== 1'b1)
      fail("not loading after the first transfers");

    // A complete opportunity after it, in order
    energy_sum = '0;
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        send(1'(s), k, taken);
        if (!taken)
          fail($sformatf("transfer %0d of symbol %0d not taken", k, s));
        energy_sum += 34'(energy(k, 1'(s)));
      end
    end
    if (broken_count != 1)
      fail($sformatf("%0d broken pulses, expected 1", broken_count));
    if (status_full !== 1'b1 || opp_complete !== 1'b1 || status_loading !== 1'b0)
      fail($sformatf("after the last transfer full %b, complete %b, loading %b",
                     status_full, opp_complete, status_loading));
    if (opp_energy !== energy_sum)
      fail($sformatf("energy 0x%h, expected 0x%h", opp_energy, energy_sum));

    // Nothing is taken while the memories are full
    send(1'b0, 0, taken);
    if (taken)
      fail("a transfer was taken while the memories were full");

    // The start takes the opportunity, which stays in the memories
    pulse(opp_start);
    if (opp_complete !== 1'b0 || status_full !== 1'b1)
      fail($sformatf("after the start complete %b, full %b", opp_complete, status_full));
    for (int k = 0; k < SUBCARRIERS; k++)
      read_word(k);
    if (opp_complete !== 1'b0)
      fail("complete again before the samples were done");

    // The last read frees the memories
    pulse(samples_done);
    if (status_full !== 1'b0 || opp_complete !== 1'b0 || sample_ready !== 1'b1)
      fail($sformatf("after the last read full %b, complete %b, ready %b",
                     status_full, opp_complete, sample_ready));
    send(1'b0, 0, taken);
    if (!taken || status_loading !== 1'b1)
      fail("no new opportunity started after the last read");

    end_run();
  end

endmodule
