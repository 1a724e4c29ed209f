// ============================================================================
// rcu_mbist_faults_tb.sv           Memory self-test bench with injected faults
// ============================================================================

`timescale 1ns/1ps

// Storage of each memory's kit model. The one-table derivative holds both
// table memories in memory 4 and has no memory 5.
`define CORE_0 dut.u_sample.u_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist
`define CORE_1 dut.u_sample.u_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist
`define CORE_2 dut.u_sample.u_ram2.u_macro.i_SRAM_1P_behavioral_bm_bist
`define CORE_3 dut.u_sample.u_ram3.u_macro.i_SRAM_1P_behavioral_bm_bist
`ifdef RCU_CT512_BENCH
`define CORE_4 dut.u_sign.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist
`else
`define CORE_4 dut.u_sign.u_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist
`define CORE_5 dut.u_sign.u_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist
`endif
`define CORE_6 dut.u_cinr.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist

module rcu_mbist_faults_tb;

  localparam real         PERIOD_NS       = 7.5;
  localparam real         PATCH_DELAY_NS  = 1.0;
  localparam int          MEMORIES        = 7;
  localparam int          REFERENCE       = 7;
  localparam int          ELEMENTS        = 15;
`ifdef RCU_CT512_BENCH
  localparam int          WORDS           = 512;
  localparam int          ADDRESS_BITS    = 9;
  localparam int          OPERATIONS      = 11776;
  localparam int          TEST_CYCLES     = 11780;
`else
  localparam int          WORDS           = 256;
  localparam int          ADDRESS_BITS    = 8;
  localparam int          OPERATIONS      = 6656;
  localparam int          TEST_CYCLES     = 6660;
`endif
  localparam int          ACCESS_DELAY    = 3;
  localparam int          READY_WAIT      = 400;
  localparam int          RECORD_WAIT     = 32;
  localparam int          DONE_WAIT       = 20_000;
`ifdef RCU_CT512_BENCH
  localparam int          WATCHDOG_CYCLES = 700_000;
`else
  localparam int          WATCHDOG_CYCLES = 400_000;
`endif
  localparam int          REPORT_LIMIT    = 4;
  localparam logic [3:0]  KIND_READBACK   = 4'b0100;
  localparam logic [7:0]  REG_STATUS      = 8'h11;
  localparam logic [7:0]  REG_FAIL_AT     = 8'h12;
  localparam logic [7:0]  REG_FAIL_OP     = 8'h13;
  localparam logic [7:0]  REG_WORD0       = 8'h14;

  // First operation of each element, as the interface specification lists it
`ifdef RCU_CT512_BENCH
  localparam int FIRST_OPERATION [ELEMENTS] = '{
    0, 512, 1536, 2560, 3584, 4608, 5120, 5632, 6656, 7680, 8704, 9728, 10240, 10752, 11264
  };
`else
  localparam int FIRST_OPERATION [ELEMENTS] = '{
    0, 256, 768, 1280, 1792, 2304, 2560, 2816, 3328, 3840, 4352, 4864, 5120, 5632, 6144
  };
