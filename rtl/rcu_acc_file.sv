// ============================================================================
// rcu_acc_file.sv                  Accumulator file, 16 entries of I and Q
// ============================================================================

module rcu_acc_file #(
  parameter int LANES         = 4,
  parameter int SELECT_COPIES = 4
) (
  input  logic                                    clk,
  input  logic                                    clear_n,
  input  logic                                    rst_early_n,
  input  logic                                    scan_en,

  // Lane ports
  input  logic [LANES-1:0][SELECT_COPIES-1:0][3:0] lane_read_select_low,
  input  logic [LANES-1:0][SELECT_COPIES-1:0][3:0] lane_read_select_high,
  input  logic [LANES-1:0]                        lane_write_valid,
  input  logic [LANES-1:0][3:0]                   lane_write_entry,
  input  logic [LANES-1:0][43:0]                  lane_write_data,
  output logic [LANES-1:0][43:0]                  lane_read_data,

  // Detector ports, even entries on port 0 and odd entries on port 1
  input  logic [SELECT_COPIES-1:0][7:0]           det_read_select0,
  input  logic [SELECT_COPIES-1:0][7:0]           det_read_select1,
  output logic [43:0]                             det_read_data0,
  output logic [43:0]                             det_read_data1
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
      assign hit[l] = lane_write_valid[l] & (lane_write_entry[l] == 4'(e));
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

  // Lane read ports. I and Q are each cut into SELECT_COPIES / 2 groups of
  // adjacent columns, and each group takes its own copy of the lane's
  // select. An entry's select is one bit of each one-hot group, ANDed beside
  // the group's columns.
  for (genvar l = 0; l < LANES; l++) begin : g_read
    logic [SELECT_COPIES-1:0][15:0] select;

    for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_copy
      for (genvar e = 0; e < 16; e++) begin : g_decode
        assign select[c][e] = lane_read_select_low[l][c][e % 4] & lane_read_select_high[l][c][e / 4];
      end
    end

    for (genvar b = 0; b < 44; b++) begin : g_column
      localparam int COPY = (b / 22) * (SELECT_COPIES / 2) + (b % 22) * (SELECT_COPIES / 2) / 22;

      assign lane_read_data[l][b] = |(select[COPY] & column[b]);
    end
  end

  // Detector read ports, by one-hot select of bank and pair, in the same
  // column groups as the lanes
  for (genvar b = 0; b < 44; b++) begin : g_detector
    localparam int COPY = (b / 22) * (SELECT_COPIES / 2) + (b % 22) * (SELECT_COPIES / 2) / 22;

    logic [7:0] even;
    logic [7:0] odd;

    for (genvar k = 0; k < 8; k++) begin : g_pair
      assign even[k] = column[b][2 * k];
      assign odd[k]  = column[b][2 * k + 1];
    end

    assign det_read_data0[b] = |(det_read_select0[COPY] & even);
    assign det_read_data1[b] = |(det_read_select1[COPY] & odd);
  end

endmodule
