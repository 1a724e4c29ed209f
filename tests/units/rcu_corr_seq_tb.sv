// ============================================================================
// rcu_corr_seq_tb.sv               Unit bench of the correlation schedule
// ============================================================================

`timescale 1ns/1ps

module rcu_corr_seq_tb;

  localparam real PERIOD_NS        = 7.5;
  localparam int  ERRORS_SHOWN     = 20;
  localparam int  LANES            = 6;
  localparam int  PASSES           = 32;
  localparam int  PAIRS            = 108;
  localparam int  PRODUCTS         = PASSES * PAIRS * 8;
  localparam int  SLOTS            = PRODUCTS * 8;
  localparam int  ISSUE_CYCLES     = PASSES * ((PAIRS * 64 + LANES - 1) / LANES);
  localparam int  AFTER_CYCLES     = 200;
  localparam int  WATCHDOG_CYCLES  = 200_000;

  logic                   clk = 1'b0;
  logic                   clear_n = 1'bx;
  logic                   rst_early_n = 1'bx;
  logic                   opp_complete = 1'b0;
  logic                   product_valid = 1'b0;
  logic [11:0]            product_re = '0;
  logic [11:0]            product_im = '0;
  logic                   sign_valid = 1'b0;
  logic [7:0]             sign_byte = '0;
  logic                   bank_release = 1'b0;
  logic                   release_bank = 1'b0;
  logic                   opp_start;
  logic                   product_ready;
  logic                   sign_ready;
  logic                   pass_valid;
  logic                   pass_bank;
  logic [4:0]             pass_index;
  logic                   pass_last;
  logic                   lane_issue;
  logic [LANES-1:0]       lane_valid;

  // Outputs this bench does not read
  logic [15:0]            opp_threshold;
  logic [15:0]            opp_target;
  logic [33:0]            opp_energy;
  logic                   opp_flag;
  logic [LANES-1:0][3:0]  lane_entry;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0][12:0] lane_operand_i;
  logic [LANES-1:0][12:0] lane_operand_q;

  rcu_corr_seq #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .clear_n        (clear_n),
    .rst_early_n    (rst_early_n),
    .scan_en        (1'b0),
    .opp_complete   (opp_complete),
    .det_idle       (1'b1),
    .threshold      (16'd0),
    .ranging_target (16'd0),
    .energy         (34'd0),
    .table_write    (1'b0),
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
    .pass_ready     (1'b1),
    .pass_bank      (pass_bank),
    .pass_index     (pass_index),
    .pass_last      (pass_last),
    .bank_release   (bank_release),
    .release_bank   (release_bank),
    .lane_issue     (lane_issue),
    .lane_valid     (lane_valid),
    .lane_entry     (lane_entry),
    .lane_first     (lane_first),
    .lane_operand_i (lane_operand_i),
    .lane_operand_q (lane_operand_q)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Counts and verdict
  // ==========================================================================

  int    cycle_count;
  int    products_taken;
  int    signs_taken;
  int    slots_issued;
  int    issue_cycles;
  int    passes_handed;
  logic  release_pending;
  logic  release_pending_bank;
  int    opportunities;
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

  // Handshakes as the unit's neighbours see them
  always @(posedge clk) begin
    cycle_count++;
    if (clear_n === 1'b1) begin
      if (product_valid && product_ready === 1'b1)
        products_taken++;
      if (sign_valid && sign_ready === 1'b1)
        signs_taken++;
      if (lane_issue === 1'b1)
        issue_cycles++;
      slots_issued += $countones(lane_valid);
      if (pass_valid === 1'b1) begin
        if (pass_index !== 5'(passes_handed) || pass_bank !== 1'(passes_handed))
          fail($sformatf("pass %0d handed over as pass %0d in bank %0d", passes_handed, pass_index, pass_bank));
        if (pass_last !== (passes_handed == PASSES - 1))
          fail($sformatf("pass %0d handed over with pass_last %b", passes_handed, pass_last));
        passes_handed++;
        release_pending      = 1'b1;
        release_pending_bank = pass_bank;
      end
    end
  end

  // ==========================================================================
  // Clock gates closed while idle
  // ==========================================================================

  // The sequencer is idle between opportunities, from reset and from the
  // release of the last pass's bank until opp_complete is raised, while
  // products and sign bytes are still offered.
  typedef enum int {FILL_GATE, PASS_GATE, GATES} gate_kind;

  logic between_opportunities;
  int   idle_edges [GATES];

  always @(posedge clk) begin
    if (clear_n === 1'b1 && rst_early_n === 1'b1 && between_opportunities && opp_complete === 1'b0) begin
      idle_edges[FILL_GATE]++;
      fill_gate_closed: assert (dut.u_fill_gate.enable === 1'b0)
        else fail($sformatf("fill_gate_closed: u_fill_gate enable %b at cycle %0d, between opportunities",
                            dut.u_fill_gate.enable, cycle_count));
      idle_edges[PASS_GATE]++;
      pass_gate_closed: assert (dut.u_pass_gate.enable === 1'b0)
        else fail($sformatf("pass_gate_closed: u_pass_gate enable %b at cycle %0d, between opportunities",
                            dut.u_pass_gate.enable, cycle_count));
    end

    if (clear_n !== 1'b1 || (bank_release === 1'b1 && passes_handed == PASSES))
      between_opportunities = 1'b1;
    if (opp_complete === 1'b1)
      between_opportunities = 1'b0;
  end

  // A check that never ran is a failure
  function automatic void check_gates_seen();
    string names [GATES] = '{"fill_gate_closed", "pass_gate_closed"};
    for (int g = 0; g < GATES; g++) begin
      $display("note: %s checked at %0d idle edges", names[g], idle_edges[g]);
      if (idle_edges[g] == 0)
        fail($sformatf("%s: no idle edge was checked", names[g]));
    end
  endfunction

  // ==========================================================================
  // Neighbours
  // ==========================================================================

  // Every input changes at the falling edge, away from the clock gates' latches.
  // Products and sign bytes are offered at every edge, and each handed bank is
  // released one edge after its hand-over, as by a detector that drains at once.
  always @(negedge clk) begin
    bank_release    = release_pending === 1'b1;
    release_bank    = release_pending_bank;
    release_pending = 1'b0;
    product_re = 12'(products_taken * 37);
    product_im = 12'(products_taken * 91);
    sign_byte  = 8'(signs_taken * 29);
  end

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

  // One opportunity from its start to the last hand-over, then idle edges
  // with products still offered, in which nothing may be taken
  task automatic run_opportunity();
    int products_before;
    int start_cycle;
    products_taken = 0;
    signs_taken    = 0;
    slots_issued   = 0;
    issue_cycles   = 0;
    passes_handed  = 0;
    @(negedge clk);
    opp_complete  = 1'b1;
    product_valid = 1'b1;
    sign_valid    = 1'b1;
    do @(posedge clk); while (opp_start !== 1'b1);
    start_cycle = cycle_count;
    @(negedge clk);
    opp_complete = 1'b0;

    while (passes_handed < PASSES && cycle_count - start_cycle < 2 * ISSUE_CYCLES)
      @(posedge clk);
    products_before = products_taken;
    repeat (AFTER_CYCLES) @(posedge clk);
    opportunities++;
    $display("opportunity %0d: %0d products, %0d sign bytes, %0d slots in %0d issue cycles, %0d passes",
             opportunities, products_before, signs_taken, slots_issued, issue_cycles, passes_handed);

    if (passes_handed != PASSES)
      fail($sformatf("%0d passes handed over, expected %0d", passes_handed, PASSES));
    if (products_before != PRODUCTS)
      fail($sformatf("%0d products taken, expected %0d", products_before, PRODUCTS));
    if (products_taken != products_before)
      fail($sformatf("%0d products taken after the last pass", products_taken - products_before));
    if (signs_taken != PASSES * PAIRS)
      fail($sformatf("%0d sign bytes taken, expected %0d", signs_taken, PASSES * PAIRS));
    if (slots_issued != SLOTS)
      fail($sformatf("%0d lane slots issued, expected %0d", slots_issued, SLOTS));
    if (issue_cycles != ISSUE_CYCLES)
      fail($sformatf("%0d issue cycles, expected %0d", issue_cycles, ISSUE_CYCLES));

    @(negedge clk);
    product_valid = 1'b0;
    sign_valid    = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    reset_unit();
    repeat (20) @(negedge clk);
    run_opportunity();
    run_opportunity();
    end_run();
  end

endmodule
