// ============================================================================
// rcu_lane.sv                      One correlation lane
// ============================================================================

module rcu_lane #(
  parameter int SELECT_COPIES = 4
) (
  input  logic                           clk,
  input  logic                           clear_n,
  input  logic                           rst_early_n,
  input  logic                           scan_en,

  // Next slot from the sequencer
  input  logic                           issue,
  input  logic                           next_valid,
  input  logic [3:0]                     next_entry,
  input  logic                           next_first,
  input  logic [12:0]                    next_operand_i,
  input  logic [12:0]                    next_operand_q,

  // File port
  output logic [SELECT_COPIES-1:0][15:0] read_select,
  output logic [15:0]                    write_select,
  output logic [43:0]                    write_data,
  input  logic [43:0]                    read_data
);

  logic [15:0] entry_onehot;
  logic [15:0] read_next;
  logic        operand_clk;
  logic [12:0] operand_i;
  logic [12:0] operand_q;
  logic [21:0] sum_i;
  logic [21:0] sum_q;

  // Entry selects are registered one-hot, so the file read is an AND-OR.
  // The first product of a pass reads no entry and so adds to zero.
  assign entry_onehot = 16'd1 << next_entry;
  assign read_next    = (issue & next_valid & ~next_first) ? entry_onehot : 16'd0;

  // The read select is registered in equal copies, each driving one column
  // group of the file. A single register into all 44 columns needed a
  // buffer tree of about 2.3 ns in the release 1.0 layout.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      read_select  <= '0;
      write_select <= '0;
    end else begin
      read_select  <= {SELECT_COPIES{read_next}};
      write_select <= (issue & next_valid) ? entry_onehot : 16'd0;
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