`endif

  typedef enum int {
    FAULT_FREE, STUCK_AT_0, STUCK_AT_1, NO_RISE, NO_FALL,
    SHARED_WORD, NO_WORD, COUPLING, WORD_COUPLING, MASK_WRITTEN, MASK_HELD,
    ADDRESS_BIT, PATTERN_COUPLING
  } fault_kind;

  typedef struct {
    fault_kind kind;
    int        memory;
    int        word;
    int        bit_index;
    int        aggressor;
    int        aggressor_bit;
  } fault;

  typedef struct {
    string     name;
    fault      first;
    fault      second;
  } fault_case;

  typedef struct packed {
    logic        enable;
    logic        write;
    logic [ADDRESS_BITS-1:0] address;
    logic [63:0] data;
    logic [63:0] mask;
  } memory_access;

  typedef struct {
    bit          failed;
    logic [6:0]  memories;
    int          memory;
    int          element;
    int          address;
    int          operation;
    logic [63:0] word;
  } outcome;

  typedef enum int {NONE, WRITE_FULL, WRITE_UPPER, WRITE_LOWER, READ} operation_kind;
  typedef enum int {ZEROS, ONES, CHECKER, INVERSE, MIXED} background;

  typedef struct {
    bit            down;
    int            count;
    operation_kind kind [2];
    background     data [2];
  } march_element;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [95:0]  in_data = '0;
  logic [15:0]  in_tag = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [15:0]  scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  rcu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_data      (in_data),
    .in_tag       (in_tag),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int    edge_count;
  int    error_count;
  int    case_errors;
  int    diagnosis_errors;
  int    cases_run;
  string first_error;

  function automatic void fail(string text, bit diagnosis = 0);
    if (error_count == 0)
      first_error = text;
    error_count++;
    case_errors++;
    diagnosis_errors += diagnosis;
    $error("%s", text);
  endfunction

  // Test length T as mbist_done shows it, over every case
  int    length_lowest  = 0;
  int    length_highest = 0;

  function automatic void end_run();
    $display("note: %0d cases in %0d cycles", cases_run, edge_count);
    $display("note: T measured as %0d to %0d cycles, with mbist_done first 1 after edge s + 1 + T, %0d specified",
             length_lowest, length_highest, TEST_CYCLES);
    if (error_count == 0 && cases_run > 0)
      $display("FAULTS PASS (%0d cases)", cases_run);
    else
      $display("FAULTS FAIL (%0d errors in %0d cases) %s", error_count, cases_run, first_error);
    $finish;
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: %0d cycles passed", WATCHDOG_CYCLES));
    end_run();
  end

  // ==========================================================================
  // March elements
  // ==========================================================================

  function automatic march_element places(operation_kind first_kind, background first_data,
                                          operation_kind second_kind, background second_data);
    march_element x;
    x.kind[0] = first_kind;
    x.data[0] = first_data;
    x.kind[1] = second_kind;
    x.data[1] = second_data;
    x.count   = (second_kind == NONE) ? 1 : 2;
    return x;
  endfunction

  function automatic march_element element_at(int element);
    march_element x;
    case (element)
      0:       x = places(WRITE_FULL,  ZEROS,    NONE,        ZEROS);
      1:       x = places(READ,        ZEROS,    WRITE_FULL,  ONES);
      2:       x = places(READ,        ONES,     WRITE_FULL,  ZEROS);
      3:       x = places(READ,        ZEROS,    WRITE_FULL,  ONES);
      4:       x = places(READ,        ONES,     WRITE_FULL,  ZEROS);
      5:       x = places(READ,        ZEROS,    NONE,        ZEROS);
      6:       x = places(WRITE_FULL,  CHECKER,  NONE,        ZEROS);
      7:       x = places(READ,        CHECKER,  WRITE_FULL,  INVERSE);
      8:       x = places(READ,        INVERSE,  WRITE_FULL,  CHECKER);
      9:       x = places(READ,        CHECKER,  WRITE_FULL,  INVERSE);
      10:      x = places(READ,        INVERSE,  WRITE_FULL,  CHECKER);
      11:      x = places(READ,        CHECKER,  NONE,        ZEROS);
      12:      x = places(WRITE_UPPER, INVERSE,  READ,        MIXED);
      13:      x = places(WRITE_LOWER, CHECKER,  READ,        MIXED);
      default: x = places(WRITE_LOWER, INVERSE,  READ,        INVERSE);
    endcase
    x.down = (element == 3 || element == 4 || element == 9 || element == 10);
    return x;
  endfunction

  // Addresses of an element and words of a memory (interface specification,
  // sections 10.3, 11.2 and 11.3)
  function automatic int element_words(int element);
`ifdef RCU_CT512_BENCH
    return (element < 12) ? 512 : 256;
`else
    return 256;
`endif
  endfunction

  function automatic int memory_words(int memory);
`ifdef RCU_CT512_BENCH
    return (memory == 4) ? 512 : 256;
`else
    return 256;
`endif
  endfunction

  function automatic bit memory_present(int memory);
`ifdef RCU_CT512_BENCH
    return memory != 5;
