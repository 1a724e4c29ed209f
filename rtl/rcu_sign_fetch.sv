// ============================================================================
// rcu_sign_fetch.sv                Code-table memories and sign reads
// ============================================================================

module rcu_sign_fetch (
  input  logic             clk,
  input  logic             clear_n,
  input  logic             rst_early_n,
  input  logic             scan_en,

  // Table accesses, served first
  input  logic             code_valid,
  input  logic             code_write,
  input  logic             code_memory,
  input  logic [7:0]       code_word,
  input  logic [63:0]      code_data,
  output logic             code_resp_valid,
  output logic [63:0]      code_resp_data,

  // Sign bytes, one per pair and pass
  input  logic             opp_start,
  output logic             sign_valid,
  input  logic             sign_ready,
  output logic [7:0]       sign_byte,

  // Memory self-test
  input  logic             test_select,
  input  logic             test_write,
`ifdef RCU_CT512
  input  logic [8:0]       test_address,
`else
  input  logic [7:0]       test_address,
`endif
  input  logic [1:0]       test_pattern,
  input  logic             test_capture,
`ifdef RCU_CT512
  output logic [63:0]      capture_data
`else
  output logic [1:0][63:0] capture_data
`endif
);

  // ==========================================================================
  // Sign read order
  // ==========================================================================

  logic       running;
  logic [4:0] pass;
  logic [6:0] pair;
  logic [1:0] outstanding;
  logic       sign_issue;
  logic       sign_pop;
  logic [7:0] sign_word;
  logic       order_clk;

  // Word 108 h + j of memory n / 16, with h = (n mod 16) / 8
  assign sign_issue = running & ~code_valid & (outstanding < 2'd2);
  assign sign_word  = pass[3] ? {1'b0, pair} + 8'd108 : {1'b0, pair};
  assign sign_pop   = sign_valid & sign_ready;

  rcu_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (opp_start | sign_issue),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk or negedge clear_n) begin
    if (!clear_n) begin
      running <= 1'b0;
      pass    <= '0;
      pair    <= '0;
    end else if (opp_start) begin
      running <= 1'b1;
      pass    <= '0;
      pair    <= '0;
    end else if (pair == 7'd107) begin
      pair <= '0;
      pass <= pass + 5'd1;
      if (pass == 5'd31) begin
        running <= 1'b0;
      end
    end else begin
      pair <= pair + 7'd1;
    end
  end

  // Reads in flight and bytes queued
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(sign_issue) - 2'(sign_pop);
    end
  end

  // ==========================================================================
  // Memory launch
  // ==========================================================================

`ifdef RCU_CT512
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
`else
  logic [1:0]  memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
`endif
  logic [63:0] memory_data;
  logic        address_clk;
  logic        data_clk;
  logic        access_memory;

  assign access_memory = code_valid ? code_memory : pass[4];

  // Enables stop from the first edge of a reset on
`ifdef RCU_CT512
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= rst_early_n & (code_valid | sign_issue | test_select);
      memory_write  <= rst_early_n & ((code_valid & code_write) | test_write);
    end
  end
`else
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      memory_enable <= '0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable[0] <= rst_early_n & (((code_valid | sign_issue) & ~access_memory) | test_select);
      memory_enable[1] <= rst_early_n & (((code_valid | sign_issue) & access_memory) | test_select);
      memory_write     <= rst_early_n & ((code_valid & code_write) | test_write);
    end
  end
`endif

  rcu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (code_valid | sign_issue | test_select),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge clear_n) begin
    if (!clear_n) begin
      memory_address <= '0;
    end else if (test_select) begin
      memory_address <= test_address;
    end else begin
`ifdef RCU_CT512
      // Table memory m is the upper half of the address space
      memory_address <= {access_memory, code_valid ? code_word : sign_word};
`else
      memory_address <= code_valid ? code_word : sign_word;
`endif
    end
  end

  rcu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((code_valid & code_write) | test_write),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge clear_n) begin
    if (!clear_n) begin
      memory_data <= '0;
    end else if (test_select) begin
      memory_data <= {32{test_pattern}};
    end else begin
      memory_data <= code_data;
    end
  end

  // ==========================================================================
  // Read tracking
  // ==========================================================================

  // Stage 0: launch registers loaded; stage 1: macro read edge; stage 2:
  // word in the capture register
  logic [2:0]       stage_valid;
  logic [2:0]       stage_table;
`ifndef RCU_CT512
  logic [2:0]       stage_memory;
`endif
  logic [2:0][2:0]  stage_byte;
  logic             stage_clk;

  // The memory and byte of a stage are read only while it is valid
  rcu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (code_valid | sign_issue | (stage_valid != 3'd0) | (stage_table != 3'd0)),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (stage_clk)
  );

`ifdef RCU_CT512
  always_ff @(posedge stage_clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_valid <= '0;
      stage_table <= '0;
      stage_byte  <= '0;
    end else begin
      stage_valid[0]   <= rst_early_n & ((code_valid & ~code_write) | sign_issue);
      stage_table[0]   <= code_valid;
      stage_byte[0]    <= pass[2:0];
      stage_valid[2:1] <= stage_valid[1:0];
      stage_table[2:1] <= stage_table[1:0];
      stage_byte[2:1]  <= stage_byte[1:0];
    end
  end
`else
  always_ff @(posedge stage_clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_valid  <= '0;
      stage_table  <= '0;
      stage_memory <= '0;
      stage_byte   <= '0;
    end else begin
      stage_valid[0]  <= rst_early_n & ((code_valid & ~code_write) | sign_issue);
      stage_table[0]  <= code_valid;
      stage_memory[0] <= access_memory;
      stage_byte[0]   <= pass[2:0];
      stage_valid[2:1]  <= stage_valid[1:0];
      stage_table[2:1]  <= stage_table[1:0];
      stage_memory[2:1] <= stage_memory[1:0];
      stage_byte[2:1]   <= stage_byte[1:0];
    end
  end
`endif

  // ==========================================================================
  // Memories and capture registers
  // ==========================================================================

`ifdef RCU_CT512
  logic [63:0] macro_data;
  logic [63:0] captured;
  logic        capture_clk;
  logic [63:0] landed;

  rcu_sram_512x64 u_ram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .read_data  (macro_data)
  );

  // Both table memories share one capture register, so no select stands
  // between the macro and the sign byte or the readback.
  rcu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage_valid[1] | test_capture),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge clear_n) begin
    if (!clear_n) begin
      captured <= '0;
    end else begin
      captured <= macro_data;
    end
  end

  assign landed       = captured;
  assign capture_data = captured;
`else
  logic [1:0][63:0] macro_data;
  logic [1:0][63:0] captured;
  logic [1:0]       capture_clk;
  logic [63:0]      landed;

  rcu_sram_256x64 u_ram0 (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .read_data  (macro_data[0])
  );

  rcu_sram_256x64 u_ram1 (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .read_data  (macro_data[1])
  );

  for (genvar m = 0; m < 2; m++) begin : g_capture
    logic [63:0] word;

    rcu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((stage_valid[1] & (stage_memory[1] == 1'(m))) | test_capture),
      .test_enable (scan_en),
      .rst_early_n (rst_early_n),
      .gated_clk   (capture_clk[m])
    );

    always_ff @(posedge capture_clk[m] or negedge clear_n) begin
      if (!clear_n) begin
        word <= '0;
      end else begin
        word <= macro_data[m];
      end
    end

    assign captured[m] = word;
  end

  assign landed       = captured[stage_memory[2]];
  assign capture_data = captured;
`endif

  // Table readback
  assign code_resp_valid = stage_valid[2] & stage_table[2];
  assign code_resp_data  = landed;

  // ==========================================================================
  // Sign byte queue
  // ==========================================================================

  logic       push;
  logic [7:0] push_byte;
  logic [1:0] queue_count;
  logic [7:0] queue_head;
  logic [7:0] queue_tail;
  logic       queue_clk;

  assign push      = stage_valid[2] & ~stage_table[2];
  assign push_byte = landed[8 * stage_byte[2] +: 8];

  rcu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push | sign_pop),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge clear_n) begin
    if (!clear_n) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(sign_pop);
      if (sign_pop) begin
        queue_head <= (queue_count == 2'd2) ? queue_tail : push_byte;
      end else if (push && queue_count == 2'd0) begin
        queue_head <= push_byte;
      end
      if (push && (queue_count - 2'(sign_pop)) == 2'd1) begin
        queue_tail <= push_byte;
      end
    end
  end

  assign sign_valid = queue_count != 2'd0;
  assign sign_byte  = queue_head;

endmodule
