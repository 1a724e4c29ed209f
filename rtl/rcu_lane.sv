// ============================================================================
// rcu_lane.sv                      One correlation lane
// ============================================================================

module rcu_lane #(
  parameter int SELECT_COPIES = 4
) (
  input  logic                          clk,
  input  logic                          clear_n,
  input  logic                          rst_early_n,
  input  logic                          scan_en,

  // Next slot from the sequencer
  input  logic                          issue,
  input  logic                          next_valid,
  input  logic [3:0]                    next_entry,
  input  logic                          next_first,
  input  logic [12:0]                   next_operand_i,
  input  logic [12:0]                   next_operand_q,

  // File port
  output logic [SELECT_COPIES-1:0][3:0] read_select_low,
  output logic [SELECT_COPIES-1:0][3:0] read_select_high,
  output logic                          write_valid,
  output logic [3:0]                    write_entry,
  output logic [43:0]                   write_data,
  input  logic [43:0]                   read_data
);

  logic        read_enable;
  logic [3:0]  low_next;
  logic [3:0]  high_next;
  logic        operand_clk;
  logic [12:0] operand_i;
  logic [12:0] operand_q;
  logic [21:0] sum_i;
  logic [21:0] sum_q;

  // The read select is registered as two one-hot groups, entry bits 1:0 and
  // 3:2, and the file ANDs one bit of each. The first product of a pass
  // reads no entry: its low group is all zero, so it adds to zero.
  assign read_enable = issue & next_valid & ~next_first;
  assign low_next    = read_enable ? 4'd1 << next_entry[1:0] : 4'd0;
  assign high_next   = 4'd1 << next_entry[3:2];

  // Each copy of the select drives one column group of the file. A single
  // register into all 44 columns needed a buffer tree of about 2.3 ns in
  // the release 1.0 layout.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      read_select_low  <= '0;
      read_select_high <= '0;
      write_valid      <= 1'b0;
      write_entry      <= '0;
    end else begin
      read_select_low  <= {SELECT_COPIES{low_next}};
      read_select_high <= {SELECT_COPIES{high_next}};
      write_valid      <= issue & next_valid;
      write_entry      <= next_entry;
    end
  end

  // Operands
  rcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge clear_n) begin
    if (!clear_n) begin
      operand_i <= '0;
      operand_q <= '0;
    end else begin
      operand_i <= next_operand_i;
      operand_q <= next_operand_q;
    end
  end

  // One-cycle accumulate
  assign sum_i = read_data[43:22] + {{9{operand_i[12]}}, operand_i};
  assign sum_q = read_data[21:0] + {{9{operand_q[12]}}, operand_q};

  assign write_data = {sum_i, sum_q};

endmodule
