// ============================================================================
// rcu_csr.sv                       Registers, readback and table accesses
// ============================================================================

module rcu_csr #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        clear_n,
  input  logic        rst_early_n,
  input  logic        scan_en,

  // Table accesses from the slice head
  input  logic        table_valid,
  input  logic [13:0] table_tag,
  input  logic [63:0] table_data,
  output logic        readback_busy,

  // Configuration transfers in stream order
  input  logic        config_valid,
  output logic        config_ready,
  input  logic [13:0] config_tag,
  input  logic [15:0] config_data,

  // Code table
  output logic        code_valid,
  output logic        code_write,
  output logic        code_memory,
  output logic [7:0]  code_word,
  output logic [63:0] code_data,
  input  logic        code_resp_valid,
  input  logic [63:0] code_resp_data,

  // CINR unit
  output logic        report_valid,
  input  logic        report_ready,
  output logic [15:0] report_target,
  output logic        stat_valid,
  input  logic        stat_ready,
  output logic [7:0]  stat_user,
  output logic        stat_half,
  input  logic        stat_resp_valid,
  input  logic [31:0] stat_resp_data,
  input  logic [1:0]  lone_count,
  input  logic        report_running,
  input  logic        first_held,

  // Opportunity status
  input  logic        broken,
  input  logic        status_loading,
  input  logic        status_full,
  input  logic        opp_start,

  // Register values
  output logic [15:0] threshold,
  output logic [15:0] ranging_target,

  // Memory self-test registers
  input  logic [15:0] mbist_status,
  input  logic [15:0] mbist_fail_at,
  input  logic [15:0] mbist_fail_op,
  input  logic [15:0] mbist_word,
  output logic [1:0]  mbist_word_select,
  output logic [15:0] mbist_inject,
  output logic [5:0]  mbist_inject_bit,
