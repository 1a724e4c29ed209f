// ============================================================================
// rcu_acc_file.sv                  Accumulator file, 16 entries of I and Q
// ============================================================================

module rcu_acc_file #(
  parameter int LANES         = 4,
  parameter int SELECT_COPIES = 4
) (
  input  logic                                     clk,
  input  logic                                     clear_n,
  input  logic                                     rst_early_n,
  input  logic                                     scan_en,

  // Lane ports
  input  logic [LANES-1:0][SELECT_COPIES-1:0][15:0] lane_read_select,
  input  logic [LANES-1:0][15:0]                   lane_write_select,
  input  logic [LANES-1:0][43:0]                   lane_write_data,
  output logic [LANES-1:0][43:0]                   lane_read_data,

  // Detector ports
  input  logic [3:0]                               det_read_entry0,
  input  logic [3:0]                               det_read_entry1,
  output logic [43:0]                              det_read_data0,
  output logic [43:0]                              det_read_data1
);

  logic [15:0][43:0] entry;
  logic [43:0][15:0] column;

  // Entries, each on its own gated clock
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic [LANES-1:0] hit;
    logic [43:0]      write_value;
    logic             write_enable;
    logic             entry_clk;
    logic [43:0]      value;

    for (genvar l = 0; l < LANES; l++) begin : g_hit
      assign hit[l] = lane_write_select[l][e];
    end

    assign write_enable = |hit;

    // No two lanes write one entry in a cycle, so the select is an AND-OR
    always_comb begin
      write_value = '0;
      for (int l = 0; l < LANES; l++) begin
        write_value = write_value | ({44{hit[l]}} & lane_write_data[l]);
      end
    end

    rcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .rst_early_n (rst_early_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge clear_n) begin
      if (!clear_n) begin
        value <= '0;
      end else begin
        value <= write_value;
      end
    end

    assign entry[e] = value;
  end

  // Columns, one bit of every entry
  always_comb begin
    for (int b = 0; b < 44; b++) begin
      for (int e = 0; e < 16; e++) begin
        column[b][e] = entry[e][b];
      end
    end
  end

  // Lane read ports, by one-hot select. I and Q are each cut into
  // SELECT_COPIES / 2 groups of adjacent columns, and each group takes its
  // own copy of the lane's select.
  for (genvar l = 0; l < LANES; l++) begin : g_read
    for (genvar b = 0; b < 44; b++) begin : g_column
      localparam int COPY = (b / 22) * (SELECT_COPIES / 2) + (b % 22) * (SELECT_COPIES / 2) / 22;

      assign lane_read_data[l][b] = |(lane_read_select[l][COPY] & column[b]);
    end
  end

  // Detector read ports

  assign det_read_data0 = entry[det_read_entry0];
  assign det_read_data1 = entry[det_read_entry1];

endmodule