`else
    return 1;
`endif
  endfunction

  // Memories 4 to 6 sit out elements 12 to 14, and a memory makes no access
  // at an address beyond its words
  function automatic bit accessed(int memory, int element, int address);
    return memory_present(memory) && address < memory_words(memory) && !(memory >= 4 && element >= 12);
  endfunction

  function automatic logic [63:0] width_mask(int memory);
    return (memory < 4) ? {16'd0, {48{1'b1}}} : {64{1'b1}};
  endfunction

  // Bit i of the checkerboard word at address a is i[0] XOR a[0]
  function automatic logic [63:0] background_word(background data, int address, int memory);
    logic [63:0] board;
    logic [63:0] word;
    for (int i = 0; i < 64; i++)
      board[i] = i[0] ^ address[0];
    case (data)
      ZEROS:   word = '0;
      ONES:    word = '1;
      CHECKER: word = board;
      INVERSE: word = ~board;
      default: word = {~board[63:24], board[23:0]};
    endcase
    return word & width_mask(memory);
  endfunction

  // What memory m is given by one operation of an element
  function automatic memory_access planned_access(int memory, int element, int place, int address);
    march_element x;
    memory_access access;
    x = element_at(element);
    access.enable  = 1'b1;
    access.write   = (x.kind[place] != READ);
    access.address = address[ADDRESS_BITS-1:0];
    access.data    = background_word(x.data[place], address, memory);
    case (x.kind[place])
      WRITE_UPPER: access.mask = {16'd0, {24{1'b1}}, 24'd0};
      WRITE_LOWER: access.mask = {40'd0, {24{1'b1}}};
      default:     access.mask = width_mask(memory);
    endcase
    return access;
  endfunction

  // Element, place and address of operation j
  function automatic void locate(int operation, output int element, output int place, output int address);
    march_element x;
    int           position;
    element = -1;
    place   = 0;
    address = 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      x = element_at(e);
      if (operation >= FIRST_OPERATION[e] && operation < FIRST_OPERATION[e] + x.count * element_words(e)) begin
        position = (operation - FIRST_OPERATION[e]) / x.count;
        element  = e;
        place    = (operation - FIRST_OPERATION[e]) % x.count;
        address  = x.down ? element_words(e) - 1 - position : position;
      end
    end
  endfunction

  // The element table adds up to the listed first operations
  function automatic void check_element_table();
    int first;
    first = 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      if (first != FIRST_OPERATION[e])
        fail($sformatf("element table: element %0d starts at %0d, listed %0d", e, first, FIRST_OPERATION[e]));
      first += element_at(e).count * element_words(e);
    end
    if (first != OPERATIONS)
      fail($sformatf("element table: %0d operations, listed %0d", first, OPERATIONS));
  endfunction

  // ==========================================================================
  // Model storage
  // ==========================================================================

  logic [63:0] reference_words [WORDS];

  function automatic logic [63:0] stored(int memory, int address);
    case (memory)
      0:       return {16'd0, `CORE_0.memory[address]};
      1:       return {16'd0, `CORE_1.memory[address]};
      2:       return {16'd0, `CORE_2.memory[address]};
      3:       return {16'd0, `CORE_3.memory[address]};
      4:       return `CORE_4.memory[address];
`ifndef RCU_CT512_BENCH
      5:       return `CORE_5.memory[address];
`endif
      6:       return `CORE_6.memory[address];
      default: return reference_words[address];
    endcase
  endfunction

  function automatic void store(int memory, int address, logic [63:0] word);
    case (memory)
      0:       `CORE_0.memory[address] = word[47:0];
      1:       `CORE_1.memory[address] = word[47:0];
      2:       `CORE_2.memory[address] = word[47:0];
      3:       `CORE_3.memory[address] = word[47:0];
      4:       `CORE_4.memory[address] = word;
`ifndef RCU_CT512_BENCH
      5:       `CORE_5.memory[address] = word;
`endif
      6:       `CORE_6.memory[address] = word;
      default: reference_words[address] = word;
    endcase
  endfunction

  // The model's own inputs after its BIST multiplexer
  function automatic memory_access model_access(int memory);
    memory_access access;
    case (memory)
      0:       access = '{`CORE_0.MEN_MUX, `CORE_0.WEN_MUX, ADDRESS_BITS'(`CORE_0.ADDR_MUX), {16'd0, `CORE_0.DIN_MUX}, {16'd0, `CORE_0.BM_MUX}};
      1:       access = '{`CORE_1.MEN_MUX, `CORE_1.WEN_MUX, ADDRESS_BITS'(`CORE_1.ADDR_MUX), {16'd0, `CORE_1.DIN_MUX}, {16'd0, `CORE_1.BM_MUX}};
      2:       access = '{`CORE_2.MEN_MUX, `CORE_2.WEN_MUX, ADDRESS_BITS'(`CORE_2.ADDR_MUX), {16'd0, `CORE_2.DIN_MUX}, {16'd0, `CORE_2.BM_MUX}};
      3:       access = '{`CORE_3.MEN_MUX, `CORE_3.WEN_MUX, ADDRESS_BITS'(`CORE_3.ADDR_MUX), {16'd0, `CORE_3.DIN_MUX}, {16'd0, `CORE_3.BM_MUX}};
      4:       access = '{`CORE_4.MEN_MUX, `CORE_4.WEN_MUX, `CORE_4.ADDR_MUX, `CORE_4.DIN_MUX, `CORE_4.BM_MUX};
`ifdef RCU_CT512_BENCH
      6:       access = '{`CORE_6.MEN_MUX, `CORE_6.WEN_MUX, ADDRESS_BITS'(`CORE_6.ADDR_MUX), `CORE_6.DIN_MUX, `CORE_6.BM_MUX};
      default: access = '{1'b0, 1'b0, '0, '0, '0};
`else
      5:       access = '{`CORE_5.MEN_MUX, `CORE_5.WEN_MUX, `CORE_5.ADDR_MUX, `CORE_5.DIN_MUX, `CORE_5.BM_MUX};
      default: access = '{`CORE_6.MEN_MUX, `CORE_6.WEN_MUX, `CORE_6.ADDR_MUX, `CORE_6.DIN_MUX, `CORE_6.BM_MUX};
`endif
    endcase
    return access;
  endfunction

  // ==========================================================================
  // Fault models
  // ==========================================================================

  // The mask faults tie a bit's write enable to the same place in the other half
  function automatic int partner_bit(int bit_index);
    return (bit_index < 24) ? bit_index + 24 : bit_index - 24;
  endfunction

  // Correct the fault-free result of a write as the faulty cell would hold it.
  // The victim and aggressor words are read before the write (prior) and after it.
  function automatic void fault_after_write(fault f, int memory, memory_access access,
                                            logic [63:0] prior, logic [63:0] prior_aggressor);
    logic [63:0] word;
    logic [63:0] aggressor;
    int          b;
    bit          here;
    if (access.enable !== 1'b1 || access.write !== 1'b1)
      return;

    // A decoder that ignores address bit b: both words of a pair hold what
    // was last written to either
    if (f.kind == ADDRESS_BIT) begin
      store(memory, int'(access.address) ^ (1 << f.bit_index), stored(memory, int'(access.address)));
      return;
    end
    word      = stored(memory, f.word);
    aggressor = stored(memory, f.aggressor);
    b         = f.bit_index;
    here      = (access.address == f.word[ADDRESS_BITS-1:0]);
    case (f.kind)
      STUCK_AT_0:    if (here) word[b] = 1'b0;
      STUCK_AT_1:    if (here) word[b] = 1'b1;
      NO_RISE:       if (here && prior[b] == 1'b0) word[b] = 1'b0;
      NO_FALL:       if (here && prior[b] == 1'b1) word[b] = 1'b1;
      SHARED_WORD:   if (access.address == f.aggressor[ADDRESS_BITS-1:0]) word = (prior & ~access.mask) | (access.data & access.mask);
      NO_WORD:       if (here) word = prior;
      COUPLING:      if (here && prior[b] != word[b]) word[b + 1] = ~word[b + 1];
      WORD_COUPLING: if (access.address == f.aggressor[ADDRESS_BITS-1:0] && prior_aggressor[f.aggressor_bit] && !aggressor[f.aggressor_bit])
                       word[b] = 1'b1;
      PATTERN_COUPLING:
                     if (access.address == f.aggressor[ADDRESS_BITS-1:0] && prior_aggressor[f.aggressor_bit] && !aggressor[f.aggressor_bit] &&
                         !prior_aggressor[f.aggressor_bit + 1] && aggressor[f.aggressor_bit + 1])
                       word[b] = 1'b1;
      MASK_WRITTEN:  if (here && !access.mask[b] && access.mask[partner_bit(b)]) word[b] = access.data[b];
      MASK_HELD:     if (here && access.mask[b] && !access.mask[partner_bit(b)]) word[b] = prior[b];
      default:       ;
    endcase
    store(memory, f.word, word);
  endfunction

  // The faulty memory starts from zeros, so that each fault is found through
  // the test's own writes and a lost write reads back a defined value
  function automatic void prepare_memory(fault f);
    logic [63:0] word;
    if (f.kind == FAULT_FREE)
      return;
    for (int address = 0; address < memory_words(f.memory); address++) begin
      word = '0;
      if (address == f.word && f.kind == STUCK_AT_1)
        word[f.bit_index] = 1'b1;
      store(f.memory, address, word);
      reference_words[address] = word;
    end
  endfunction

  fault_case active;
  bit        injecting;
  string     case_name;

  // Patch the faulty cell after the edge at which the model writes
  always @(posedge clk) begin : inject
    memory_access access [2];
    logic [63:0]  prior [2];
    logic [63:0]  prior_aggressor [2];
    fault         f [2];
    if (injecting) begin
      f[0] = active.first;
      f[1] = active.second;
      for (int i = 0; i < 2; i++) begin
        access[i]          = model_access(f[i].memory);
        prior[i]           = stored(f[i].memory, f[i].word);
        prior_aggressor[i] = stored(f[i].memory, f[i].aggressor);
      end
      #(PATCH_DELAY_NS);
      for (int i = 0; i < 2; i++)
        fault_after_write(f[i], f[i].memory, access[i], prior[i], prior_aggressor[i]);
    end
  end

  // ==========================================================================
  // Reference run of the test on the faulty memory
  // ==========================================================================

  function automatic outcome reference_test(fault f);
    outcome       result;
    march_element x;
    memory_access access;
    logic [63:0]  prior;
    logic [63:0]  prior_aggressor;
    logic [63:0]  word;
    int           address;
    int           operation;
    result.failed    = 0;
    result.memories  = '0;
    result.memory    = 0;
    result.element   = 0;
    result.address   = 0;
    result.operation = 0;
    result.word      = '0;
    if (f.kind == FAULT_FREE)
      return result;
    operation = 0;
    for (int e = 0; e < ELEMENTS; e++) begin
      x = element_at(e);
      for (int n = 0; n < element_words(e); n++) begin
        address = x.down ? element_words(e) - 1 - n : n;
        for (int p = 0; p < x.count; p++) begin
          if (accessed(f.memory, e, address)) begin
            access = planned_access(f.memory, e, p, address);
            if (!access.write) begin
              word = reference_words[address];
              if (word !== access.data) begin
                if (!result.failed) begin
                  result.failed    = 1;
                  result.memory    = f.memory;
                  result.element   = e;
                  result.address   = address;
                  result.operation = operation;
                  result.word      = word;
                end
                result.memories[f.memory] = 1'b1;
              end
            end else begin
              prior           = reference_words[f.word];
              prior_aggressor = reference_words[f.aggressor];
              reference_words[address] = (reference_words[address] & ~access.mask) | (access.data & access.mask);
              fault_after_write(f, REFERENCE, access, prior, prior_aggressor);
            end
          end
          operation++;
        end
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Memory accesses against the element table
  // ==========================================================================

  int start_edge = -1;
  int access_errors;

  // Operation j is made by the memories at edge s + 3 + j
  function automatic void check_operation(int operation);
    memory_access want;
    memory_access got;
    int           element;
    int           place;
    int           address;
    bit           wrong;
    locate(operation, element, place, address);
    for (int m = 0; m < MEMORIES; m++) begin
      if (!memory_present(m))
        continue;
      got   = model_access(m);
      wrong = 0;
      if (accessed(m, element, address)) begin
        want = planned_access(m, element, place, address);
        if (got.enable !== 1'b1 || got.write !== want.write || got.address !== want.address)
          wrong = 1;
        if (want.write && ((got.data & width_mask(m)) !== want.data || (got.mask & width_mask(m)) !== want.mask))
          wrong = 1;
      end else if (!(m == 6 && element >= 12) && got.enable !== 1'b0) begin
        // The statistics clear owns memory 6 in elements 12 to 14
        wrong = 1;
      end
      if (wrong) begin
        access_errors++;
        if (access_errors <= REPORT_LIMIT)
          fail($sformatf("operation %0d (element %0d, address %0d): memory %0d has enable %b write %b address %0d data 0x%h mask 0x%h",
                         operation, element, address, m, got.enable, got.write, got.address, got.data, got.mask));
      end
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (start_edge >= 0 && edge_count >= start_edge + ACCESS_DELAY && edge_count < start_edge + ACCESS_DELAY + OPERATIONS)
      check_operation(edge_count - start_edge - ACCESS_DELAY);
  end

  // ==========================================================================
  // Stimulus at the block's ports
  // ==========================================================================

  task automatic reset_block();
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (in_ready !== 1'b1 && waited < READY_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1)
      fail($sformatf("in_ready still %b %0d cycles after reset", in_ready, READY_WAIT));
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("after reset mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
  endtask

  // Register readback on the sample stream, its record on the result stream
  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic [15:0] tag;
    int          waited;
    tag   = {2'b11, 2'b01, 2'b00, 1'b0, 1'b0, address};
    value = 'x;
    @(negedge clk);
    in_valid = 1'b1;
    in_tag   = tag;
    in_data  = '0;
    waited   = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (in_ready !== 1'b1 && waited < RECORD_WAIT);
    @(negedge clk);
    in_valid = 1'b0;
    in_tag   = '0;
    if (waited >= RECORD_WAIT) begin
      fail($sformatf("readback of 0x%h not taken in %0d cycles", address, RECORD_WAIT));
      return;
    end
    waited = 0;
    while (out_valid !== 1'b1 && waited < RECORD_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (out_valid !== 1'b1) begin
      fail($sformatf("no record for the readback of 0x%h", address));
      return;
    end
    if (out_data[63:60] !== KIND_READBACK || out_data[59:48] !== tag[11:0])
      fail($sformatf("readback of 0x%h returned record 0x%h", address, out_data));
    value = out_data[31:0];
    @(negedge clk);
  endtask

  task automatic expect_register(string name, logic [7:0] address, logic [31:0] want);
    logic [31:0] got;
    read_register(address, got);
    if (got !== want)
      fail($sformatf("%s: %s (0x%h) reads 0x%h, expected 0x%h", case_name, name, address, got, want));
  endtask

  // Start request at edge s, then one check after every edge until mbist_done
  task automatic run_test(bit fail_expected);
    int after;
    @(negedge clk);
    mbist_start = 1'b1;
    start_edge  = edge_count + 1;
    after       = 0;
    forever begin
      @(negedge clk);
      if (after == 2)
        mbist_start = 1'b0;
      if (mbist_done === 1'b1 || after >= DONE_WAIT)
        break;
      if (in_ready !== 1'b0 || mbist_fail !== 1'b0) begin
        fail($sformatf("%s: after edge s + %0d in_ready %b, mbist_fail %b while the test runs",
                       case_name, after, in_ready, mbist_fail));
        break;
      end
      after++;
    end
    if (mbist_done === 1'b1) begin
      length_lowest  = (length_lowest == 0 || after - 1 < length_lowest) ? after - 1 : length_lowest;
      length_highest = (after - 1 > length_highest) ? after - 1 : length_highest;
    end
    if (mbist_done !== 1'b1)
      fail($sformatf("%s: mbist_done not set %0d cycles after the start", case_name, after));
    else if (after != 1 + TEST_CYCLES)
      fail($sformatf("%s: mbist_done rose after edge s + %0d, expected s + %0d", case_name, after, 1 + TEST_CYCLES));
    if (mbist_done === 1'b1 && (mbist_fail !== fail_expected || in_ready !== 1'b1))
      fail($sformatf("%s: at mbist_done mbist_fail %b (expected %b), in_ready %b",
                     case_name, mbist_fail, fail_expected, in_ready), mbist_fail !== fail_expected);
    start_edge = -1;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  fault_case cases [$];

  function automatic fault make_fault(fault_kind kind, int memory, int word, int bit_index,
                                      int aggressor = 0, int aggressor_bit = 0);
    fault f;
    f.kind          = kind;
    f.memory        = memory;
    f.word          = word;
    f.bit_index     = bit_index;
    f.aggressor     = aggressor;
    f.aggressor_bit = aggressor_bit;
    return f;
  endfunction

  function automatic void add(string name, fault first, fault second = make_fault(FAULT_FREE, 0, 0, 0));
    fault_case c;
    c.name   = name;
    c.first  = first;
    c.second = second;
    cases.push_back(c);
  endfunction

  function automatic string describe(fault f);
    case (f.kind)
      FAULT_FREE:    return "no fault";
      SHARED_WORD:   return $sformatf("memory %0d word %0d from %0d", f.memory, f.word, f.aggressor);
      NO_WORD:       return $sformatf("memory %0d word %0d", f.memory, f.word);
      WORD_COUPLING: return $sformatf("memory %0d word %0d bit %0d from %0d.%0d", f.memory, f.word, f.bit_index, f.aggressor, f.aggressor_bit);
      ADDRESS_BIT:   return $sformatf("memory %0d address bit %0d ignored", f.memory, f.bit_index);
      PATTERN_COUPLING:
                     return $sformatf("memory %0d word %0d bit %0d from %0d.%0d falling as %0d.%0d rises", f.memory, f.word,
                                      f.bit_index, f.aggressor, f.aggressor_bit, f.aggressor, f.aggressor_bit + 1);
      default:       return $sformatf("memory %0d word %0d bit %0d", f.memory, f.word, f.bit_index);
    endcase
  endfunction

  // Fields of MBIST_FAIL_AT and MBIST_FAIL_OP (interface specification,
  // sections 8 and 11.4)
`ifdef RCU_CT512_BENCH
  function automatic logic [31:0] fail_at(int memory, int element, int address);
    return {16'd0, 3'(memory), 4'(element), 9'(address)};
  endfunction

  function automatic int at_memory(logic [31:0] value);
    return int'(value[15:13]);
  endfunction

  function automatic int at_element(logic [31:0] value);
    return int'(value[12:9]);
  endfunction

  function automatic int at_address(logic [31:0] value);
    return int'(value[8:0]);
  endfunction

  function automatic int operation_of(logic [31:0] value);
    return int'(value[13:0]);
  endfunction
`else
  function automatic logic [31:0] fail_at(int memory, int element, int address);
    return {17'd0, 3'(memory), 4'(element), 8'(address)};
  endfunction

  function automatic int at_memory(logic [31:0] value);
    return int'(value[14:12]);
  endfunction

  function automatic int at_element(logic [31:0] value);
    return int'(value[11:8]);
  endfunction

  function automatic int at_address(logic [31:0] value);
    return int'(value[7:0]);
  endfunction

  function automatic int operation_of(logic [31:0] value);
    return int'(value[12:0]);
  endfunction
`endif

  // Two faulty memories: the earlier failing read is recorded, the lower memory on a tie
  function automatic outcome merge(outcome first, outcome second);
    outcome result;
    if (!second.failed)
      return first;
    if (!first.failed)
      return second;
    if (second.operation < first.operation || (second.operation == first.operation && second.memory < first.memory))
      result = second;
    else
      result = first;
    result.memories = first.memories | second.memories;
    return result;
  endfunction

  task automatic run_case(fault_case c);
    outcome       want;
    logic [31:0]  expected [7];
    logic [31:0]  seen [7];
    logic [63:0]  word;
    march_element x;
    string        fault_text;
    int           element;
    int           place;
    int           address;
    case_errors      = 0;
    diagnosis_errors = 0;
    access_errors    = 0;
    injecting        = 0;
    active           = c;
    case_name        = c.name;
    reset_block();
    expect_register("MBIST_STATUS before the start", REG_STATUS, 32'd0);

    prepare_memory(c.first);
    want = reference_test(c.first);
    if (c.second.kind != FAULT_FREE) begin
      prepare_memory(c.second);
      want = merge(want, reference_test(c.second));
    end
    if (c.first.kind != FAULT_FREE && !want.failed)
      fail($sformatf("%s: the test as specified does not detect this fault", c.name));
    injecting = (c.first.kind != FAULT_FREE);

    run_test(want.failed);

    // Diagnosis registers against the reference run
    expected[0] = {17'd0, want.memories, 5'd0, want.failed, 1'b1, 1'b0};
    expected[1] = want.failed ? fail_at(want.memory, want.element, want.address) : 32'd0;
    expected[2] = want.failed ? want.operation : 0;
    for (int i = 0; i < 4; i++)
      expected[3 + i] = {16'd0, want.word[16 * i +: 16]};
    for (int i = 0; i < 7; i++) begin
      read_register(REG_STATUS + i[7:0], seen[i]);
      if (seen[i] !== expected[i])
        fail($sformatf("%s: register 0x%h reads 0x%h, expected 0x%h", c.name, REG_STATUS + i[7:0], seen[i], expected[i]), 1);
    end
    injecting = 0;

    // The recorded operation is a read of the recorded element and address
    word = {seen[6][15:0], seen[5][15:0], seen[4][15:0], seen[3][15:0]};
    if (seen[0][2] === 1'b1) begin
      locate(seen[2], element, place, address);
      x = element_at(element);
      if (element != at_element(seen[1]) || address != at_address(seen[1]) || x.kind[place] != READ)
        fail($sformatf("%s: recorded operation %0d is element %0d address %0d place %0d, recorded element %0d address %0d",
                       c.name, seen[2], element, address, place, at_element(seen[1]), at_address(seen[1])), 1);
    end

    fault_text = describe(c.first);
    if (c.second.kind != FAULT_FREE)
      fault_text = {fault_text, " and ", describe(c.second)};
    $display("CASE %s, %s: fail %b, memories 6-0 %b, memory %0d element %0d address %0d operation %0d word 0x%h; %0d errors, %0d in the diagnosis, %0d accesses off the table",
             c.name, fault_text, seen[0][2], seen[0][14:8], at_memory(seen[1]), at_element(seen[1]), at_address(seen[1]), operation_of(seen[2]),
             word, case_errors, diagnosis_errors, access_errors);
    cases_run++;
  endtask

  initial begin
    // Name, then the kind, memory, word, bit, aggressor word and bit of each fault
    add("fault_free",          make_fault(FAULT_FREE,    0,   0,  0));
    add("stuck0_sample",       make_fault(STUCK_AT_0,    0,  17,  5));
    add("stuck1_sample",       make_fault(STUCK_AT_1,    1, 200, 40));
    add("no_rise_sample",      make_fault(NO_RISE,       2,  99, 23));
    add("no_fall_sample",      make_fault(NO_FALL,       3, 254, 24));
    add("shared_sample",       make_fault(SHARED_WORD,   2,  64,  0, 192));
    add("no_word_sample",      make_fault(NO_WORD,       0, 255,  0));
    add("coupling_sample",     make_fault(COUPLING,      3,  31, 11));
    add("mask_written_lower",  make_fault(MASK_WRITTEN,  1,   5,  3));
    add("mask_written_upper",  make_fault(MASK_WRITTEN,  3, 130, 45));
    add("mask_held_upper",     make_fault(MASK_HELD,     2, 250, 30));
    add("mask_held_lower",     make_fault(MASK_HELD,     0,  64, 20));
    add("stuck0_table",        make_fault(STUCK_AT_0,    4, 128, 63));
`ifdef RCU_CT512_BENCH
    // Table memory 1 is memory 4 from word 256
    add("stuck1_table",        make_fault(STUCK_AT_1,    4, 257,  0));
`else
    add("stuck1_table",        make_fault(STUCK_AT_1,    5,   1,  0));
`endif
    add("no_rise_stats",       make_fault(NO_RISE,       6,  77, 32));
    add("no_fall_table",       make_fault(NO_FALL,       4,   3, 47));
`ifdef RCU_CT512_BENCH
    add("shared_table",        make_fault(SHARED_WORD,   4, 277,  0, 276));
`else
    add("shared_table",        make_fault(SHARED_WORD,   5,  21,  0,  20));
`endif
    add("no_word_stats",       make_fault(NO_WORD,       6, 128,  0));
    add("coupling_table",      make_fault(COUPLING,      4, 222, 62));
`ifdef RCU_CT512_BENCH
    add("word_coupling_table", make_fault(WORD_COUPLING, 4, 297, 17, 296,   9));
    add("same_read_ports",     make_fault(STUCK_AT_0,    4,  17,  5), make_fault(STUCK_AT_0,    2,  17,  9));
`else
    add("word_coupling_table", make_fault(WORD_COUPLING, 5,  41, 17,  40,   9));
    add("same_read_ports",     make_fault(STUCK_AT_0,    5,  17,  5), make_fault(STUCK_AT_0,    2,  17,  9));
`endif
    add("same_read_group",     make_fault(STUCK_AT_1,    1,  90, 44), make_fault(STUCK_AT_1,    0,  90,  2));
    add("earlier_higher",      make_fault(STUCK_AT_1,    6,   1,  7), make_fault(STUCK_AT_0,    3,   0,  0));
`ifdef RCU_CT512_BENCH

    // Both halves of memory 4: words w and w + 256 on one decoder line, a
    // write across the halves, the last word, and a coupling from the upper
    // half that only the checkerboard's falling and rising neighbours set
    // off, first seen in element 9 at operation 8,622
    add("decoder_bit8_table",  make_fault(ADDRESS_BIT,   4,   0,  8));
    add("shared_halves_table", make_fault(SHARED_WORD,   4,  20,  0, 276));
    add("stuck0_last_table",   make_fault(STUCK_AT_0,    4, 511, 31));
    add("pattern_table",       make_fault(PATTERN_COUPLING, 4, 40, 16, 300, 9));
    add("no_rise_upper_table", make_fault(NO_RISE,       4, 384, 40), make_fault(NO_RISE, 6, 128, 40));
`endif

    check_element_table();
    foreach (cases[i])
      run_case(cases[i]);
    end_run();
  end

endmodule
