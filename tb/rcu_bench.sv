// ============================================================================
// rcu_bench.sv                     Stimulus, reference and checks for rcu
// ============================================================================

`timescale 1ns/1ps

module rcu_bench #(
  parameter int EXPECTED_LANES = 0
) (
  output logic         clk,
  output logic         rst_n,
  output logic [95:0]  in_data,
  output logic [15:0]  in_tag,
  output logic         in_valid,
  input  logic         in_ready,
  input  logic [63:0]  out_data,
  input  logic         out_valid,
  output logic         out_ready,
  output logic         test_mode,
  output logic         scan_en,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out,
  output logic         mbist_start,
  input  logic         mbist_done,
  input  logic         mbist_fail,
  output logic         checks_armed,
  input  int           failures
);

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int STIM_DEPTH      = 1 << 18;
  localparam int EXPECT_DEPTH    = 1 << 17;
  localparam int ERROR_LIMIT     = 12;
  localparam int PROGRESS_LIMIT  = 250000;
  localparam int HELD_LONG       = 1000;

  localparam logic [3:0] KIND_RANGING  = 4'h1;
  localparam logic [3:0] KIND_SUMMARY  = 4'h2;
  localparam logic [3:0] KIND_CINR     = 4'h3;
  localparam logic [3:0] KIND_READBACK = 4'h4;

  localparam logic [7:0] REVISION           = 8'h03;

  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_THRESHOLD      = 8'h01;
  localparam logic [7:0] REG_RANGING_TARGET = 8'h02;
  localparam logic [7:0] REG_CINR_TARGET    = 8'h03;
  localparam logic [7:0] REG_REPORT         = 8'h04;
  localparam logic [7:0] REG_LONE_PILOTS    = 8'h08;
  localparam logic [7:0] REG_BROKEN         = 8'h09;
  localparam logic [7:0] REG_OPPORTUNITIES  = 8'h0A;
  localparam logic [7:0] REG_STATUS         = 8'h0B;

  localparam logic [7:0] REG_MBIST_STATUS     = 8'h11;
  localparam logic [7:0] REG_MBIST_FAIL_AT    = 8'h12;
  localparam logic [7:0] REG_MBIST_FAIL_OP    = 8'h13;
  localparam logic [7:0] REG_MBIST_WORD0      = 8'h14;
  localparam logic [7:0] REG_MBIST_WORD1      = 8'h15;
  localparam logic [7:0] REG_MBIST_WORD2      = 8'h16;
  localparam logic [7:0] REG_MBIST_WORD3      = 8'h17;
  localparam logic [7:0] REG_MBIST_INJECT     = 8'h18;
  localparam logic [7:0] REG_MBIST_INJECT_BIT = 8'h19;

  localparam logic [1:0] SPACE_REGISTERS  = 2'b00;
  localparam logic [1:0] SPACE_TABLE      = 2'b01;
  localparam logic [1:0] SPACE_STATISTICS = 2'b10;
  localparam logic [1:0] SPACE_NONE       = 2'b11;

  localparam int LEVEL_TABLE [32] = '{
      69,  204,  335,  462,  585,  705,  822,  936,
    1048, 1156, 1262, 1365, 1466, 1565, 1662, 1757,
    1849, 1940, 2029, 2116, 2202, 2286, 2368, 2449,
    2528, 2606, 2683, 2758, 2832, 2905, 2977, 3048
  };

  localparam int ANGLE_TABLE [16] = '{
    8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0
  };

  localparam real TURN = 6.283185307179586;

  // Self-test length T and the elements' operations at each address and order (section 10.3)
`ifdef RCU_CT512_BENCH
  // One-table derivative: elements 0 to 11 take 512 addresses (section 11.3)
  localparam int MBIST_LENGTH = 11780;
  localparam int MBIST_WORDS [15] = '{512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 256, 256, 256};
`else
  localparam int MBIST_LENGTH = 6660;
`endif
  localparam int MBIST_STEPS [15] = '{1, 2, 2, 2, 2, 1, 1, 2, 2, 2, 2, 1, 2, 2, 2};
  localparam bit MBIST_DOWN  [15] = '{0, 0, 0, 1, 1, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0};

  // An aimed read as the bench steps carry it, with its enable on top
`ifdef RCU_CT512_BENCH
  `define RCU_BENCH_INJECT logic [16:0]
`else
  `define RCU_BENCH_INJECT logic [15:0]
`endif

  typedef struct {
    logic [111:0] word;
    bit           from_case;
    bit           exact;
  } transfer_t;

  typedef struct {
    logic [63:0]  value;
    int           index;
    int           line;
    int           flag;
    int           start;
  } expected_t;

  typedef struct {
    bit           from_case;
    logic [63:0]  value;
    logic [63:0]  care;
    bit           learn_lanes;
    int           index;
  } readback_t;

  typedef struct {
    int           edge_number;
    bit           memory;
    logic [7:0]   word;
    logic [63:0]  old_value;
    bit           old_known;
  } table_write_t;

  typedef struct {
    string        name;
    int           high;
    int           low;
  } field_t;

  typedef struct {
    int           edge_number;
    logic [7:0]   address;
    logic [15:0]  value;
  } register_write_t;

  // ==========================================================================
  // Run state
  // ==========================================================================

  string        test_name     = "workload";
  string        cases_dir     = "tests/cases";
  string        case_override = "";
  real          period_ns     = 7.5;
  int           cycle_limit   = 4000000;
  int unsigned  edge_number   = 0;
  int           error_count   = 0;
  int           check_count   = 0;
  int           reset_count   = 0;
  int           probe_count   = 0;
  int           records_received   = 0;
  int           transfers_accepted = 0;
  int           last_progress      = 0;
  bit           armed              = 0;
  int           table_write_edge   = 0;

  // Driver controls
  transfer_t    pending [$];
  bit           presenting     = 0;
  int           gap_percent    = 0;
  int           ready_percent  = 100;
  int           probe_percent  = 0;
  bit           ready_hold_low = 0;

  // Reset tracking
  bit           rst_previous   = 1;
  bit           in_reset       = 0;
  bit           waiting_ready  = 0;
  bit           outputs_quiet  = 0;
  int           reset_k        = 0;
  int           reset_r        = 0;
  int           ready_rise     = 0;

  // Case data
  logic [111:0] stim_memory   [0:STIM_DEPTH];
  logic [63:0]  expect_memory [0:EXPECT_DEPTH];
  int           stim_count    = 0;
  string        case_name     = "";
  expected_t    expect_detector [$];
  expected_t    expect_cinr     [$];
  expected_t    expect_readback [$];
  readback_t    readback_owner  [$];
  int           bench_readbacks = 0;

  // Reference state of the configuration and CINR paths
  int           lanes = EXPECTED_LANES;
  logic [15:0]  reg_threshold       = 16'h0400;
  logic [15:0]  reg_ranging_target  = 16'h0000;
  logic [15:0]  reg_cinr_target     = 16'h0000;
  int unsigned  lone_pilots  = 0;
  int unsigned  broken_count = 0;
  int unsigned  completes    = 0;
  bit           held_valid   = 0;
  logic [7:0]   held_user    = 0;
  logic [95:0]  held_data    = 0;
  longint unsigned stat_power    [256];
  longint unsigned stat_residual [256];
  bit           stat_touched  [256];
  logic [63:0]  table_word  [2][256];
  bit           table_known [2][256];
  table_write_t table_log [$];
  bit           loading       = 0;
  int           next_position = 0;
  bit           ranging_reference = 0;
  logic [95:0]  opportunity_samples [288];

  // Magnitudes and H of the opportunities whose records are due
  localparam int HELD_OPPORTUNITIES = 4;
  int              held_magnitude [HELD_OPPORTUNITIES][256];
  longint unsigned held_limit     [HELD_OPPORTUNITIES];
  longint unsigned held_energy    [HELD_OPPORTUNITIES];
  bit              held_known     [HELD_OPPORTUNITIES];
  int              held_excess    [HELD_OPPORTUNITIES];
  int              held_first = 0;
  int              held_count = 0;

  // Correlation start of the bench reference
  register_write_t register_log [$];
  bit           start_deferred     = 0;
  int           deferred_edge      = 0;
  logic [95:0]  deferred_samples [288];
  int           last_complete_edge = 0;
  int           last_readback_edge = 0;
  int           last_start_edge    = 0;

  // Throughput figure and limit
  localparam int THROUGHPUT_LIMIT = 225000;
  int           complete_edges [$];
  int           opportunity_cycles [$];
  int           throughput_checks  = 0;

  // Table flag timing
  localparam int FLAG_MARGIN = 400;
  int           table_write_edges [$];
  int           table_access_edges [$];
  int           last_summary_edge  = 0;
  int           ready_low_edge     = 0;
  int           flag_previous      = 0;
  int           flag_checks        = 0;

  // Held ranging transfers and result bursts
  int           held_ranging_cycles = 0;
  int           long_hold_releases  = 0;
  int           burst_length        = 0;
  bit           burst_open          = 0;

  // Memory self-test: the outputs due at the next edge, and the bench reference of its registers
  bit           mbist_start_previous = 0;
  bit           mbist_known          = 0;
  bit           mbist_running        = 0;
  bit           mbist_done_due       = 0;
  bit           mbist_fail_due       = 0;
  bit           mbist_plan_start     = 0;
  bit           mbist_plan_exact     = 0;
  bit           mbist_drop_exact     = 0;
  bit           mbist_end_ready      = 0;
  logic [2:0]   mbist_ready_history  = '0;
  int           mbist_request_edge   = -10;
  int           mbist_test_edge      = 0;
  int           mbist_start_edge     = 0;
  int           mbist_end_edge       = 0;
  int           mbist_planned_edge   = 0;
  int           mbist_started        = 0;
  int           mbist_dropped        = 0;
  int           mbist_cycles         = 0;
  bit           mbist_result_fail    = 0;
`ifdef RCU_CT512_BENCH
  logic [15:0]  mbist_result_status  = '0;
  logic [15:0]  mbist_result_at      = '0;
  logic [13:0]  mbist_result_op      = '0;
  logic [63:0]  mbist_result_word    = '0;
  logic [15:0]  mbist_status         = '0;
  logic [15:0]  mbist_fail_at        = '0;
  logic [13:0]  mbist_fail_op        = '0;
  logic [63:0]  mbist_word           = '0;
  logic [15:0]  reg_mbist_inject     = '0;
  logic [15:0]  reg_mbist_inject_bit = '0;