`ifdef RCU_CT512
  output logic        mbist_inject_enable,
`endif

  // Readback records
  output logic        rb_valid,
  input  logic        rb_ready,
  output logic [63:0] rb_data
);

  localparam logic [3:0] RecordReadback = 4'b0100;
  localparam logic [7:0] Revision       = 8'h03;

  // ==========================================================================
  // Table requests
  // ==========================================================================

  logic table_write;
  logic code_clk;
  logic data_clk;

  assign table_write = table_tag[13:12] == 2'b10;

  // The word and memory are read only with code_valid, so they load with
  // the request alone.
  rcu_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (table_valid | code_valid),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk or negedge clear_n) begin
    if (!clear_n) begin
      code_valid  <= 1'b0;
      code_write  <= 1'b0;
      code_memory <= 1'b0;
      code_word   <= '0;
    end else begin
      code_valid <= table_valid;
      code_write <= table_valid & table_write;
      if (table_valid) begin
        code_memory <= table_tag[8];
        code_word   <= table_tag[7:0];
      end
    end
  end

  rcu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (table_valid & table_write),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge clear_n) begin
    if (!clear_n) begin
      code_data <= '0;
    end else begin
      code_data <= table_data;
    end
  end

  // ==========================================================================
  // Configuration decode
  // ==========================================================================

  logic [7:0]  address;
  logic        is_write;
  logic        is_report;
  logic        is_readback;
  logic        is_stat;
  logic        busy;
  logic        config_take;
  logic [15:0] cinr_target;

  assign address     = config_tag[7:0];
  assign is_write    = config_tag[13:12] == 2'b00;
  assign is_report   = is_write & (address == 8'h04);
  assign is_readback = config_tag[13:12] == 2'b01;
  assign is_stat     = is_readback & (config_tag[11:10] == 2'b10);

  assign report_valid  = config_valid & is_report;
  assign report_target = cinr_target;
  assign stat_valid    = config_valid & is_stat & ~busy;
  assign stat_user     = address;
  assign stat_half     = config_tag[9];

  always_comb begin
    if (is_report) begin
      config_ready = report_ready;
    end else if (is_stat) begin
      config_ready = ~busy & stat_ready;
    end else if (is_readback) begin
      config_ready = ~busy;
    end else begin
      config_ready = 1'b1;
    end
  end

  assign config_take = config_valid & config_ready;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [2:0] register_clk;
  logic [2:0] register_write;

  for (genvar r = 0; r < 3; r++) begin : g_register
    assign register_write[r] = config_take & is_write & (address == 8'(r + 1));

    rcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (register_write[r]),
      .test_enable (scan_en),
      .rst_early_n (rst_early_n),
      .gated_clk   (register_clk[r])
    );
  end

  always_ff @(posedge register_clk[0] or negedge clear_n) begin
    if (!clear_n) begin
      threshold <= 16'h0400;
    end else begin
      threshold <= config_data[15:0];
    end
  end

  always_ff @(posedge register_clk[1] or negedge clear_n) begin
    if (!clear_n) begin
      ranging_target <= '0;
    end else begin
      ranging_target <= config_data[15:0];
    end
  end

  always_ff @(posedge register_clk[2] or negedge clear_n) begin
    if (!clear_n) begin
      cinr_target <= '0;
    end else begin
      cinr_target <= config_data[15:0];
    end
  end

  // Self-test aim
  logic inject_write;
  logic inject_bit_write;
  logic inject_clk;
  logic inject_bit_clk;

  assign inject_write     = config_take & is_write & (address == 8'h18);
  assign inject_bit_write = config_take & is_write & (address == 8'h19);

  rcu_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (inject_write),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk or negedge clear_n) begin
    if (!clear_n) begin
      mbist_inject <= '0;
    end else begin
      mbist_inject <= config_data[15:0];
    end
  end

  rcu_clock_gate u_inject_bit_gate (
    .clk         (clk),
    .enable      (inject_bit_write),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (inject_bit_clk)
  );

`ifdef RCU_CT512
  // MBIST_INJECT holds a whole read address, so its enable moves here
  always_ff @(posedge inject_bit_clk or negedge clear_n) begin
    if (!clear_n) begin
      mbist_inject_bit    <= '0;
      mbist_inject_enable <= 1'b0;
    end else begin
      mbist_inject_bit    <= config_data[5:0];
      mbist_inject_enable <= config_data[15];
    end
  end
`else
  always_ff @(posedge inject_bit_clk or negedge clear_n) begin
    if (!clear_n) begin
      mbist_inject_bit <= '0;
    end else begin
      mbist_inject_bit <= config_data[5:0];
    end
  end
`endif

  // Counters
  logic [15:0] lone_pilots;
  logic [15:0] broken_count;
  logic [15:0] opportunities;
  logic [16:0] lone_sum;
  logic        count_clk;

  assign lone_sum = {1'b0, lone_pilots} + 17'(lone_count);

  rcu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (broken | opp_start | (lone_count != 2'd0)),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge clear_n) begin
    if (!clear_n) begin
      lone_pilots   <= '0;
      broken_count  <= '0;
      opportunities <= '0;
    end else begin
      lone_pilots <= lone_sum[16] ? 16'hffff : lone_sum[15:0];
      if (broken && broken_count != 16'hffff) begin
        broken_count <= broken_count + 16'd1;
      end
      if (opp_start) begin
        opportunities <= opportunities + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Readback
  // ==========================================================================

  // Register readbacks are sampled one edge after they are taken. A transfer
  // shows in the status bits after the edge that dispatches it and in the
  // counters after the next one, and the transfer behind a readback is
  // dispatched at the sampling edge at the earliest, so the record holds
  // exactly the transfers before it.
  logic [11:0] request_tag;
  logic        wait_register;
  logic        wait_stat;
  logic        wait_table;
  logic [31:0] register_value;
  logic        record_now;
  logic [31:0] record_value;
  logic        table_read;
  logic        request_step;
  logic        request_clk;
  logic        record_clk;

  assign table_read = table_valid & ~table_write;
  assign busy       = wait_register | wait_stat | wait_table | rb_valid;

  assign readback_busy = busy;

  // Slice of the self-test's failing word, bits 16 k + 15 to 16 k at 0x14 + k
  assign mbist_word_select = request_tag[1:0];

  always_comb begin
    case (request_tag[7:0])
      8'h00:   register_value = {16'd0, Revision, 8'(LANES)};
      8'h01:   register_value = {16'd0, threshold};
      8'h02:   register_value = {16'd0, ranging_target};
      8'h03:   register_value = {16'd0, cinr_target};
      8'h08:   register_value = {16'd0, lone_pilots};
      8'h09:   register_value = {16'd0, broken_count};
      8'h0a:   register_value = {16'd0, opportunities};
      8'h0b:   register_value = {28'd0, first_held, report_running, status_full, status_loading};
      8'h11:   register_value = {16'd0, mbist_status};
      8'h12:   register_value = {16'd0, mbist_fail_at};
      8'h13:   register_value = {16'd0, mbist_fail_op};
      8'h14,
      8'h15,
      8'h16,
      8'h17:   register_value = {16'd0, mbist_word};
      8'h18:   register_value = {16'd0, mbist_inject};
`ifdef RCU_CT512
      8'h19:   register_value = {16'd0, mbist_inject_enable, 9'd0, mbist_inject_bit};
`else
      8'h19:   register_value = {26'd0, mbist_inject_bit};
`endif
      default: register_value = '0;
    endcase
  end

  always_comb begin
    if (wait_stat) begin
      record_value = stat_resp_data;
    end else if (wait_table) begin
      record_value = request_tag[9] ? code_resp_data[63:32] : code_resp_data[31:0];
    end else if (request_tag[11:10] == 2'b00) begin
      record_value = register_value;
    end else begin
      record_value = '0;
    end
  end

  assign record_now = wait_register | (wait_stat & stat_resp_valid) | (wait_table & code_resp_valid);

  // Request registers
  assign request_step = table_read | (config_take & is_readback) | record_now | rb_valid;

  rcu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_step),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge clear_n) begin
    if (!clear_n) begin
      request_tag   <= '0;
      wait_register <= 1'b0;
      wait_stat     <= 1'b0;
      wait_table    <= 1'b0;
      rb_valid      <= 1'b0;
    end else begin
      if (table_read) begin
        request_tag <= table_tag[11:0];
        wait_table  <= 1'b1;
      end else if (config_take && is_readback) begin
        request_tag   <= config_tag[11:0];
        wait_stat     <= is_stat;
        wait_register <= ~is_stat;
      end else if (record_now) begin
        wait_register <= 1'b0;
        wait_stat     <= 1'b0;
        wait_table    <= 1'b0;
      end

      if (record_now) begin
        rb_valid <= 1'b1;
      end else if (rb_ready) begin
        rb_valid <= 1'b0;
      end
    end
  end

  rcu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_now),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge clear_n) begin
    if (!clear_n) begin
      rb_data <= '0;
    end else begin
      rb_data <= {RecordReadback, request_tag, 16'd0, record_value};
    end
  end

endmodule