`else
  logic [15:0]  mbist_result_status  = '0;
  logic [14:0]  mbist_result_at      = '0;
  logic [12:0]  mbist_result_op      = '0;
  logic [63:0]  mbist_result_word    = '0;
  logic [15:0]  mbist_status         = '0;
  logic [14:0]  mbist_fail_at        = '0;
  logic [12:0]  mbist_fail_op        = '0;
  logic [63:0]  mbist_word           = '0;
  logic [15:0]  reg_mbist_inject     = '0;
  logic [5:0]   reg_mbist_inject_bit = '0;
`endif
  bit           run_open             = 0;
  logic [63:0]  last_readback        = '0;

  // Fields taken from the records for the scale tests
  int           watched_code         = -1;
  int           watched_adjustments [$];
  int           reported_cinr       [256];
  bit           cinr_reported       [256];

  // ==========================================================================
  // Messages and verdict
  // ==========================================================================

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $error("%s", text);
  endfunction

  function automatic void end_run();
    $display("note: %0d records received, %0d checked, %0d table flags timed, %0d opportunities held to the throughput limit, %0d transfers accepted, %0d resets, %0d probes, %0d cycles",
             records_received, check_count, flag_checks, throughput_checks, transfers_accepted, reset_count, probe_count, edge_number);
    if (mbist_started + mbist_dropped != 0)
      $display("note: %0d memory self-tests started and %0d start requests dropped, %0d cycles from request to mbist_done",
               mbist_started, mbist_dropped, mbist_cycles);
    if (failures != 0)
      $display("note: %0d handshake assertions failed", failures);
    if (error_count == 0 && failures == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count + failures);
    $finish;
  endfunction

  function automatic string kind_name(logic [3:0] kind);
    case (kind)
      KIND_RANGING:  return "ranging";
      KIND_SUMMARY:  return "summary";
      KIND_CINR:     return "CINR";
      KIND_READBACK: return "readback";
      default:       return $sformatf("kind %0h", kind);
    endcase
  endfunction

  function automatic string field_differences(logic [63:0] want, logic [63:0] got, logic [63:0] care);
    field_t       fields [$];
    logic [63:0]  named = '0;
    logic [63:0]  mask;
    string        text  = "";
    fields.push_back('{"kind", 63, 60});
    case (want[63:60])
      KIND_RANGING: begin
        fields.push_back('{"table flag", 59, 59});
        fields.push_back('{"code", 55, 48});
        fields.push_back('{"power adjustment", 47, 32});
        fields.push_back('{"angle", 31, 16});
        fields.push_back('{"magnitude", 15, 0});
      end
      KIND_SUMMARY: begin
        fields.push_back('{"table flag", 59, 59});
        fields.push_back('{"detected codes", 58, 50});
        fields.push_back('{"energy", 33, 0});
      end
      KIND_CINR: begin
        fields.push_back('{"user", 55, 48});
        fields.push_back('{"adjustment", 47, 32});
        fields.push_back('{"cinr", 31, 16});
        fields.push_back('{"power level", 15, 0});
      end
      KIND_READBACK: begin
        fields.push_back('{"request", 59, 48});
        fields.push_back('{"data", 31, 0});
      end
      default: ;
    endcase
    foreach (fields[i]) begin
      mask  = ((64'd1 << (fields[i].high - fields[i].low + 1)) - 64'd1) << fields[i].low;
      named = named | mask;
      if (((want ^ got) & care & mask) != 0)
        text = {text, $sformatf("%s expected %0h got %0h; ", fields[i].name,
                                (want & mask) >> fields[i].low, (got & mask) >> fields[i].low)};
    end
    if (((want ^ got) & care & ~named) != 0)
      text = {text, "unnamed bits not 0; "};
    return text;
  endfunction

  function automatic void compare_record(string stream, int index, int line, logic [63:0] want,
                                         logic [63:0] got, logic [63:0] care);
    check_count++;
    if (((want ^ got) & care) == 0)
      return;
    fail($sformatf("%s record %0d of the %s stream (%s): %sexpected %016h, got %016h",
                   kind_name(want[63:60]), index, stream,
                   line > 0 ? $sformatf("expect line %0d of %s", line, case_name) : "bench reference",
                   field_differences(want, got, care), want, got));
  endfunction

  // ==========================================================================
  // Levels, energies and saturation
  // ==========================================================================

  function automatic logic [15:0] level(longint unsigned value);
    int              n;
    longint unsigned fraction;
    if (value == 0)
      return 16'd0;
    n = 31;
    while (value[n] == 1'b0)
      n--;
    fraction = ((value << 5) >> n) - 32;
    return 16'((3083 * n + LEVEL_TABLE[int'(fraction)] + 128) >> 8);
  endfunction

  function automatic int saturate(int value, int width);
    int limit = (1 << (width - 1)) - 1;
    if (value > limit)
      return limit;
    if (value < -limit - 1)
      return -limit - 1;
    return value;
  endfunction

  function automatic logic [15:0] saturate16(int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic longint unsigned add_saturated32(longint unsigned field, longint unsigned increment);
    longint unsigned sum = field + increment;
    return sum > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : sum;
  endfunction

  function automatic int sample(logic [95:0] data, int antenna, bit quadrature);
    logic signed [11:0] value;
    value = quadrature ? data[83 - 24 * antenna -: 12] : data[95 - 24 * antenna -: 12];
    return int'(value);
  endfunction

  function automatic longint unsigned energy(logic [95:0] data);
    longint unsigned sum = 0;
    for (int a = 0; a < 4; a++)
      for (int q = 0; q < 2; q++)
        sum += longint'(sample(data, a, q[0]) * sample(data, a, q[0]));
    return sum;
  endfunction

  function automatic longint unsigned residual(logic [95:0] first, logic [95:0] second);
    longint unsigned sum = 0;
    int              difference;
    for (int a = 0; a < 4; a++)
      for (int q = 0; q < 2; q++) begin
        difference = sample(second, a, q[0]) - sample(first, a, q[0]);
        sum += longint'(difference * difference);
      end
    return sum;
  endfunction

  // ==========================================================================
  // Reference of registers, table, pilots and reports
  // ==========================================================================

  function automatic void reference_reset(int edge_k);
    table_write_t entry;
    reg_threshold      = 16'h0400;
    reg_ranging_target = 16'h0000;
    reg_cinr_target    = 16'h0000;
    register_log.delete();
    start_deferred     = 0;
    lone_pilots        = 0;
    broken_count       = 0;
    completes          = 0;
    held_valid         = 0;
    loading            = 0;
    next_position      = 0;
    run_open           = 0;

    // Self-test registers
    reg_mbist_inject     = '0;
    reg_mbist_inject_bit = '0;
    clear_self_test_reference();

    for (int u = 0; u < 256; u++) begin
      stat_power[u]    = 0;
      stat_residual[u] = 0;
      stat_touched[u]  = 0;
    end

    // Table writes taken at edge k - 1 or k are discarded
    while (table_log.size() != 0) begin
      entry = table_log.pop_back();
      if (entry.edge_number >= edge_k - 1) begin
        table_word[entry.memory][entry.word]  = entry.old_value;
        table_known[entry.memory][entry.word] = entry.old_known;
      end
    end
  endfunction

  function automatic void reference_report(bit from_case);
    logic [15:0] power_level;
    logic [15:0] residual_level;
    logic [15:0] signal_level;
    logic [15:0] cinr;
    logic [15:0] adjustment;
    run_open = 0;
    for (int u = 0; u < 256; u++) begin
      if (stat_power[u] != 0 || stat_residual[u] != 0) begin
        power_level    = level(stat_power[u]);
        residual_level = level(stat_residual[u]);

        // Signal S = P - R, or 0 when P <= R (section 4.6)
        if (stat_power[u] > stat_residual[u])
          signal_level = level(stat_power[u] - stat_residual[u]);
        else
          signal_level = 16'h0;
        cinr           = signal_level - residual_level;
        adjustment     = saturate16(int'($signed(reg_cinr_target)) - int'($signed(cinr)));
        if (!from_case)
          expect_cinr.push_back('{{KIND_CINR, 4'h0, u[7:0], adjustment, cinr, power_level}, u, 0, 0, 0});
        stat_power[u]    = 0;
        stat_residual[u] = 0;
      end
    end
  endfunction

  function automatic void reference_pilot(logic [15:0] tag, logic [95:0] data);
    logic [7:0] user = tag[7:0];
    if (!tag[8]) begin
      if (held_valid)
        lone_pilots++;
      held_valid = 1;
      held_user  = user;
      held_data  = data;
    end else if (held_valid && held_user == user) begin
      stat_power[user]    = add_saturated32(stat_power[user], (energy(held_data) + energy(data)) >> 8);
      stat_residual[user] = add_saturated32(stat_residual[user], residual(held_data, data) >> 8);
      stat_touched[user]  = 1;
      run_open            = 1;
      held_valid = 0;
    end else begin
      lone_pilots++;
      if (held_valid)
        lone_pilots++;
      held_valid = 0;
    end
  endfunction

  function automatic void reference_ranging(logic [15:0] tag, logic [95:0] data, int edge_now);
    int position = tag[7:0] < 144 ? int'(tag[8]) * 144 + int'(tag[7:0]) : -1;
    if (position == 0) begin
      if (loading)
        broken_count++;
      loading       = 1;
      next_position = 1;
      opportunity_samples[0] = data;
    end else if (loading && position == next_position) begin
      opportunity_samples[position] = data;
      next_position++;
      if (next_position == 288) begin
        loading = 0;
        completes++;
        complete_edges.push_back(edge_now);
        last_complete_edge = edge_now;
        if (ranging_reference)
          reference_start(edge_now);
        else
          reference_correlation(edge_now + 4, 0);
      end
    end else if (loading) begin
      loading = 0;
      broken_count++;
    end
  endfunction

  function automatic logic [15:0] register_at(logic [7:0] address, logic [15:0] reset_value, int edge_limit);
    logic [15:0] value = reset_value;
    foreach (register_log[i])
      if (register_log[i].address == address && register_log[i].edge_number <= edge_limit)
        value = register_log[i].value;
    return value;
  endfunction

  // The correlation starts at the later of edge A + 4 and the edge after the previous summary
  // record is converted, so while that record is due the start is found when it arrives
  function automatic void reference_start(int edge_complete);
    if (expect_detector.size() == 0) begin
      reference_correlation(edge_complete + 4);
    end else begin
      start_deferred   = 1;
      deferred_edge    = edge_complete;
      deferred_samples = opportunity_samples;
    end
  endfunction

  // With out_ready 1 at T - 3 to T and no readback record at T - 1 the start is T - 1
  function automatic void resolve_start(int edge_summary);
    int start = edge_summary - 1 > deferred_edge + 4 ? edge_summary - 1 : deferred_edge + 4;
    bit known = edge_summary - 1 <= deferred_edge + 4 ||
                (ready_low_edge < edge_summary - 3 && last_readback_edge < edge_summary - 1);
    start_deferred = 0;
    if (!known) begin
      foreach (register_log[i])
        if (register_log[i].edge_number > deferred_edge && register_log[i].edge_number <= edge_summary - 5 &&
            (register_log[i].address == REG_THRESHOLD || register_log[i].address == REG_RANGING_TARGET))
          fail($sformatf("bench: register write at edge %0d falls before a correlation start that the ports do not fix", register_log[i].edge_number));
      foreach (table_write_edges[i])
        if (table_write_edges[i] > deferred_edge + 2 && table_write_edges[i] <= edge_summary - 2)
          fail($sformatf("bench: table write at edge %0d falls before a correlation start that the ports do not fix", table_write_edges[i]));
    end
    opportunity_samples = deferred_samples;
    reference_correlation(start);
  endfunction

  // A table write from edge S - 1 on sets the flag of the opportunity that starts at S. The
  // correlation of an opportunity is over once a later one is complete.
  function automatic void reference_table_flag(int edge_now);
    foreach (expect_detector[i]) begin
      if (expect_detector[i].start == 0 || expect_detector[i].start < last_complete_edge)
        continue;
      if (edge_now >= expect_detector[i].start - 1 && edge_now < expect_detector[i].start + FLAG_MARGIN)
        expect_detector[i].value[59] = 1'b1;
      else if (edge_now >= expect_detector[i].start && edge_now < expect_detector[i].start + 32 * pass_cycles() + FLAG_MARGIN)
        expect_detector[i].flag = 2;
    end
  endfunction

  // Records of a whole opportunity whose correlation starts at edge start_edge, with the registers
  // written at edge start_edge - 4 or before and the table as it stands. Without push_records only
  // the magnitudes and H are kept, for the messages of a case's records.
  function automatic void reference_correlation(int start_edge, bit push_records = 1);
    int              product_re [4][2][108];
    int              product_im [4][2][108];
    longint signed   wide_re;
    longint signed   wide_im;
    longint unsigned total_energy = 0;
    longint unsigned threshold_level;
    int              k1;
    int              i1, q1, i2, q2;
    int              sum_re;
    int              sum_im;
    int              x, y, z, x_next, y_next;
    int              detected = 0;
    bit              sign;
    logic [7:0]      word;
    logic [15:0]     adjustment;
    logic [15:0]     threshold      = register_at(REG_THRESHOLD, 16'h0400, start_edge - 4);
    logic [15:0]     ranging_target = register_at(REG_RANGING_TARGET, 16'h0000, start_edge - 4);
    bit              flag = 0;
    bit              known = 1;
    int              slot;

    // Differential products
    for (int p = 0; p < 288; p++)
      total_energy += energy(opportunity_samples[p]);
    for (int a = 0; a < 4; a++)
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < 108; j++) begin
          k1 = 4 * (j / 3) + j % 3;
          i1 = sample(opportunity_samples[144 * s + k1], a, 0);
          q1 = sample(opportunity_samples[144 * s + k1], a, 1);
          i2 = sample(opportunity_samples[144 * s + k1 + 1], a, 0);
          q2 = sample(opportunity_samples[144 * s + k1 + 1], a, 1);
          wide_re = longint'(i2) * i1 + longint'(q2) * q1;
          wide_im = longint'(q2) * i1 - longint'(i2) * q1;
          product_re[a][s][j] = saturate(int'((wide_re + 2048) >>> 12), 12);
          product_im[a][s][j] = saturate(int'((wide_im + 2048) >>> 12), 12);
        end
    threshold_level = (longint'(threshold) * total_energy) >> 24;
    foreach (table_write_edges[i])
      if (table_write_edges[i] >= start_edge - 1)
        flag = 1;
    if (push_records)
      last_start_edge = start_edge;
    if (held_count == HELD_OPPORTUNITIES) begin
      held_first = (held_first + 1) % HELD_OPPORTUNITIES;
      held_count--;
    end
    slot = (held_first + held_count) % HELD_OPPORTUNITIES;
    held_count++;

    // Correlation, vectoring and detection of every code
    for (int c = 0; c < 256; c++) begin
      sum_re = 0;
      sum_im = 0;
      for (int j = 0; j < 108; j++) begin
        word = 8'(108 * ((c % 128) / 64) + j);
        if (!table_known[c / 128][word]) begin
          known = 0;
          if (push_records)
            fail($sformatf("bench: table word %0d of memory %0d was never written", word, c / 128));
        end
        sign = table_word[c / 128][word][c % 64];
        for (int a = 0; a < 4; a++)
          for (int s = 0; s < 2; s++) begin
            sum_re += sign ? -product_re[a][s][j] : product_re[a][s][j];
            sum_im += sign ? -product_im[a][s][j] : product_im[a][s][j];
          end
      end
      x = sum_re;
      y = sum_im;
      z = 0;
      if (x < 0) begin
        x = -x;
        y = -y;
        z = 32768;
      end
      for (int i = 0; i < 16; i++) begin
        if (y >= 0) begin
          x_next = x + (y >>> i);
          y_next = y - (x >>> i);
          z      = z + ANGLE_TABLE[i];
        end else begin
          x_next = x - (y >>> i);
          y_next = y + (x >>> i);
          z      = z - ANGLE_TABLE[i];
        end
        x = x_next;
        y = y_next;
      end
      held_magnitude[slot][c] = x;

      // Detection when M > H, adjustment RANGING_TARGET - L(M) (sections 4.4, 4.5)
      if (push_records && longint'(x) > longint'(threshold_level)) begin
        adjustment = saturate16(int'($signed(ranging_target)) - int'(level(longint'(x))));
        expect_detector.push_back('{{KIND_RANGING, flag, 3'h0, 8'(c), adjustment, 16'(z), 16'(x >>> 8)}, c, 0, 0, start_edge});
        detected++;
      end
    end
    held_limit[slot]  = threshold_level;
    held_energy[slot] = total_energy;
    held_known[slot]  = known;
    held_excess[slot] = 0;
    if (push_records)
      expect_detector.push_back('{{KIND_SUMMARY, flag, 9'(detected), 16'h0, 34'(total_energy)}, 256, 0, 0, start_edge});
  endfunction

  function automatic void reference_config(logic [15:0] tag, logic [95:0] data, bit from_case, int edge_now);
    case (tag[13:12])
      2'b00: begin
        case (tag[7:0])
          REG_THRESHOLD:      reg_threshold      = data[15:0];
          REG_RANGING_TARGET: reg_ranging_target = data[15:0];
          REG_CINR_TARGET:    reg_cinr_target    = data[15:0];
          REG_REPORT:         reference_report(from_case);
          REG_MBIST_INJECT:     reg_mbist_inject     = data[15:0];
`ifdef RCU_CT512_BENCH
          REG_MBIST_INJECT_BIT: reg_mbist_inject_bit = {data[15], 9'h0, data[5:0]};
`else
          REG_MBIST_INJECT_BIT: reg_mbist_inject_bit = data[5:0];
`endif
          default: ;
        endcase
        if (tag[7:0] == REG_THRESHOLD || tag[7:0] == REG_RANGING_TARGET)
          register_log.push_back('{edge_now, tag[7:0], data[15:0]});
      end
      2'b10: begin
        table_log.push_back('{edge_now, tag[8], tag[7:0], table_word[tag[8]][tag[7:0]], table_known[tag[8]][tag[7:0]]});
        if (table_log.size() > 8)
          void'(table_log.pop_front());
        table_word[tag[8]][tag[7:0]]  = data[63:0];
        table_known[tag[8]][tag[7:0]] = 1;
      end
      default: ;
    endcase
  endfunction

  function automatic void reference_accept(transfer_t item, int edge_now);
    logic [15:0] tag  = item.word[111:96];
    logic [95:0] data = item.word[95:0];
    case (tag[15:14])
      2'b01: reference_ranging(tag, data, edge_now);
      2'b10: reference_pilot(tag, data);
      2'b11: reference_config(tag, data, item.from_case, edge_now);
      default: ;
    endcase
  endfunction

  // Status bits 1 and 2 and the opportunity count depend on timing unless the block is quiet, as
  // after a reset with no traffic since; the specification gives no sweep time for a report
  function automatic readback_t reference_readback(logic [15:0] tag, bit exact);
    readback_t   result;
    logic [31:0] value = '0;
    logic [31:0] care  = '1;
    logic [7:0]  address = tag[7:0];
    result.from_case   = 0;
    result.learn_lanes = 0;
    case (tag[11:10])
      SPACE_REGISTERS: begin
        case (address)
          REG_ID: begin
            value = {16'h0, REVISION, 8'(lanes)};
            if (lanes == 0) begin
              care               = 32'hFFFF_FF00;
              result.learn_lanes = 1;
            end
          end
          REG_THRESHOLD:      value = {16'h0, reg_threshold};
          REG_RANGING_TARGET: value = {16'h0, reg_ranging_target};
          REG_CINR_TARGET:    value = {16'h0, reg_cinr_target};
          REG_LONE_PILOTS:    value = lone_pilots > 65535 ? 32'hFFFF : lone_pilots;
          REG_BROKEN:         value = broken_count > 65535 ? 32'hFFFF : broken_count;
          REG_OPPORTUNITIES: begin
            value = {16'h0, completes[15:0]};
            if (!exact)
              care = 32'h0;
          end
          REG_STATUS: begin
            value = {28'h0, held_valid, 2'b00, loading};
            if (!exact)
              care = 32'hFFFF_FFF9;
          end
          REG_MBIST_STATUS:     value = {16'h0, mbist_status};
`ifdef RCU_CT512_BENCH
          REG_MBIST_FAIL_AT:    value = {16'h0, mbist_fail_at};
          REG_MBIST_FAIL_OP:    value = {18'h0, mbist_fail_op};
`else
          REG_MBIST_FAIL_AT:    value = {17'h0, mbist_fail_at};
          REG_MBIST_FAIL_OP:    value = {19'h0, mbist_fail_op};
`endif
          REG_MBIST_WORD0:      value = {16'h0, mbist_word[15:0]};
          REG_MBIST_WORD1:      value = {16'h0, mbist_word[31:16]};
          REG_MBIST_WORD2:      value = {16'h0, mbist_word[47:32]};
          REG_MBIST_WORD3:      value = {16'h0, mbist_word[63:48]};
          REG_MBIST_INJECT:     value = {16'h0, reg_mbist_inject};
`ifdef RCU_CT512_BENCH
          REG_MBIST_INJECT_BIT: value = {16'h0, reg_mbist_inject_bit};
`else
          REG_MBIST_INJECT_BIT: value = {26'h0, reg_mbist_inject_bit};
`endif
          default: value = '0;
        endcase
      end
      SPACE_TABLE: begin
        if (table_known[tag[8]][address])
          value = tag[9] ? table_word[tag[8]][address][63:32] : table_word[tag[8]][address][31:0];
        else
          care = '0;
      end
      SPACE_STATISTICS: value = tag[9] ? 32'(stat_power[address]) : 32'(stat_residual[address]);
      default: value = '0;
    endcase
    result.value = {KIND_READBACK, tag[11:0], 16'h0, value};
    result.care  = {16'hFFFF, 16'hFFFF, care};
    return result;
  endfunction

  // ==========================================================================
  // Memory self-test reference
  // ==========================================================================

  function automatic int mbist_first_operation(int element);
    int first = 0;
    for (int e = 0; e < element; e++)
`ifdef RCU_CT512_BENCH
      first += MBIST_WORDS[e] * MBIST_STEPS[e];
`else
      first += 256 * MBIST_STEPS[e];
`endif
    return first;
  endfunction

  // The word that a fault-free memory returns to the read of an element at an address
  function automatic logic [63:0] mbist_read_word(int element, logic [7:0] address, int memory);
    int          width = memory < 4 ? 48 : 64;
    logic [63:0] ones  = '0;
    logic [63:0] board = '0;
    for (int i = 0; i < width; i++) begin
      ones[i]  = 1'b1;
      board[i] = i[0] ^ address[0];
    end
    case (element)
      2, 4:      return ones;
      7, 9, 11:  return board;
      8, 10, 14: return ~board & ones;
      12, 13:    return {16'h0, ~board[47:24], board[23:0]};
      default:   return '0;
    endcase
  endfunction

  // Verdict and diagnosis of a test under the aimed inversion (sections 10.3, 10.5 and 10.6)
`ifdef RCU_CT512_BENCH
  // The derivative has no memory 5, and its memories of 256 words make no read from address
  // 256 on (sections 11.2 to 11.4)
  function automatic void mbist_expect(`RCU_BENCH_INJECT inject, logic [5:0] bit_index);
    int memory  = int'(inject[15:13]);
    int element = int'(inject[12:9]);
    int address = int'(inject[8:0]);
    int words   = memory == 4 ? 512 : 256;
    int position;
    bit aimed   = inject[16] && memory <= 6 && memory != 5 && element <= 14 && element != 0 && element != 6 &&
                  !(memory >= 4 && element >= 12) && !(memory < 4 && bit_index >= 48) && address < words;
    mbist_result_fail   = aimed;
    mbist_result_status = 16'h0002;
    mbist_result_at     = '0;
    mbist_result_op     = '0;
    mbist_result_word   = '0;
    if (!aimed)
      return;
    position = MBIST_DOWN[element] ? MBIST_WORDS[element] - 1 - address : address;
    mbist_result_status = 16'h0006 | (16'h0100 << memory);
    mbist_result_at     = inject[15:0];
    mbist_result_op     = 14'(mbist_first_operation(element) + position * MBIST_STEPS[element] + (element >= 12 ? 1 : 0));
    mbist_result_word   = mbist_read_word(element, inject[7:0], memory);
  endfunction
`else
  function automatic void mbist_expect(logic [15:0] inject, logic [5:0] bit_index);
    int memory  = int'(inject[14:12]);
    int element = int'(inject[11:8]);
    int address = int'(inject[7:0]);
    int position;
    bit aimed   = inject[15] && memory <= 6 && element <= 14 && element != 0 && element != 6 &&
                  !(memory >= 4 && element >= 12) && !(memory < 4 && bit_index >= 48);
    mbist_result_fail   = aimed;
    mbist_result_status = 16'h0002;
    mbist_result_at     = '0;
    mbist_result_op     = '0;
    mbist_result_word   = '0;
    if (!aimed)
      return;
    position = MBIST_DOWN[element] ? 255 - address : address;
    mbist_result_status = 16'h0006 | (16'h0100 << memory);
    mbist_result_at     = inject[14:0];
    mbist_result_op     = 13'(mbist_first_operation(element) + position * MBIST_STEPS[element] + (element >= 12 ? 1 : 0));
    mbist_result_word   = mbist_read_word(element, inject[7:0], memory);
  endfunction
`endif

  function automatic void clear_self_test_reference();
    mbist_status  = '0;
    mbist_fail_at = '0;
    mbist_fail_op = '0;
    mbist_word    = '0;
  endfunction

  // A test leaves the code table undefined and the statistics cleared (section 10.4)
  function automatic void reference_self_test_start();
    clear_self_test_reference();
    mbist_status = 16'h0001;
    table_log.delete();
    for (int m = 0; m < 2; m++)
      for (int w = 0; w < 256; w++)
        table_known[m][w] = 0;
    for (int u = 0; u < 256; u++) begin
      stat_power[u]    = 0;
      stat_residual[u] = 0;
      stat_touched[u]  = 0;
    end
  endfunction

  function automatic void reference_self_test_end();
    mbist_status  = mbist_result_status;
    mbist_fail_at = mbist_result_at;
    mbist_fail_op = mbist_result_op;
    mbist_word    = mbist_result_word;
  endfunction

  // ==========================================================================
  // Clock and initial levels
  // ==========================================================================

  // reset_phase powers up in test mode, where the clear is low from time zero
  initial begin
    void'($value$plusargs("test=%s", test_name));
    rst_n     = 0;
    in_valid  = 0;
    in_tag    = '0;
    in_data   = '0;
    out_ready = 0;
    test_mode = test_name == "reset_phase";
    scan_en   = 0;
    scan_in   = '0;
    clk       = 0;
    mbist_start = 0;
    checks_armed = 0;
    for (int u = 0; u < 256; u++) begin
      stat_power[u]    = 0;
      stat_residual[u] = 0;
      stat_touched[u]  = 0;
    end
    for (int m = 0; m < 2; m++)
      for (int w = 0; w < 256; w++) begin
        table_word[m][w]  = '0;
        table_known[m][w] = 0;
      end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  // Assertions start half a cycle after the first edge k, away from any sampling edge
  always @(negedge clk)
    checks_armed <= armed;

  // Valid is never withdrawn before the transfer is taken, except by a flush in reset
  always @(negedge clk) begin
    logic planned_valid;
    logic planned_ready;
    if (pending.size() == 0)
      presenting = 0;
    if (!presenting && pending.size() != 0 && $urandom_range(99) >= gap_percent)
      presenting = 1;
    planned_valid = presenting;
    if (presenting)
      {in_tag, in_data} = pending[0].word;
    else
      {in_tag, in_data} = {16'($urandom), $urandom, $urandom, $urandom};
    planned_ready = !ready_hold_low && $urandom_range(99) < ready_percent;
    if (probe_percent != 0 && armed && !in_reset && $urandom_range(99) < probe_percent)
      probe(planned_valid, planned_ready);
    in_valid  = planned_valid;
    out_ready = planned_ready;
  end

  // in_ready must not follow in_valid, nor out_valid follow out_ready, within a cycle
  task automatic probe(logic planned_valid, logic planned_ready);
    logic ready_before;
    logic valid_before;
    logic reset_before;
    in_valid  = planned_valid;
    out_ready = planned_ready;
    #(period_ns / 16.0);
    ready_before = in_ready;
    valid_before = out_valid;
    reset_before = rst_n;
    in_valid  = !planned_valid;
    out_ready = !planned_ready;
    #(period_ns / 16.0);
    probe_count++;
    if (rst_n === reset_before) begin
      assert (in_ready === ready_before)
        else fail($sformatf("in_ready changed from %b to %b when in_valid changed within a cycle (section 2)",
                            ready_before, in_ready));
      assert (out_valid === valid_before)
        else fail($sformatf("out_valid changed from %b to %b when out_ready changed within a cycle (section 2)",
                            valid_before, out_valid));
    end
  endtask

  // A start request planned at an edge, for a step that goes on with other traffic meanwhile
  always @(posedge clk) begin
    #(0.3 * period_ns);
    if (mbist_planned_edge != 0 && int'(edge_number) + 1 == mbist_planned_edge) begin
      mbist_start = 1;
    end else if (mbist_planned_edge != 0 && int'(edge_number) == mbist_planned_edge) begin
      mbist_start        = 0;
      mbist_planned_edge = 0;
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  always @(posedge clk) begin
    logic sampled_reset;
    logic sampled_in_valid;
    logic sampled_in_ready;
    logic sampled_out_valid;
    logic sampled_out_ready;
    logic [63:0] sampled_out_data;
    logic sampled_mbist_start;
    logic sampled_mbist_done;
    logic sampled_mbist_fail;
    sampled_reset     = rst_n;
    sampled_in_valid  = in_valid;
    sampled_in_ready  = in_ready;
    sampled_out_valid = out_valid;
    sampled_out_ready = out_ready;
    sampled_out_data  = out_data;
    sampled_mbist_start = mbist_start;
    sampled_mbist_done  = mbist_done;
    sampled_mbist_fail  = mbist_fail;
    edge_number++;

    if (armed) begin

      // Outputs in and after reset
      if ($isunknown({sampled_in_ready, sampled_out_valid}))
        fail($sformatf("in_ready %b or out_valid %b unknown at edge %0d after reset",
                       sampled_in_ready, sampled_out_valid, edge_number));
      if ((in_reset || edge_number <= reset_r + 1) && edge_number > reset_k) begin
        if (sampled_in_ready !== 1'b0 || sampled_out_valid !== 1'b0)
          fail($sformatf("in_ready %b and out_valid %b at edge k+%0d of a reset: both must be 0 from just after edge k (section 7)",
                         sampled_in_ready, sampled_out_valid, edge_number - reset_k));
      end else if (outputs_quiet && sampled_out_valid !== 1'b0) begin
        fail($sformatf("out_valid rose at edge r+%0d with no transfer taken since the reset (section 7)",
                       edge_number - reset_r));
        outputs_quiet = 0;
      end
      if (waiting_ready && !in_reset && edge_number > reset_r + 1) begin
        if (sampled_in_ready === 1'b1) begin
          waiting_ready = 0;
          ready_rise    = edge_number - reset_r;
          if (reset_count == 0)
            $display("note: in_ready rose %0d cycles after edge r", ready_rise);
          if (ready_rise < 250)
            fail($sformatf("in_ready rose %0d cycles after edge r, before the statistics clear of 256 cycles (sections 6.1 and 7)",
                           ready_rise));
        end else if (edge_number - reset_r > 301) begin
          waiting_ready = 0;
          fail("in_ready did not rise within 300 cycles after edge r (section 7)");
        end
      end
      if (sampled_out_valid === 1'b1 && $isunknown(sampled_out_data))
        fail($sformatf("out_data %h unknown while out_valid at edge %0d", sampled_out_data, edge_number));

      // Handshakes
      if (sampled_out_ready !== 1'b1)
        ready_low_edge = edge_number;
      if (sampled_out_valid === 1'b1 && sampled_out_ready === 1'b1)
        receive_record(sampled_out_data);
      if (sampled_in_valid === 1'b1 && sampled_in_ready === 1'b1)
        accept_transfer();
      else if (presenting && sampled_in_valid === 1'b1 && pending.size() != 0 && pending[0].word[111:110] == 2'b01)
        held_ranging_cycles++;

      // Bursts of records after a stall
      if (burst_open) begin
        if (sampled_out_valid === 1'b1 && sampled_out_ready === 1'b1)
          burst_length++;
        else
          burst_open = 0;
      end
    end

    // Reset edges
    if (sampled_reset === 1'b0 && rst_previous === 1'b1) begin
      reset_k = edge_number;
      in_reset = 1;
      if (armed)
        reset_count++;
      armed = 1;
      reset_flush(edge_number);
    end else if (sampled_reset === 1'b1 && rst_previous === 1'b0) begin
      reset_r       = edge_number;
      in_reset      = 0;
      waiting_ready = 1;
      outputs_quiet = 1;
    end
    rst_previous = sampled_reset;
    monitor_self_test(sampled_mbist_start, sampled_mbist_done, sampled_mbist_fail, sampled_in_ready, sampled_out_valid);

    // Watchdogs
    if (edge_number > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed its limit of %0d cycles", test_name, cycle_limit));
      end_run();
    end
    if (armed && !in_reset && edge_number - last_progress > PROGRESS_LIMIT &&
        (pending.size() != 0 || expect_detector.size() != 0 || expect_cinr.size() != 0 || readback_owner.size() != 0)) begin
      fail($sformatf("watchdog: no transfer or record for %0d cycles, %0d transfers and %0d records outstanding",
                     PROGRESS_LIMIT, pending.size(), expect_detector.size() + expect_cinr.size() + readback_owner.size()));
      end_run();
    end
    if (error_count + failures >= ERROR_LIMIT)
      end_run();
  end

  function automatic void reset_flush(int edge_k);
    pending_reset_note();
    expect_detector.delete();
    expect_cinr.delete();
    expect_readback.delete();
    readback_owner.delete();
    complete_edges.delete();
    table_write_edges.delete();
    table_access_edges.delete();
    flag_previous = 0;
    held_count    = 0;
    reference_reset(edge_k);
    held_ranging_cycles = 0;
  endfunction

  function automatic void pending_reset_note();
    if (expect_detector.size() + expect_cinr.size() + readback_owner.size() != 0)
      $display("note: reset at edge %0d drops %0d ranging or summary, %0d CINR and %0d readback records still due",
               edge_number, expect_detector.size(), expect_cinr.size(), readback_owner.size());
  endfunction

  // Self-test outputs, in_ready and out_valid at each edge against the start rule, the test
  // length and the clear (sections 7 and 10.2)
  function automatic void monitor_self_test(logic start, logic done, logic fail_out, logic ready, logic valid);
    bit request  = start === 1'b1 && !mbist_start_previous;
    int edge_now = int'(edge_number);
    int offset   = edge_now - mbist_test_edge;
    mbist_start_previous = start === 1'b1;
    mbist_ready_history  = {mbist_ready_history[1:0], ready === 1'b1};

    // Checks against the levels due after the previous edge
    if (armed && mbist_known) begin
      if (done !== mbist_done_due || fail_out !== mbist_fail_due)
        fail($sformatf("mbist_done %b and mbist_fail %b at edge %0d (s+%0d of the last test, k+%0d of the last reset), where %b and %b are due (sections 7 and 10.2)",
                       done, fail_out, edge_now, offset, edge_now - reset_k, mbist_done_due, mbist_fail_due));
      if (mbist_running && ready !== 1'b0)
        fail($sformatf("in_ready %b at edge s+%0d of a self-test: 0 from just after edge s until mbist_done rises (section 10.2)",
                       ready, offset));
      if (mbist_running && valid !== 1'b0)
        fail($sformatf("out_valid %b at edge s+%0d of a self-test: no record leaves during a test (section 10.2)",
                       valid, offset));
      if (edge_now == mbist_request_edge + 1 && ready !== 1'b0)
        fail($sformatf("in_ready %b just after the start request at edge %0d: 0 in the cycle after a request (sections 6.1 and 10.2)",
                       ready, mbist_request_edge));
      if (mbist_end_ready && edge_now == mbist_end_edge + 1 && !in_reset && ready !== 1'b1)
        fail($sformatf("in_ready %b just after mbist_done rose at edge s+%0d with the block idle: in_ready follows section 6.1 again from there (section 10.2)",
                       ready, mbist_end_edge - mbist_test_edge));
      if (mbist_drop_exact && edge_now == mbist_request_edge + 2 && mbist_ready_history != 3'b101)
        fail($sformatf("in_ready %b, %b, %b at edges s to s+2 of the start request at edge %0d with the block busy: 0 for the cycle after the request alone (section 10.2)",
                       mbist_ready_history[2], mbist_ready_history[1], mbist_ready_history[0], mbist_request_edge));
    end

    // Clear from just after edge k + 1 until just after edge r + 1
    if (armed && edge_now > reset_k && (in_reset || edge_now <= reset_r + 1)) begin
      if (mbist_running)
        $display("note: the reset at edge %0d stops the self-test requested at edge %0d, at s+%0d",
                 reset_k, mbist_test_edge, reset_k - mbist_test_edge);
      if (request) begin
        mbist_request_edge = edge_now;
        mbist_dropped++;
      end
      mbist_known      = 1;
      mbist_running    = 0;
      mbist_done_due   = 0;
      mbist_fail_due   = 0;
      mbist_end_ready  = 0;
      mbist_start_edge = 0;
      mbist_plan_start = 0;
      clear_self_test_reference();
      return;
    end

    // Requests
    if (request) begin
      mbist_request_edge = edge_now;
      mbist_drop_exact   = mbist_plan_exact;
      if (armed && !mbist_running && mbist_plan_start) begin
        mbist_start_edge = edge_now + 1;
        mbist_test_edge  = edge_now;
      end else begin
        mbist_dropped++;
        $display("note: start request at edge %0d dropped%s", edge_now,
                 mbist_running ? $sformatf(", at s+%0d of a running test", offset) : ", with the block busy");
      end
      mbist_plan_start = 0;
      mbist_plan_exact = 0;
    end

    // Start at edge s + 1, mbist_done just after edge s + 1 + T
    if (mbist_start_edge != 0 && edge_now == mbist_start_edge) begin
      mbist_start_edge = 0;
      mbist_running    = 1;
      mbist_done_due   = 0;
      mbist_fail_due   = 0;
      mbist_end_ready  = 0;
      mbist_end_edge   = edge_now + MBIST_LENGTH;
      mbist_started++;
`ifdef RCU_CT512_BENCH
      mbist_expect({reg_mbist_inject_bit[15], reg_mbist_inject}, reg_mbist_inject_bit[5:0]);
`else
      mbist_expect(reg_mbist_inject, reg_mbist_inject_bit);
`endif
      reference_self_test_start();
    end else if (mbist_running && edge_now == mbist_end_edge) begin
      mbist_running   = 0;
      mbist_done_due  = 1;
      mbist_fail_due  = mbist_result_fail;
      mbist_end_ready = 1;
      mbist_cycles   += mbist_end_edge + 1 - mbist_test_edge;
      reference_self_test_end();
      $display("note: self-test requested at edge %0d: mbist_done due just after edge s+%0d, mbist_fail %b, MBIST_STATUS %04h, FAIL_AT %04h, FAIL_OP %0d, word %016h",
               mbist_test_edge, mbist_end_edge - mbist_test_edge, mbist_result_fail, mbist_result_status,
               mbist_result_at, mbist_result_op, mbist_result_word);
    end
  endfunction

  function automatic void accept_transfer();
    transfer_t   item;
    readback_t   owner;
    logic [15:0] tag;
    if (pending.size() == 0) begin
      fail("bench: a transfer was taken while none was presented");
      return;
    end
    item = pending.pop_front();
    presenting = 0;
    if (item.word !== {in_tag, in_data})
      fail("bench: the presented transfer differs from the head of the queue");
    tag = item.word[111:96];
    transfers_accepted++;
    last_progress    = edge_number;
    outputs_quiet    = 0;
    if (tag[15:14] == 2'b01 && held_ranging_cycles >= HELD_LONG)
      long_hold_releases++;
    held_ranging_cycles = 0;

    if (tag[15:12] == 4'b1110) begin
      table_write_edge = edge_number;
      table_write_edges.push_back(edge_number);
      if (ranging_reference)
        reference_table_flag(edge_number);
    end
    if (tag[15:12] == 4'b1110 || tag[15:10] == 6'b110101)
      table_access_edges.push_back(edge_number);

    // Readbacks keep request order
    if (tag[15:12] == 4'b1101) begin
      if (item.from_case) begin
        owner.from_case = 1;
      end else begin
        owner = reference_readback(tag, item.exact);
        bench_readbacks++;
        owner.index = bench_readbacks;
      end
      readback_owner.push_back(owner);
    end
    reference_accept(item, edge_number);
  endfunction

  // The table flag against the edges of table writes, while every pass keeps its nominal length
  function automatic void check_flag(logic [63:0] record);
    int  start;
    int  begin_edge;
    int  end_edge;
    bit  must_set   = 0;
    bit  must_clear = 1;
    int  flag       = int'(record[59]);
    bit  summary    = record[63:60] == KIND_SUMMARY;
    if (flag < flag_previous)
      fail($sformatf("%s record %016h: table flag fell to 0 within an opportunity (section 4.7)", kind_name(record[63:60]), record));
    flag_previous = summary ? 0 : flag;
    if (complete_edges.size() == 0 || lanes == 0)
      return;
    start = complete_edges[0];
    if (last_summary_edge > start || ready_low_edge > start)
      return;
    begin_edge = summary ? start + 31 * pass_cycles() : start + (int'(record[55:48]) / 8 + 1) * pass_cycles();
    end_edge   = summary ? edge_number : begin_edge + FLAG_MARGIN;

    // Each table access that meets a sign read delays the correlation by a cycle
    foreach (table_access_edges[i])
      if (table_access_edges[i] >= start && table_access_edges[i] <= end_edge && !summary)
        end_edge++;
    foreach (table_write_edges[i]) begin
      if (table_write_edges[i] >= start + FLAG_MARGIN && table_write_edges[i] + FLAG_MARGIN <= begin_edge)
        must_set = 1;
      if (table_write_edges[i] >= start && table_write_edges[i] <= end_edge)
        must_clear = 0;
    end
    flag_checks++;
    if (must_set && flag != 1)
      fail($sformatf("%s record %016h: table flag 0, but a table write was taken while the opportunity was correlated (section 4.7)",
                     kind_name(record[63:60]), record));
    if (must_clear && flag != 0)
      fail($sformatf("%s record %016h: table flag 1 with no table write during the correlation (section 4.7)",
                     kind_name(record[63:60]), record));
  endfunction

  // N x L against the limit, for an opportunity timed with out_ready held 1
  function automatic void check_throughput(int complete_edge);
    int cycles = edge_number - complete_edge;
    opportunity_cycles.push_back(cycles);
    if (ready_low_edge > complete_edge || lanes == 0)
      return;
    throughput_checks++;
    if (cycles * lanes > THROUGHPUT_LIMIT)
      fail($sformatf("opportunity took %0d cycles from position 287 to its summary record at %0d lanes with out_ready held 1: N x L = %0d, over %0d (section 9)",
                     cycles, lanes, cycles * lanes, THROUGHPUT_LIMIT));
  endfunction

  // A ranging record that is not the one due, for a code with M <= H, fails with the rule it breaks.
  // The record due stays due, and only the first such record of an opportunity counts as an error,
  // so that the run goes on to the checks after it.
  function automatic bit excess_record(logic [63:0] record, bit due, expected_t want);
    int              code      = int'(record[55:48]);
    int              magnitude = held_magnitude[held_first][code];
    longint unsigned limit     = held_limit[held_first];
    if (record[63:60] != KIND_RANGING || held_count == 0 || !held_known[held_first])
      return 0;
    if (longint'(magnitude) > longint'(limit) || (due && want.value[63:60] == KIND_RANGING && want.value[55:48] == 8'(code)))
      return 0;
    if (held_excess[held_first]++ != 0)
      return 1;
    if (held_energy[held_first] == 0)
      fail($sformatf("ranging record %016h for code %0d of an all-zero opportunity: with E = 0, H = 0 and every M = 0, no code may be detected (section 4.4)",
                     record, code));
    else if (longint'(magnitude) == longint'(limit))
      fail($sformatf("ranging record %016h for code %0d at M = H = %0d (E %0d): a code is detected only when M > H (section 4.4)",
                     record, code, magnitude, held_energy[held_first]));
    else
      fail($sformatf("ranging record %016h for code %0d with M = %0d below H = %0d (section 4.4)",
                     record, code, magnitude, limit));
    return 1;
  endfunction

  function automatic void receive_record(logic [63:0] record);
    expected_t   want;
    readback_t   owner;
    logic [63:0] care = '1;
    records_received++;
    last_progress = edge_number;
    case (record[63:60])
      KIND_RANGING, KIND_SUMMARY: begin
        if (expect_detector.size() == 0) begin
          if (!excess_record(record, 0, want))
            fail($sformatf("unexpected %s record %016h at edge %0d: none is due", kind_name(record[63:60]), record, edge_number));
        end else begin
          want = expect_detector.pop_front();
          if (want.flag == 2)
            care[59] = 0;
          if (((want.value ^ record) & care) != 0 && excess_record(record, 1, want))
            expect_detector.push_front(want);
          else
            compare_record("ranging and summary", want.index, want.line, want.value, record, care);
        end
        check_flag(record);
        if (record[63:60] == KIND_RANGING && int'(record[55:48]) == watched_code)
          watched_adjustments.push_back(int'($signed(record[47:32])));
        if (record[63:60] == KIND_SUMMARY) begin
          if (complete_edges.size() != 0)
            check_throughput(complete_edges.pop_front());
          last_summary_edge = edge_number;
          if (held_count != 0) begin
            if (held_excess[held_first] > 1)
              $display("note: %0d ranging records of the opportunity were for codes at M <= H", held_excess[held_first]);
            held_first = (held_first + 1) % HELD_OPPORTUNITIES;
            held_count--;
          end
          if (start_deferred)
            resolve_start(edge_number);
        end
      end
      KIND_CINR: begin
        if (expect_cinr.size() == 0) begin
          fail($sformatf("unexpected CINR record %016h at edge %0d: none is due", record, edge_number));
        end else begin
          want = expect_cinr.pop_front();
          compare_record("CINR", want.index, want.line, want.value, record, care);
        end
        reported_cinr[record[55:48]] = int'($signed(record[31:16]));
        cinr_reported[record[55:48]] = 1;
      end
      KIND_READBACK: begin
        last_readback_edge = edge_number;
        last_readback = record;
        if (record[59:58] == SPACE_REGISTERS && record[55:48] == REG_ID && record[15:8] != REVISION)
          fail($sformatf("ID register reads revision %02h in bits 15:8, not %02h (section 8)", record[15:8], REVISION));
        if (readback_owner.size() == 0) begin
          fail($sformatf("unexpected readback record %016h at edge %0d: none is due", record, edge_number));
        end else begin
          owner = readback_owner.pop_front();
          if (owner.from_case) begin
            if (expect_readback.size() == 0) begin
              fail($sformatf("readback record %016h has no expected record in %s", record, case_name));
            end else begin
              want = expect_readback.pop_front();
              if (EXPECTED_LANES != 0 && want.value[59:58] == SPACE_REGISTERS && want.value[55:48] == REG_ID)
                want.value[7:0] = 8'(EXPECTED_LANES);
              compare_record("readback", want.index, want.line, want.value, record, care);
            end
          end else begin
            compare_record("readback", owner.index, 0, owner.value, record, owner.care);
            if (owner.learn_lanes) begin
              if (record[7:0] < 2 || record[7:0] > 6)
                fail($sformatf("ID register gives %0d lanes, outside 2 to 6 (section 8)", record[7:0]));
              else
                lanes = record[7:0];
            end
          end
        end
      end
      default: fail($sformatf("record %016h of unknown kind at edge %0d (section 5.1)", record, edge_number));
    endcase
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  function automatic bit file_exists(string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case(string name);
    string     base = {cases_dir, "/", name};
    int        count;
    int        descriptor;
    int        character;
    int        flags [$];
    int        ranging_index = 0;
    int        stream_index [4];
    expected_t entry;
    case_name = name;
    stim_count = 0;
    if (!file_exists({base, ".stim.hex"}) || !file_exists({base, ".expect.hex"})) begin
      fail($sformatf("case %s: %s.stim.hex or %s.expect.hex is missing", name, base, base));
      end_run();
    end
    $readmemh({base, ".stim.hex"}, stim_memory);
    $readmemh({base, ".expect.hex"}, expect_memory);
    if (stim_memory[0] > 112'(STIM_DEPTH) || expect_memory[0] > 64'(EXPECT_DEPTH)) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      end_run();
    end
    stim_count = int'(stim_memory[0]);
    count      = int'(expect_memory[0]);

    // Optional flag digits, one a ranging or summary record
    if (file_exists({base, ".flag.hex"})) begin
      descriptor = $fopen({base, ".flag.hex"}, "r");
      character  = $fgetc(descriptor);
      while (character != -1) begin
        if (character >= "0" && character <= "2")
          flags.push_back(character - "0");
        else if (character != " " && character != "\n" && character != "\r" && character != "\t")
          fail($sformatf("case %s: flag file holds character %0d", name, character));
        character = $fgetc(descriptor);
      end
      $fclose(descriptor);
    end

    expect_detector.delete();
    expect_cinr.delete();
    expect_readback.delete();
    stream_index = '{0, 0, 0, 0};
    for (int i = 1; i <= count; i++) begin
      entry.value = expect_memory[i];
      entry.line  = i + 1;
      entry.flag  = 0;
      entry.start = 0;
      case (entry.value[63:60])
        KIND_RANGING, KIND_SUMMARY: begin
          if (flags.size() != 0) begin
            if (ranging_index < flags.size()) begin
              entry.flag = flags[ranging_index];
              if (entry.flag != 2)
                entry.value[59] = entry.flag[0];
            end
            ranging_index++;
          end
          entry.index = stream_index[0]++;
          if (!ranging_reference)
            expect_detector.push_back(entry);
        end
        KIND_CINR: begin
          entry.index = stream_index[1]++;
          expect_cinr.push_back(entry);
        end
        KIND_READBACK: begin
          entry.index = stream_index[2]++;
          expect_readback.push_back(entry);
        end
        default: fail($sformatf("case %s: expect line %0d has unknown kind %h", name, i + 1, entry.value));
      endcase
    end
    if (flags.size() != 0 && flags.size() != ranging_index)
      fail($sformatf("case %s: %0d flag digits for %0d ranging and summary records", name, flags.size(), ranging_index));
    $display("note: case %s: %0d transfers, %0d ranging or summary, %0d CINR and %0d readback records, %0d flag digits",
             name, stim_count, expect_detector.size(), expect_cinr.size(), expect_readback.size(), flags.size());
  endtask

  task automatic play(int first, int last);
    for (int i = first; i <= last && i <= stim_count; i++)
      pending.push_back('{stim_memory[i], 1'b1, 1'b0});
  endtask

  // Stim index of position p of the first opportunity that the case sends whole
  function automatic int opportunity_index(int position);
    int expected = 0;
    int start    = 0;
    logic [15:0] tag;
    for (int i = 1; i <= stim_count; i++) begin
      tag = stim_memory[i][111:96];
      if (tag[15:14] != 2'b01)
        continue;
      if (tag[8] == 0 && tag[7:0] == 0) begin
        expected = 1;
        if (position == 0)
          return i;
      end else if (expected != 0 && tag[7:0] < 144 && int'(tag[8]) * 144 + int'(tag[7:0]) == expected) begin
        if (expected == position)
          return i;
        expected++;
      end else begin
        expected = 0;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Bench transfers
  // ==========================================================================

  function automatic logic [15:0] register_tag(logic [7:0] address);
    return {2'b11, 2'b00, 4'h0, address};
  endfunction

  function automatic logic [15:0] readback_tag(logic [1:0] space, bit half, bit memory, logic [7:0] address);
    return {2'b11, 2'b01, space, half, memory, address};
  endfunction

  function automatic logic [15:0] table_tag(bit memory, logic [7:0] word);
    return {2'b11, 2'b10, 3'b000, memory, word};
  endfunction

  function automatic logic [15:0] pilot_tag(bit second, logic [7:0] user);
    return {2'b10, 5'b00000, second, user};
  endfunction

  function automatic logic [95:0] all_samples(logic [11:0] value);
    return {8{value}};
  endfunction

  function automatic logic [95:0] random_data();
    return {$urandom, $urandom, $urandom};
  endfunction

  task automatic send(logic [15:0] tag, logic [95:0] data);
    pending.push_back('{{tag, data}, 1'b0, 1'b0});
  endtask

  task automatic send_read(logic [15:0] tag, bit exact = 0);
    pending.push_back('{{tag, 96'h0}, 1'b0, exact});
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    send(register_tag(address), {64'h0, value});
  endtask

  task automatic read_register(logic [7:0] address, bit exact = 0);
    send_read(readback_tag(SPACE_REGISTERS, 0, 0, address), exact);
  endtask

  task automatic read_statistics(logic [7:0] user);
    send_read(readback_tag(SPACE_STATISTICS, 0, 0, user));
    send_read(readback_tag(SPACE_STATISTICS, 1, 0, user));
  endtask

  task automatic read_table(bit memory, logic [7:0] word);
    send_read(readback_tag(SPACE_TABLE, 0, memory, word));
    send_read(readback_tag(SPACE_TABLE, 1, memory, word));
  endtask

  task automatic send_pair(logic [7:0] user, logic [95:0] first, logic [95:0] second);
    send(pilot_tag(0, user), first);
    send(pilot_tag(1, user), second);
  endtask

  // Every register and a few unlisted addresses
  task automatic read_registers(bit exact = 1);
    logic [7:0] addresses [$] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h07, 8'h08, 8'h09,
                                  8'h0A, 8'h0B, 8'h0C, 8'h0F, 8'h10, 8'h80, 8'hFF};
    foreach (addresses[i])
      read_register(addresses[i], exact);
    send_read(readback_tag(SPACE_NONE, 1, 1, 8'h5A));
  endtask

  // ==========================================================================
  // Scenario steps
  // ==========================================================================

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns / 20.0);
  endtask

  // From just after some edge, to the given phase of the cycle after edge_target
  task automatic at_phase(int edge_target, real phase);
    while (edge_number < edge_target) begin
      @(posedge clk);
      #(period_ns / 20.0);
    end
    #((phase - 0.05) * period_ns);
  endtask

  function automatic bit outstanding();
    return pending.size() != 0 || readback_owner.size() != 0 || expect_detector.size() != 0 ||
           expect_cinr.size() != 0 || expect_readback.size() != 0;
  endfunction

  task automatic wait_sent();
    while (pending.size() != 0)
      @(posedge clk);
    #(period_ns / 20.0);
  endtask

  task automatic wait_idle(string what, int limit);
    int start = edge_number;
    while (outstanding()) begin
      @(posedge clk);
      if (edge_number - start > limit) begin
        fail($sformatf("%s: timed out after %0d cycles with %0d transfers unsent, %0d ranging or summary, %0d CINR and %0d readback records missing",
                       what, limit, pending.size(), expect_detector.size(), expect_cinr.size(), readback_owner.size()));
        if (expect_detector.size() != 0)
          $display("note: next ranging or summary record due: %016h", expect_detector[0].value);
        end_run();
      end
    end
    #(period_ns / 20.0);
  endtask

  task automatic wait_ready();
    while (in_reset || waiting_ready)
      @(posedge clk);
    #(period_ns / 20.0);
  endtask

  // Outputs must not move when rst_n moves between edges
  task automatic drive_reset(logic level_value);
    logic ready_before = in_ready;
    logic valid_before = out_valid;
    rst_n = level_value;
    #(period_ns / 50.0);
    if (in_ready !== ready_before || out_valid !== valid_before)
      fail($sformatf("in_ready or out_valid followed rst_n between edges at %0t (section 7)", $realtime));
  endtask

  // rst_n is sampled 0 at exactly edges of the given count, from edge k on
  task automatic hold_reset(int edges, real rise_phase, bit flush, bit settle = 1);
    @(posedge clk);
    #(period_ns / 20.0);
    if (flush) begin
      pending.delete();
      presenting = 0;
      in_valid   = 0;
    end
    repeat (edges - 1) @(posedge clk);
    #(rise_phase * period_ns);
    read_register(REG_ID);
    drive_reset(1'b1);
    if (settle)
      wait_ready();
  endtask

  task automatic apply_reset(int edges = 2, real fall_phase = 0.3, real rise_phase = 0.3, bit flush = 1, bit settle = 1);
    @(posedge clk);
    #(fall_phase * period_ns);
    drive_reset(1'b0);
    hold_reset(edges, rise_phase, flush, settle);
  endtask

  task automatic start_run();
    int edges = 2;
    void'($value$plusargs("first_reset_edges=%d", edges));
    read_register(REG_ID);
    repeat (edges) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1;
    wait_ready();
  endtask

  task automatic run_case(string name, int limit);
    load_case(name);
    play(1, stim_count);
    wait_idle({"case ", name}, limit);
  endtask

  task automatic set_traffic(int gaps, int ready, int probes);
    gap_percent   = gaps;
    ready_percent = ready;
    probe_percent = probes;
  endtask

  function automatic string chosen(string default_name);
    return case_override != "" ? case_override : default_name;
  endfunction

  function automatic int pass_cycles();
    return lanes == 0 ? 3456 : (6912 + lanes - 1) / lanes;
  endfunction

  // ==========================================================================
  // Memory self-test steps
  // ==========================================================================

`ifdef RCU_CT512_BENCH
  function automatic `RCU_BENCH_INJECT inject_at(int memory, int element, int address);
    return {1'b1, 3'(memory), 4'(element), 9'(address)};
  endfunction
`else
  function automatic logic [15:0] inject_at(int memory, int element, int address);
    return {1'b1, 3'(memory), 4'(element), 8'(address)};
  endfunction
`endif

  // MBIST_STATUS to MBIST_INJECT_BIT and the unlisted address after them
  task automatic read_self_test_registers();
    for (int address = 8'h11; address <= 8'h1A; address++)
      read_register(8'(address), 1);
  endtask

  // Idle as section 10.2 defines it, with an open pilot run closed by a report first
  task automatic wait_block_idle(string what);
    if (run_open)
      write_register(REG_REPORT, 0);
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(REG_STATUS);
      wait_idle(what, 20000);
      if (last_readback[3:0] == 4'h0)
        return;
      wait_cycles(100);
    end
    fail($sformatf("%s: STATUS still %h after 20 readbacks, so the block never became idle", what, last_readback[15:0]));
  endtask

  // mbist_start rises 0.3 of a cycle after an edge, so the next edge is the request
  task automatic raise_start(bit expect_start, bit exact = 0);
    @(posedge clk);
    #(0.3 * period_ns);
    mbist_plan_start = expect_start;
    mbist_plan_exact = exact;
    mbist_start      = 1;
  endtask

  task automatic lower_start(int edge_after);
    at_phase(edge_after, 0.3);
    mbist_start = 0;
  endtask

`ifdef RCU_CT512_BENCH
  // The enable sits in MBIST_INJECT_BIT[15]. Bits 14 to 6 are written as its complement, so
  // that an enable taken from one of them shows in every test.
  task automatic write_inject(`RCU_BENCH_INJECT inject, logic [5:0] bit_index);
    write_register(REG_MBIST_INJECT, {16'h5A5A, inject[15:0]});
    write_register(REG_MBIST_INJECT_BIT, {16'hFFFF, inject[16], {9{~inject[16]}}, bit_index});
  endtask
`else
  task automatic write_inject(logic [15:0] inject, logic [5:0] bit_index);
    write_register(REG_MBIST_INJECT, {16'h5A5A, inject});
    write_register(REG_MBIST_INJECT_BIT, {26'h3FF_FFFF, bit_index});
  endtask
`endif

  // A test from idle to its end under an inversion, then its registers
  task automatic self_test(string what, `RCU_BENCH_INJECT inject, logic [5:0] bit_index);
    int request;
    write_inject(inject, bit_index);
    wait_block_idle(what);
    raise_start(1);
    request = edge_number + 1;
    lower_start(request + 1);
    at_phase(request + 2 + MBIST_LENGTH, 0.3);
    read_self_test_registers();
    wait_idle(what, 20000);
  endtask

  // A request that the block drops, checked in the monitor
  task automatic self_test_drop(string what, bit exact);
    int request;
    raise_start(0, exact);
    request = edge_number + 1;
    $display("note: start request at edge %0d %s", request, what);
    lower_start(request);
    at_phase(request + 2, 0.3);
  endtask

  // A request at the edge that takes a transfer presented just behind mbist_start
  task automatic self_test_drop_behind(string what, logic [15:0] tag, logic [95:0] data);
    int request;
    int accepted = transfers_accepted;
    raise_start(0, 1);
    send(tag, data);
    request = edge_number + 1;
    $display("note: start request at edge %0d %s", request, what);
    lower_start(request);
    if (transfers_accepted != accepted + 1 || last_progress != request)
      fail($sformatf("bench: %s: the transfer was not taken at the request edge %0d", what, request));
    at_phase(request + 2, 0.3);
  endtask

  task automatic plan_drop(int edge_planned, string what);
    $display("note: start request planned at edge %0d %s", edge_planned, what);
    mbist_plan_start   = 0;
    mbist_plan_exact   = 1;
    mbist_planned_edge = edge_planned;
  endtask

  // A test stopped by a reset whose edge k is s + offset
  task automatic self_test_reset(string what, `RCU_BENCH_INJECT inject, logic [5:0] bit_index, int offset,
                                 real fall_phase, real rise_phase);
    int request;
    write_inject(inject, bit_index);
    wait_block_idle(what);
    raise_start(1);
    request = edge_number + 1;
    lower_start(request + 1);
    at_phase(request + offset - 2, 0.5);
    apply_reset(2, fall_phase, rise_phase);
    if (reset_k != request + offset)
      fail($sformatf("bench: %s: the reset came at edge s+%0d, not s+%0d", what, reset_k - request, offset));
    read_self_test_registers();
    wait_idle(what, 20000);
  endtask

  // Statistics cleared by a test, and a report with nothing to send (section 10.4)
  task automatic check_contents_after_test(string what);
    int users [4] = '{0, 85, 170, 255};
    foreach (users[i])
      read_statistics(8'(users[i]));
    write_register(REG_REPORT, 0);
    wait_block_idle(what);
  endtask

  // A request while a test runs and a start held 1 over its end start nothing, and a request
  // once mbist_start has been 0 starts the test again (section 10.2)
  task automatic self_test_held();
    int request;
    write_inject(inject_at(0, 11, 254), 6'd47);
    wait_block_idle("start held over the end of a test");
    raise_start(1);
    request = edge_number + 1;
    lower_start(request + 10);
    at_phase(request + 3000, 0.3);
    mbist_start = 1;
    at_phase(request + 2 + MBIST_LENGTH + 20, 0.3);
    read_self_test_registers();
    write_inject(inject_at(1, 2, 7), 6'd48);
    wait_block_idle("start held over the end of a test");
    lower_start(edge_number + 1);
    wait_cycles(2);
    raise_start(1);
    request = edge_number + 1;
    lower_start(request + 1);
    at_phase(request + 2 + MBIST_LENGTH, 0.3);
    read_self_test_registers();
    wait_idle("restart after a held start", 20000);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    int worst = 0;
    run_case(chosen("workload"), 3000000);
    foreach (opportunity_cycles[i]) begin
      $display("note: opportunity %0d: %0d cycles from position 287 to its summary record", i, opportunity_cycles[i]);
      worst = opportunity_cycles[i] > worst ? opportunity_cycles[i] : worst;
    end
    if (throughput_checks == 0)
      fail("workload: no opportunity was timed from position 287 to its summary record with out_ready held 1");
    else
      $display("FIGURE opportunity_cycles %0d", worst);
    if (lanes == 0)
      fail("workload: the ID register gave no lane count");
    else
      $display("FIGURE lanes %0d", lanes);
  endtask

  // The workload, then every code of the noise opportunity, under random stalls
  task automatic run_backpressure();
    set_traffic(30, 50, 25);
    run_case(chosen("workload"), 3000000);
    if (case_override == "") begin
      apply_reset(2, 0.3, 0.7);
      set_traffic(20, 30, 10);
      run_case("broken", 3000000);
    end

    // A request with a record waiting, then memory 3 failing at the last operation and memory 5
    // in element 8, under the same stalls
    ready_hold_low = 1;
    read_register(REG_ID);
    wait_sent();
    wait_cycles(20);
    self_test_drop("with a record waiting", 1);
    ready_hold_low = 0;
    wait_idle("record after the request", 5000);
    self_test("memory 3 at the last operation", inject_at(3, 14, 255), 6'd0);
`ifdef RCU_CT512_BENCH
    // The derivative's table memory 1 is memory 4 from word 256
    self_test("memory 4 in element 8 at word 355", inject_at(4, 8, 355), 6'd1);
`else
    self_test("memory 5 in element 8", inject_at(5, 8, 99), 6'd1);
`endif
  endtask

  // Registers alone, then the configuration case
  task automatic run_config();
    set_traffic(10, 70, 20);
    read_registers();
    for (int u = 0; u < 256; u += 51)
      read_statistics(u[7:0]);
    write_register(REG_THRESHOLD, 32'hFFFF_ABCD);
    write_register(REG_RANGING_TARGET, 32'h1234_8001);
    write_register(REG_CINR_TARGET, 32'h0000_7FFF);
    write_register(REG_ID, 32'hFFFF_FFFF);
    write_register(REG_LONE_PILOTS, 32'h0000_0005);
    write_register(REG_BROKEN, 32'h0000_0007);
    write_register(REG_OPPORTUNITIES, 32'h0000_0009);
    write_register(REG_STATUS, 32'h0000_000F);
    write_register(8'h20, 32'hFFFF_FFFF);
    write_register(REG_REPORT, 32'h0000_0001);
    send(16'hF000, random_data());
    send(16'h0000, random_data());
    wait_idle("register writes", 2000);
    read_registers(0);
    wait_idle("register readback", 2000);
    apply_reset(2, 0.7, 0.1);
    read_registers();
    wait_idle("reset values", 2000);
    run_case(chosen("config"), 1000000);

    // Fault-free test with the inversion's fields set but not enabled, then the registers and
    // contents that it leaves. Word 0 of the code table holds ones first, so the test passes
    // only if its first operation writes zeros there.
    send(table_tag(0, 8'd0), {32'h0, 64'hFFFF_FFFF_FFFF_FFFF});
    send(table_tag(1, 8'd0), {32'h0, 64'hFFFF_FFFF_FFFF_FFFF});
    wait_idle("table word 0 written", 2000);
`ifdef RCU_CT512_BENCH
    self_test("fault-free test", 17'h0_6A2A, 6'd9);
`else
    self_test("fault-free test", 16'h352A, 6'd9);
`endif
    read_registers();
    check_contents_after_test("contents after the fault-free test");

    // Self-test registers after reset, writes that only the inject registers keep, and a request
    // in the statistics clear
    apply_reset(2, 0.3, 0.3, 1, 0);
    wait_cycles(100);
    self_test_drop("in the statistics clear after reset", 0);
    wait_ready();
    read_self_test_registers();
    for (int address = 8'h11; address <= 8'h19; address++)
      write_register(8'(address), 32'hFFFF_FFFF);
    read_self_test_registers();
    wait_idle("self-test register writes", 2000);
  endtask

  task automatic run_cinr();
    set_traffic(10, 60, 10);
    run_case("cinr_users", 1000000);
    apply_reset(2, 0.1, 0.9);
    set_traffic(0, 100, 0);
    run_case("cinr_saturation", 1000000);

    // Memory 6 failing in element 9, then memory 4 named in element 13, which inverts nothing
    self_test("memory 6 in element 9", inject_at(6, 9, 77), 6'd17);
    check_contents_after_test("contents after a failing test");
    self_test("memory 4 in element 13", inject_at(4, 13, 5), 6'd3);
`ifdef RCU_CT512_BENCH
    // A memory of 256 words named at an address it never reads
    self_test("memory 6 at word 300, which it does not read", inject_at(6, 9, 300), 6'd17);
`endif
  endtask

  // Pilot pairing, report contents and saturation against the bench reference
  task automatic run_pilots();
    logic [95:0] plus   = all_samples(12'h7FF);
    logic [95:0] minus  = all_samples(12'h800);
    logic [7:0]  user;
    set_traffic(0, 100, 10);

    // Lone pilots
    send(pilot_tag(0, 8'd5), random_data());
    send(pilot_tag(0, 8'd6), random_data());
    send(pilot_tag(1, 8'd5), random_data());
    send(pilot_tag(1, 8'd6), random_data());
    read_register(REG_LONE_PILOTS);
    read_register(REG_STATUS);
    send(pilot_tag(0, 8'd5), random_data());
    send_pair(8'd7, random_data(), random_data());
    read_register(REG_STATUS);
    send(pilot_tag(0, 8'd8), random_data());
    read_register(REG_STATUS);
    write_register(REG_REPORT, 0);
    send(pilot_tag(1, 8'd8), random_data());
    read_register(REG_LONE_PILOTS);
    wait_idle("lone pilots", 5000);
    wait_cycles(400);
    write_register(REG_REPORT, 0);
    wait_idle("held first pilot", 5000);

    // Users A, B, A at one pilot a cycle, reported at once
    send_pair(8'd3, random_data(), random_data());
    send_pair(8'd4, random_data(), random_data());
    send_pair(8'd3, random_data(), random_data());
    write_register(REG_REPORT, 0);
    send_pair(8'd9, random_data(), random_data());
    send_pair(8'd9, random_data(), random_data());
    send_pair(8'd10, random_data(), random_data());
    send_pair(8'd9, random_data(), random_data());
    read_statistics(8'd9);
    send_pair(8'd9, random_data(), random_data());
    read_statistics(8'd9);
    read_statistics(8'd10);
    write_register(REG_REPORT, 0);
    wait_idle("users A, B, A", 5000);

    // Full-scale pilots of opposite sign
    for (int i = 0; i < 4; i++) begin
      send_pair(8'd12, plus, minus);
      send_pair(8'd13, minus, plus);
      send_pair(8'd14, minus, minus);
    end
    read_statistics(8'd12);
    read_statistics(8'd13);
    write_register(REG_REPORT, 0);
    wait_idle("full-scale pilots", 5000);

    // Target written just behind the report, with a slow sweep
    write_register(REG_CINR_TARGET, 32'h0000_0123);
    for (int i = 0; i < 48; i++) begin
      user = 8'($urandom_range(255));
      send_pair(user, random_data(), random_data());
    end
    write_register(REG_REPORT, 0);
    write_register(REG_CINR_TARGET, 32'h0000_FE80);
    for (int i = 0; i < 8; i++)
      send_pair(8'(i * 31), random_data(), random_data());
    ready_percent = 8;
    wait_idle("report under a later target", 200000);
    ready_percent = 100;
    read_register(REG_CINR_TARGET);
    write_register(REG_REPORT, 0);
    wait_idle("report under the new target", 20000);

    // Statistics fields at and past the stated pair counts
    for (int i = 0; i < 8196; i++)
      send_pair(8'd20, plus, minus);
    read_statistics(8'd20);
    for (int i = 0; i < 8197; i++)
      send_pair(8'd21, plus, minus);
    read_statistics(8'd21);
    for (int i = 0; i < 16383; i++)
      send_pair(8'd22, minus, minus);
    read_statistics(8'd22);
    send_pair(8'd22, minus, minus);
    read_statistics(8'd22);
    write_register(REG_REPORT, 0);
    wait_idle("saturation", 200000);

    // LONE_PILOTS to 65,533 by lone second pilots, then over the top by one and by two at a time
    for (int i = lone_pilots + (held_valid ? 1 : 0); i < 65533; i++)
      send(pilot_tag(1, 8'(i)), random_data());
    read_register(REG_LONE_PILOTS);
    send(pilot_tag(1, 8'd30), random_data());
    read_register(REG_LONE_PILOTS);
    send(pilot_tag(0, 8'd31), random_data());
    send(pilot_tag(1, 8'd32), random_data());
    read_register(REG_LONE_PILOTS);
    send(pilot_tag(1, 8'd33), random_data());
    send(pilot_tag(0, 8'd34), random_data());
    send(pilot_tag(0, 8'd35), random_data());
    read_register(REG_LONE_PILOTS);
    send(pilot_tag(1, 8'd36), random_data());
    read_register(REG_LONE_PILOTS);
    read_register(REG_STATUS);
    wait_idle("lone pilot count", 100000);
    if (lone_pilots != 65540)
      fail($sformatf("bench: %0d lone pilots were sent, not 65,540", lone_pilots));

    // Requests with a first pilot held and with a pilot run open
    send(pilot_tag(0, 8'd60), random_data());
    wait_idle("first pilot before a request", 2000);
    wait_cycles(4);
    self_test_drop("with a first pilot held", 1);
    send(pilot_tag(1, 8'd60), random_data());
    wait_idle("pair before a request", 2000);
    wait_cycles(4);
    self_test_drop("with a pilot run open", 1);
    write_register(REG_REPORT, 0);
    wait_idle("report after the requests", 5000);

    // Memory 4 failing in element 7, then element 0, which has no read, and the saturated
    // LONE_PILOTS kept through both
`ifdef RCU_CT512_BENCH
    self_test("memory 4 in element 7 at word 384", inject_at(4, 7, 384), 6'd63);
`else
    self_test("memory 4 in element 7", inject_at(4, 7, 128), 6'd63);
`endif
    self_test("element 0", inject_at(0, 0, 10), 6'd4);
    read_registers();
    wait_idle("registers after the tests", 2000);
  endtask

  task automatic run_broken();
    logic [15:0] start_tag = {2'b01, 14'h0000};

    // Memory 5 failing in element 4 and memory 7, which inverts nothing, then the contents that
    // the tests leave and the whole case, which writes the code table again
`ifdef RCU_CT512_BENCH
    // Word 256 of memory 4 instead, and memory 5, which names no memory and inverts nothing
    self_test("memory 4 in element 4 at word 256", inject_at(4, 4, 256), 6'd32);
    self_test("memory 5, which the derivative lacks", inject_at(5, 4, 0), 6'd32);
`else
    self_test("memory 5 in element 4", inject_at(5, 4, 0), 6'd32);
`endif
    self_test("memory 7", inject_at(7, 1, 0), 6'd0);
    check_contents_after_test("contents after the tests");
    run_case(chosen("broken"), 3000000);
    if (case_override != "")
      return;

    // BROKEN to 65,533 by starts that replace one another, then over the top by a start and by a
    // transfer out of order
    set_traffic(0, 100, 0);
    for (int i = broken_count - (loading ? 0 : 1); i < 65533; i++)
      send(start_tag, random_data());
    read_register(REG_BROKEN);
    send(start_tag, random_data());
    read_register(REG_BROKEN);
    send({2'b01, 5'b00000, 1'b0, 8'd7}, random_data());
    read_register(REG_BROKEN);
    send(start_tag, random_data());
    send(start_tag, random_data());
    read_register(REG_BROKEN);
    send({2'b01, 5'b00000, 1'b1, 8'd0}, random_data());
    read_register(REG_BROKEN);
    read_register(REG_STATUS);
    wait_idle("broken count", 100000);
    if (broken_count != 65537)
      fail($sformatf("bench: %0d broken opportunities were sent, not 65,537", broken_count));

    // Requests with the assembler loading and with a transfer taken at the request edge
    send(start_tag, random_data());
    wait_idle("start before a request", 2000);
    wait_cycles(4);
    self_test_drop("with the assembler loading", 1);
    send({2'b01, 5'b00000, 1'b1, 8'd0}, random_data());
    read_register(REG_STATUS);
    wait_idle("opportunity broken after the request", 2000);
    wait_cycles(4);
    self_test_drop_behind("with a transfer in the input slice", 16'h0000, random_data());
  endtask

  task automatic run_table_midway();
    int target;
    int readbacks = 0;
    bit memory;
    int word;
    run_case(chosen("table_midway"), 3000000);
    if (case_override != "")
      return;

    // Table readbacks through a whole correlation, three in four of the memory that the sign reads
    // use in the pass, against the bench reference of the ranging path
    ranging_reference = 1;
    set_traffic(0, 100, 0);
    for (int m = 0; m < 2; m++)
      for (int w = 0; w < 256; w++)
        send(table_tag(m[0], 8'(w)), {32'h0, $urandom, $urandom});
    write_register(REG_THRESHOLD, 32'h0000_0080);
    write_register(REG_RANGING_TARGET, 32'h0000_0100);
    target = completes + 1;
    send_opportunity(3);
    while (completes < target)
      wait_cycles(1);
    while (last_summary_edge < last_complete_edge) begin
      if (pending.size() < 2) begin
        memory = ((edge_number - last_complete_edge) / pass_cycles() >= 16) ^ (readbacks % 4 == 3);
        do
          word = $urandom_range(255);
        while (!table_known[memory][word]);
        send_read(readback_tag(SPACE_TABLE, readbacks[0], memory, 8'(word)));
        readbacks++;
      end
      wait_cycles(1);
    end
    wait_idle("table readbacks in a correlation", 20000);
    $display("note: %0d table readbacks sent during one correlation", readbacks);

    // Memory 2 failing in element 10, then memory 6 in element 1
    self_test("memory 2 in element 10", inject_at(2, 10, 3), 6'd5);
    self_test("memory 6 in element 1", inject_at(6, 1, 0), 6'd63);
`ifdef RCU_CT512_BENCH
    // The first address that a sample memory leaves out
    self_test("memory 0 at word 256, which it does not read", inject_at(0, 1, 256), 6'd2);
`endif

    // Codes at M = H and M = H + 1, then THRESHOLD 0, from reset
    apply_reset(2, 0.3, 0.3);
    ranging_reference = 0;
    run_case("threshold_edge", 1000000);
  endtask

  // out_ready low until the next opportunity is loaded and three passes past
  task automatic hold_through_loading(int held_from);
    int target = completes + 1;
    while (completes < target && pending.size() != 0 && edge_number - held_from < 80 * pass_cycles()) begin
      @(posedge clk);
      #(period_ns / 20.0);
    end
    wait_cycles(3 * pass_cycles());
    release_ready(held_from, completes >= target ? "across the loading of the next opportunity" : "without the next opportunity loaded");
  endtask

  task automatic release_ready(int held_from, string what);
    int released = edge_number;
    ready_hold_low = 0;
    burst_length   = 0;
    burst_open     = 1;
    wait_cycles(2);
    while (burst_open && edge_number - released < 1000)
      wait_cycles(1);
    $display("note: out_ready held low from edge %0d to %0d %0s, then %0d records in a row",
             held_from, released, what, burst_length);
  endtask

  // out_ready low from the release of the held start until that opportunity is loaded and three passes past
  task automatic hold_next_start();
    int seen = long_hold_releases;
    while (long_hold_releases == seen && pending.size() != 0) begin
      @(posedge clk);
      #(period_ns / 20.0);
    end
    ready_hold_low = 1;
    hold_through_loading(edge_number);
  endtask

  // out_ready low over the end of the last pass, first from pass 2 and then from the release of the next start
  task automatic run_pass_end();
    int seen = 0;
    int held_from;
    load_case(chosen("workload"));
    play(1, stim_count);

    // First boundary
    while (completes == 0 && outstanding()) begin
      @(posedge clk);
      #(period_ns / 20.0);
    end
    wait_cycles(2 * pass_cycles());
    ready_hold_low = 1;
    held_from      = edge_number;
    while (long_hold_releases == 0 && pending.size() != 0 && edge_number - held_from < 40 * pass_cycles()) begin
      @(posedge clk);
      #(period_ns / 20.0);
    end
    if (long_hold_releases == 0)
      release_ready(held_from, "with the correlation stopped by the full result path");
    else
      hold_through_loading(held_from);
    seen = long_hold_releases;

    // Later boundaries
    while (outstanding()) begin
      @(posedge clk);
      #(period_ns / 20.0);
      if (long_hold_releases > seen) begin
        seen           = long_hold_releases;
        ready_hold_low = 1;
        hold_through_loading(edge_number);
      end
    end
    wait_idle("pass end", 3000000);
    if (seen < 2)
      fail("pass end: fewer than two opportunity starts were held behind a correlation");
    $display("note: %0d starts held behind a correlation", seen);
    run_start_window();
  endtask

  // Register writes at every cycle from an opportunity's last ranging transfer past its correlation
  // start, and one table write, while out_ready holds the previous summary record. Two trials release
  // out_ready before the last transfer, so S = A + 4; two release it later, and the table write is
  // placed from the delay S - R seen in the first trial.
  task automatic run_start_window();
    int          release_offsets [4] = '{-100, -100, 40, 41};
    int          table_offset;
    int          table_edge;
    int          drain = 0;
    int          seen;
    int          target;
    int          released;
    int          window = 320;
    logic [63:0] word;
    ranging_reference = 1;
    set_traffic(0, 100, 0);

    // Codes 240 to 255 follow every pair, so the last two passes always have results
    for (int m = 0; m < 2; m++)
      for (int w = 0; w < 216; w++) begin
        word = {$urandom, $urandom};
        if (m == 1 && w >= 108)
          word[63:48] = 16'h0;
        send(table_tag(m[0], 8'(w)), {32'h0, word});
      end
    write_register(REG_THRESHOLD, 32'h0000_0100);
    write_register(REG_RANGING_TARGET, 32'h0000_0040);
    send_opportunity(4);

    for (int trial = 0; trial < 4; trial++) begin
      table_offset = trial < 2 ? 2 + trial : release_offsets[trial] + drain - 1 + (trial - 2);
      send_opportunity(4);
      for (int q = 1; q <= window; q++) begin
        if (q == table_offset)
          send(table_tag(q[0], 8'(216 + 8 * trial + q % 8)), {32'h0, $urandom, $urandom});
        else if (q % 2 == 1)
          write_register(REG_THRESHOLD, 32'(q % 4 == 1 ? 16'h0080 + q : 16'h0200 + q));
        else
          write_register(REG_RANGING_TARGET, 32'(1024 * trial + q));
      end

      // Hold the previous summary from the release of the held start
      seen = long_hold_releases;
      while (long_hold_releases == seen && pending.size() != 0)
        wait_cycles(1);
      ready_hold_low = 1;
      target = completes + 1;
      if (release_offsets[trial] < 0) begin
        wait_cycles(288 + release_offsets[trial]);
      end else begin
        while (completes < target)
          wait_cycles(1);
        while (edge_number < last_complete_edge + release_offsets[trial])
          wait_cycles(1);
      end
      ready_hold_low = 0;
      released = edge_number + 1;
      while (last_summary_edge < released && edge_number - released < 5000)
        wait_cycles(1);
      while (completes < target && pending.size() != 0)
        wait_cycles(1);
      wait_cycles(2 * window);
      if (trial == 0)
        drain = last_summary_edge - 1 - released;

      // The planned edges, against the start that the summary edge gives
      table_edge = table_write_edges.size() != 0 ? table_write_edges[$] : 0;
      $display("note: start window %0d: last transfer A at edge %0d, out_ready from %0d, summary at %0d, start S = A + %0d, register writes to A + %0d used, table write at S - %0d",
               trial, last_complete_edge, released, last_summary_edge, last_start_edge - last_complete_edge,
               last_start_edge - 4 - last_complete_edge, last_start_edge - table_edge);
      if (trial < 2 && last_start_edge != last_complete_edge + 4)
        fail($sformatf("bench: start window %0d: the start did not come at A + 4 with out_ready released early", trial));
      if (table_edge != last_complete_edge + table_offset || last_start_edge - table_edge != 2 - trial % 2)
        fail($sformatf("bench: start window %0d: the table write did not land at S - %0d", trial, 2 - trial % 2));
    end
    wait_idle("start window", 400000);
  endtask

  // Resets in ranging traffic, then the whole case from the start
  task automatic run_reset_ranging();
    int position_187;
    int position_287;
    int remaining = 0;
    logic [15:0] tag;
    load_case(chosen("broken"));
    position_187 = opportunity_index(187);
    position_287 = opportunity_index(287);
    if (position_187 == 0 || position_287 == 0) begin
      fail($sformatf("case %s has no whole opportunity", case_name));
      end_run();
    end

    // Reset while correlating, with records waiting
    set_traffic(5, 15, 10);
    play(1, position_287);
    wait_sent();
    plan_drop(edge_number + 500, "during a correlation");
    wait_cycles($urandom_range(20 * pass_cycles(), 2 * pass_cycles()));
    apply_reset(2, 0.9, 0.7);
    read_registers();
    for (int u = 0; u < 256; u += 37)
      read_statistics(u[7:0]);
    wait_idle("reset in correlation", 5000);

    // Reset after 188 of 288 transfers, then the other 100
    set_traffic(10, 50, 10);
    load_case(case_name);
    play(1, position_187);
    wait_sent();
    wait_cycles(3);
    apply_reset(2, 0.1, 0.45);
    for (int i = position_187 + 1; i <= stim_count && remaining < 100; i++) begin
      tag = stim_memory[i][111:96];
      if (tag[15:14] == 2'b01) begin
        pending.push_back('{stim_memory[i], 1'b0, 1'b0});
        remaining++;
      end
    end
    read_register(REG_STATUS, 1);
    read_register(REG_BROKEN, 1);
    read_register(REG_OPPORTUNITIES, 1);
    wait_idle("remaining 100 transfers", 5000);
    wait_cycles(2 * pass_cycles());

    // Reset in a self-test after its failing read, then the whole case, which writes the code
    // table again
    self_test_reset("reset in a self-test", inject_at(1, 1, 3), 6'd40, 2000, 0.7, 0.2);

    // Whole case
    set_traffic(0, 100, 0);
    load_case(case_name);
    play(1, stim_count);
    wait_idle({"case ", case_name, " after resets"}, 3000000);
    read_register(REG_OPPORTUNITIES, 1);
    wait_idle("opportunity count", 2000);
  endtask

  // Resets in pilot traffic and reports, then the whole case from the start
  task automatic run_reset_pilots();
    int          report_index = 0;
    logic [15:0] tag;
    int          touched [$];
    load_case("cinr_users");
    for (int i = 1; i <= stim_count && report_index == 0; i++) begin
      tag = stim_memory[i][111:96];
      if (tag[15:12] == 4'b1100 && tag[7:0] == REG_REPORT)
        report_index = i;
    end
    if (report_index < 2) begin
      fail("case cinr_users has no pilots before a report");
      end_run();
    end

    // Reset with a pilot run open
    set_traffic(0, 100, 10);
    play(1, report_index - 1);
    wait_sent();
    for (int u = 0; u < 256; u++)
      if (stat_touched[u])
        touched.push_back(u);
    apply_reset(2, 0.3, 0.3);
    foreach (touched[i])
      if (i < 24)
        read_statistics(8'(touched[i]));
    read_register(REG_LONE_PILOTS, 1);
    read_register(REG_STATUS, 1);
    wait_idle("reset in a pilot run", 5000);

    // Reset in a stalled report, with records waiting
    ready_hold_low = 1;
    load_case(case_name);
    play(1, report_index);
    wait_sent();
    plan_drop(edge_number + 100, "during a stalled report");
    wait_cycles(300);
    if (out_valid !== 1'b1)
      $display("note: no record was waiting when the report was reset");
    ready_hold_low = 0;
    ready_percent  = 50;
    apply_reset(2, 0.7, 0.9);
    write_register(REG_REPORT, 0);
    foreach (touched[i])
      if (i < 24)
        read_statistics(8'(touched[i]));
    wait_idle("reset in a report", 5000);
    wait_cycles(600);

    // Reset at a random point of the pilot stream
    set_traffic(0, 70, 10);
    load_case(case_name);
    play(1, stim_count);
    wait_cycles($urandom_range(report_index, 2));
    apply_reset(2, 0.45, 0.1);

    // A failing test and the clear of its outputs just after edge k + 1, then a test stopped by a
    // reset one edge before its last read is checked
    self_test("memory 0 in element 12", inject_at(0, 12, 44), 6'd30);
    apply_reset(2, 0.6, 0.4);
    read_self_test_registers();
    self_test_reset("reset at edge s + T - 1", inject_at(3, 14, 255), 6'd0, MBIST_LENGTH - 1, 0.4, 0.6);

    // Whole case
    set_traffic(0, 100, 0);
    load_case(case_name);
    play(1, stim_count);
    wait_idle("case cinr_users after resets", 1000000);
  endtask

  // Capture operation after the power-up reset in test mode, then table writes taken at edges k-3
  // to k, checked by readback after a reset in function
  task automatic run_reset_phase();
    real          fall_phases [4] = '{0.1, 0.3, 0.7, 0.9};
    logic [63:0]  first_value;
    logic [63:0]  second_value;
    logic [7:0]   word;
    bit           memory;
    int           accepted;
    run_capture_start();
    set_traffic(0, 100, 20);
    for (int d = 3; d >= 0; d--) begin
      memory       = d[0];
      word         = 8'(216 + 8 * d);
      first_value  = {$urandom, $urandom};
      second_value = {$urandom, $urandom};
      send(table_tag(memory, word), {32'h0, first_value});
      read_table(memory, word);
      wait_idle("table write before the reset", 2000);
      wait_cycles(2);
      send(table_tag(memory, word), {32'h0, second_value});
      if (d == 0) begin
        @(negedge clk);
        #(0.2 * period_ns);
        if (in_ready !== 1'b1)
          fail("reset phase: in_ready low in the cycle where a table write was to be taken at edge k");
      end else begin
        accepted = transfers_accepted;
        while (transfers_accepted == accepted) begin
          @(posedge clk);
          #(period_ns / 20.0);
        end
        at_phase(table_write_edge + d - 1, fall_phases[d]);
      end
      drive_reset(1'b0);
      hold_reset(2, fall_phases[3 - d], 1);
      if (table_write_edge != reset_k - d)
        fail($sformatf("reset phase: the table write was taken at edge k-%0d, not k-%0d", reset_k - table_write_edge, d));
      read_table(memory, word);
      wait_idle("table readback after the reset", 2000);
    end

    // Earlier words survive every reset
    for (int d = 3; d >= 0; d--)
      read_table(d[0], 8'(216 + 8 * d));
    read_registers();
    wait_idle("table after resets", 2000);

    // Longer resets, and a readback taken in the first cycle after each
    apply_reset(3, 0.45, 0.1);
    apply_reset(6, 0.9, 0.9);
    read_registers();
    wait_idle("longer resets", 2000);

    // A second reset during the statistics clear of the first
    send_pair(8'd17, random_data(), random_data());
    send(pilot_tag(0, 8'd18), random_data());
    wait_idle("pilots before the resets", 2000);
    apply_reset(2, 0.3, 0.3, 1, 0);
    wait_cycles(120);
    apply_reset(2, 0.7, 0.1);
    read_registers();
    read_statistics(8'd17);
    wait_idle("reset during the clear", 2000);

    // Test-mode reset with a record waiting, then a reset in function
    write_register(REG_THRESHOLD, 32'h0000_1234);
    send(pilot_tag(0, 8'd19), random_data());
    wait_idle("registers before the test-mode reset", 2000);
    ready_hold_low = 1;
    read_register(REG_THRESHOLD);
    wait_sent();
    wait_cycles(2);
    test_mode_reset();
    ready_hold_low = 0;
    apply_reset(2, 0.3, 0.3);
    read_registers();
    for (int d = 3; d >= 0; d--)
      read_table(d[0], 8'(216 + 8 * d));
    send_pair(8'd23, random_data(), random_data());
    write_register(REG_REPORT, 0);
    wait_idle("after the test-mode reset", 2000);

    // Memory 1 failing in element 3, memory 2 in element 13, then bit 63 of memory 3, which lies
    // beyond the memory and inverts nothing
    self_test("memory 1 in element 3", inject_at(1, 3, 200), 6'd47);
    self_test("memory 2 in element 13", inject_at(2, 13, 1), 6'd23);
    self_test("bit 63 of memory 3", inject_at(3, 7, 20), 6'd63);
`ifdef RCU_CT512_BENCH
    // The first operation number that needs bit 13, and the last word of memory 4
    self_test("memory 4 at operation 8,192", inject_at(4, 9, 255), 6'd13);
    self_test("memory 4 at word 511 in element 11", inject_at(4, 11, 511), 6'd50);
`endif
  endtask

  // The run starts in test mode with scan_en 0 and rst_n 0 from time zero. The clear then follows
  // rst_n and is low from the start, so a two-state simulation that starts it at 0 gives it no edge,
  // and gated registers take their reset values only from the clock edges that their gates pass
  // during reset. Readbacks and traffic under the reset values of the registers show any register
  // that kept its start value.
  task automatic run_capture_start();
    int rise_test;
    int rise_function;
    int touched [4] = '{3, 77, 150, 255};
    if (test_mode !== 1'b1 || scan_en !== 1'b0)
      fail("bench: the run did not start in capture operation");
    rise_test = ready_rise;

    // Reset values
    set_traffic(0, 100, 20);
    read_registers();
    foreach (touched[i])
      read_statistics(8'(touched[i]));
    wait_idle("reset values after the test-mode reset", 2000);

    // Pilots and a report under the reset CINR_TARGET
    foreach (touched[i])
      send_pair(8'(touched[i]), random_data(), random_data());
    send(pilot_tag(0, 8'd40), random_data());
    send(pilot_tag(1, 8'd41), random_data());
    read_register(REG_LONE_PILOTS);
    foreach (touched[i])
      read_statistics(8'(touched[i]));
    write_register(REG_REPORT, 0);
    read_register(REG_STATUS);
    wait_idle("pilots in capture operation", 5000);

    // One opportunity under the reset THRESHOLD and RANGING_TARGET
    ranging_reference = 1;
    set_traffic(0, 100, 0);
    for (int m = 0; m < 2; m++)
      for (int w = 0; w < 216; w++)
        send(table_tag(m[0], 8'(w)), {32'h0, $urandom, $urandom});
    send_opportunity(4);
    wait_idle("opportunity in capture operation", 400000);
    ranging_reference = 0;
    read_register(REG_OPPORTUNITIES, 1);
    read_register(REG_BROKEN, 1);
    wait_idle("counts in capture operation", 2000);

    // Back to function, then a reset there released at the same phase
    @(posedge clk);
    #(0.5 * period_ns);
    test_mode = 0;
    apply_reset(2, 0.5, 0.3);
    rise_function = ready_rise;
    $display("note: in_ready rose %0d cycles after edge r of the test-mode reset and %0d after that of the reset in function",
             rise_test, rise_function);
    if (rise_test != rise_function - 2)
      fail($sformatf("in_ready rose %0d cycles after edge r of a test-mode reset and %0d after a reset in function; with the clear released by rst_n before edge r rather than just after edge r + 1, it must rise two cycles earlier (section 7)",
                     rise_test, rise_function));
  endtask

  // With test_mode 1 the clear follows rst_n, so both outputs fall before the next edge
  task automatic test_mode_reset();
    @(posedge clk);
    #(0.2 * period_ns);
    test_mode = 1;
    @(posedge clk);
    #(0.3 * period_ns);
    if (in_ready !== 1'b1 || out_valid !== 1'b1)
      fail($sformatf("bench: in_ready %b and out_valid %b before the test-mode reset, where both should be 1", in_ready, out_valid));
    rst_n = 0;
    #(period_ns / 50.0);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("test mode: in_ready %b and out_valid %b after rst_n fell between edges; the clear follows rst_n directly, so both must be 0 (section 7)",
                     in_ready, out_valid));

    // Release in test mode, then back to function once in_ready has risen
    repeat (2) @(posedge clk);
    #(0.6 * period_ns);
    rst_n = 1;
    wait_ready();
    #(0.15 * period_ns);
    test_mode = 0;
  endtask

  // One whole opportunity of bench samples: 0 extremes, 1 products at the rounding step, 2 full scale,
  // 3 random, 4 a common level with noise
  task automatic send_opportunity(int pattern);
    logic [11:0] extremes [6] = '{12'h800, 12'h7FF, 12'h801, 12'h000, 12'h001, 12'hFFF};
    logic [11:0] steps    [5] = '{12'h020, 12'h040, 12'hFE0, 12'hFC0, 12'h000};
    logic [11:0] value;
    logic [95:0] data;
    for (int p = 0; p < 288; p++) begin
      for (int n = 0; n < 8; n++) begin
        case (pattern)
          0:       value = ((p % 144) / 4) % 3 == 0 ? 12'h800 : extremes[$urandom_range(5)];
          1:       value = ((p % 144) / 4) % 4 == 0 ? 12'($urandom) : steps[$urandom_range(4)];
          2:       value = 12'h800;
          4:       value = 12'(704 + $urandom_range(127));
          default: value = 12'($urandom);
        endcase
        data[95 - 12 * n -: 12] = value;
      end
      send({2'b01, 5'b00000, p >= 144, 8'(p % 144)}, data);
    end
  endtask

  // Saturation, rounding and energy limits against the bench reference of the ranging path
  task automatic run_extremes();
    ranging_reference = 1;
    set_traffic(0, 100, 0);
    for (int m = 0; m < 2; m++)
      for (int w = 0; w < 256; w++)
        send(table_tag(m[0], 8'(w)), {32'h0, $urandom, $urandom});

    // Every code reported, adjustment saturated low, and the next start held behind the last records
    write_register(REG_THRESHOLD, 32'h0000_0000);
    write_register(REG_RANGING_TARGET, 32'h0000_8000);
    send_opportunity(0);
    send_opportunity(3);
    hold_next_start();
    wait_idle("extreme samples", 400000);

    // Products on the rounding step, target at the top
    write_register(REG_RANGING_TARGET, 32'h0000_7FFF);
    send_opportunity(1);
    wait_idle("rounding steps", 400000);

    // Largest energy against the largest threshold
    write_register(REG_THRESHOLD, 32'h0000_FFFF);
    send_opportunity(2);
    wait_idle("full scale", 400000);

    // Random samples near the detection limit
    write_register(REG_THRESHOLD, 32'h0000_0080);
    write_register(REG_RANGING_TARGET, 32'h0000_0200);
    send_opportunity(3);
    wait_idle("random samples", 400000);

    // Memory 0 failing in element 11 under a second request and a held start, then a restart
    self_test_held();

    // An all-zero opportunity and a quiet one at the reset THRESHOLD
    apply_reset(2, 0.3, 0.3);
    ranging_reference = 0;
    run_case("quiet", 1000000);
  endtask

  // ==========================================================================
  // Scale of the power adjustment and the CINR
  // ==========================================================================

  function automatic int round_real(real value);
    return value >= 0.0 ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  function automatic real uniform();
    return real'(longint'($urandom)) / 4294967296.0;
  endfunction

  function automatic real gaussian();
    real radius = $sqrt(-2.0 * $ln(1.0 - uniform()));
    return radius * $cos(TURN * uniform());
  endfunction

  // One code at amplitudes 400, 800 and 1,600, whose power adjustment must fall as far as the
  // received power rises (section 4.5)
  task automatic run_ranging_steps();
    int              amplitudes [3] = '{400, 800, 1600};
    bit              chips [256][144];
    longint unsigned energies [3];
    logic [63:0]     word;
    logic [95:0]     data;
    logic [11:0]     in_phase;
    logic [11:0]     quadrature;
    real             sign;
    real             angle;
    real             rise;
    int              fall;
    int              code;
    int              agree;
    int              pair;
    int              k1;
    int              first_code;
    ranging_reference = 1;
    ready_hold_low    = 0;
    set_traffic(0, 100, 0);

    // Random codes and the sign bits of their pairs (section 4.3). Every other code is drawn
    // again while its signs agree with those of the sent code in fewer than 46 or more than 62
    // of the 108 pairs. Its M then stays below 0.15 times the sent code's, against H at about
    // 0.2 times, so each opportunity reports the sent code alone.
    code = $urandom_range(255);
    for (int k = 0; k < 144; k++)
      chips[code][k] = 1'($urandom_range(1));
    for (int c = 0; c < 256; c++) begin
      if (c == code)
        continue;
      do begin
        agree = 0;
        for (int k = 0; k < 144; k++)
          chips[c][k] = 1'($urandom_range(1));
        for (int j = 0; j < 108; j++) begin
          k1 = 4 * (j / 3) + j % 3;
          if ((chips[c][k1] ^ chips[c][k1 + 1]) == (chips[code][k1] ^ chips[code][k1 + 1]))
            agree++;
        end
      end while (agree < 46 || agree > 62);
    end
    for (int m = 0; m < 2; m++)
      for (int w = 0; w < 256; w++) begin
        word = {$urandom, $urandom};
        if (w < 216) begin
          pair       = w % 108;
          k1         = 4 * (pair / 3) + pair % 3;
          first_code = 128 * m + 64 * (w / 108);
          for (int b = 0; b < 64; b++)
            word[b] = chips[first_code + b][k1] ^ chips[first_code + b][k1 + 1];
        end
        send(table_tag(m[0], 8'(w)), {32'h0, word});
      end
    wait_idle("ranging steps: code table", 5000);

    // Each opportunity sent once the summary of the one before has been taken
    watched_code = code;
    watched_adjustments.delete();
    foreach (amplitudes[i]) begin
      energies[i] = 0;
      for (int p = 0; p < 288; p++) begin
        sign        = chips[code][p % 144] ? -1.0 : 1.0;
        angle       = TURN * (p % 144) / 256.0;
        in_phase    = 12'(round_real(sign * amplitudes[i] * $cos(angle)));
        quadrature  = 12'(round_real(sign * amplitudes[i] * $sin(angle)));
        data        = {4{in_phase, quadrature}};
        energies[i] += energy(data);
        send({2'b01, 5'b00000, p >= 144, 8'(p % 144)}, data);
      end
      wait_idle("ranging steps: opportunity", 400000);
    end
    watched_code = -1;

    // Falls against the rise of E
    if (watched_adjustments.size() != 3) begin
      fail($sformatf("ranging steps: %0d ranging records of code %0d in three opportunities, where each must detect it once (section 4.4)",
                     watched_adjustments.size(), code));
      return;
    end
    $display("note: ranging steps: code %0d at amplitudes 400, 800 and 1,600 has power adjustments %0d, %0d and %0d",
             code, watched_adjustments[0], watched_adjustments[1], watched_adjustments[2]);
    for (int i = 1; i < 3; i++) begin
      rise = 40.0 * $log10(real'(energies[i]) / real'(energies[0]));
      fall = watched_adjustments[0] - watched_adjustments[i];
      $display("note: ranging steps: from opportunity 0 to %0d E rose %.2f units of 0.25 dB and the adjustment fell by %0d",
               i, rise, fall);
      if (real'(fall) - rise > 1.0 || rise - real'(fall) > 1.0)
        fail($sformatf("ranging steps: the power adjustment of code %0d fell by %0d from opportunity 0 to %0d, where the received power rose %.2f units of 0.25 dB; it must fall as far within one unit (section 4.5)",
                       code, fall, i, rise));
    end
  endtask

  // Users 11 to 14 near -3, 0, 7 and 17 dB, each cinr within 1 dB of 40 log10(C / N) of the
  // pairs sent (section 4.6)
  task automatic run_cinr_snr();
    real             ratios_db [4] = '{-3.0, 0.0, 7.0, 17.0};
    real             wanted [4];
    real             deviation;
    real             phase;
    longint unsigned signal_energy;
    longint unsigned noise_energy;
    int              signal_i [4];
    int              signal_q [4];
    int              signal;
    int              value;
    logic [95:0]     pilots [2];
    logic [7:0]      user;
    ready_hold_low = 0;
    set_traffic(0, 100, 0);
    for (int u = 0; u < 256; u++)
      cinr_reported[u] = 0;

    // Signal of 4 x 600^2 in each pilot, over eight samples
    foreach (ratios_db[u]) begin
      user          = 8'(11 + u);
      deviation     = $sqrt(4.0 * 600.0 * 600.0 / (8.0 * 10.0 ** (ratios_db[u] / 10.0)));
      signal_energy = 0;
      noise_energy  = 0;
      for (int n = 0; n < 400; n++) begin
        for (int a = 0; a < 4; a++) begin
          phase       = TURN * uniform();
          signal_i[a] = round_real(600.0 * $cos(phase));
          signal_q[a] = round_real(600.0 * $sin(phase));
        end
        for (int t = 0; t < 2; t++)
          for (int a = 0; a < 4; a++)
            for (int q = 0; q < 2; q++) begin
              signal         = q == 0 ? signal_i[a] : signal_q[a];
              value          = saturate(signal + round_real(deviation * gaussian()), 12);
              signal_energy += longint'(signal * signal);
              noise_energy  += longint'((value - signal) * (value - signal));
              pilots[t][95 - 24 * a - 12 * q -: 12] = 12'(value);
            end
        send_pair(user, pilots[0], pilots[1]);
      end
      wanted[u] = 40.0 * $log10(real'(signal_energy) / real'(noise_energy));
      $display("note: cinr snr: user %0d sent C / N = %.2f dB, 40 log10(C / N) = %.2f", user, wanted[u] / 4.0, wanted[u]);
    end
    write_register(REG_REPORT, 0);
    wait_idle("cinr snr: report", 20000);

    // Each cinr against the ratio sent
    foreach (wanted[u]) begin
      user = 8'(11 + u);
      if (!cinr_reported[user]) begin
        fail($sformatf("cinr snr: no CINR record for user %0d (section 4.6)", user));
        continue;
      end
      $display("note: cinr snr: user %0d reports cinr %0d", user, reported_cinr[user]);
      if (real'(reported_cinr[user]) - wanted[u] > 4.0 || wanted[u] - real'(reported_cinr[user]) > 4.0)
        fail($sformatf("cinr snr: user %0d reports cinr %0d, where 40 log10(C / N) of the pairs sent is %.2f; it must be within 4 units of 0.25 dB (section 4.6)",
                       user, reported_cinr[user], wanted[u]));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "workload":      run_workload();
      "backpressure":  run_backpressure();
      "config":        run_config();
      "cinr":          run_cinr();
      "pilots":        run_pilots();
      "broken":        run_broken();
      "table_midway":  run_table_midway();
      "pass_end":      run_pass_end();
      "reset_ranging": run_reset_ranging();
      "reset_pilots":  run_reset_pilots();
      "reset_phase":   run_reset_phase();
      "extremes":      run_extremes();
      "ranging_steps": run_ranging_steps();
      "cinr_snr":      run_cinr_snr();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

  initial begin
    int seed;
    int first_letter = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    ranging_reference = $test$plusargs("own_ranging");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start_run();

    // Runs named in a list separated by commas, each after the first from a reset of two edges
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i < test_name.len() && test_name[i] != ",")
        continue;
      if (first_letter != 0)
        apply_reset(2, 0.3, 0.3);
      run_test(test_name.substr(first_letter, i - 1));
      first_letter = i + 1;
    end

    // Nothing further may arrive
    ready_hold_low = 0;
    ready_percent  = 100;
    wait_cycles(300);
    if (outstanding())
      fail("run ended with transfers unsent or records missing");
    end_run();
  end

endmodule
