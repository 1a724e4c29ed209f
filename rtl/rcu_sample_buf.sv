// ============================================================================
// rcu_sample_buf.sv                Opportunity assembly and sample memories
// ============================================================================

module rcu_sample_buf (
  input  logic             clk,
  input  logic             clear_n,
  input  logic             rst_early_n,
  input  logic             scan_en,

  // Ranging transfers
  input  logic             sample_valid,
  output logic             sample_ready,
  input  logic             sample_symbol,
  input  logic [7:0]       sample_index,
  input  logic [95:0]      sample_data,
  input  logic [25:0]      sample_energy,
  output logic             sample_last,

  // Reads of the differential unit
  input  logic             read_valid,
  input  logic [7:0]       read_address,
  input  logic             read_capture,
  output logic [3:0][47:0] read_data,
  input  logic             samples_done,

  // Opportunity
  input  logic             opp_start,
  output logic             opp_complete,
  output logic [33:0]      opp_energy,
  output logic             status_loading,
  output logic             status_full,
  output logic             broken,

  // Memory self-test
  input  logic             test_select,
  input  logic             test_write,
  input  logic [7:0]       test_address,
  input  logic [1:0]       test_pattern,
  input  logic             test_mask_high,
  input  logic             test_mask_low,
  input  logic             test_capture
);

  // ==========================================================================
  // Assembler
  // ==========================================================================

  logic       loading;
  logic       full;
  logic       started;
  logic       expect_symbol;
  logic [7:0] expect_index;
  logic       accept;
  logic       is_start;
  logic       in_order;
  logic       write_now;
  logic       assembly_step;
  logic       assembly_clk;
  logic       energy_clk;

  assign sample_ready = ~full;
  assign accept       = sample_valid & ~full;
  assign is_start     = ~sample_symbol & (sample_index == 8'd0);
  assign in_order     = (sample_symbol == expect_symbol) & (sample_index == expect_index);
  assign write_now    = accept & (is_start | (loading & in_order));
  assign sample_last  = loading & in_order & expect_symbol & (expect_index == 8'd143);

  // The broken pulse clears on the edge after it is set
  assign assembly_step = accept | opp_start | samples_done | broken;

  rcu_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (assembly_step),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk or negedge clear_n) begin
    if (!clear_n) begin
      loading       <= 1'b0;
      full          <= 1'b0;
      started       <= 1'b0;
      expect_symbol <= 1'b0;
      expect_index  <= '0;
      broken        <= 1'b0;
    end else begin
      broken <= accept & loading & (is_start | ~in_order);

      if (accept && is_start) begin
        loading       <= 1'b1;
        expect_symbol <= 1'b0;
        expect_index  <= 8'd1;
      end else if (accept && loading && in_order) begin
        if (expect_index == 8'd143) begin
          expect_symbol <= 1'b1;
          expect_index  <= '0;
          if (expect_symbol) begin
            loading <= 1'b0;
            full    <= 1'b1;
          end
        end else begin
          expect_index <= expect_index + 8'd1;
        end
      end else if (accept && loading) begin
        loading <= 1'b0;
      end

      if (opp_start) begin
        started <= 1'b1;
      end

      if (samples_done) begin
        full    <= 1'b0;
        started <= 1'b0;
      end
    end
  end

  assign opp_complete   = full & ~started;
  assign status_loading = loading;
  assign status_full    = full;

  // Received energy
  rcu_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge clear_n) begin
    if (!clear_n) begin
      opp_energy <= '0;
    end else if (is_start) begin
      opp_energy <= 34'(sample_energy);
    end else begin
      opp_energy <= opp_energy + 34'(sample_energy);
    end
  end

  // ==========================================================================
  // Memory launch
  // ==========================================================================

  logic             memory_enable;
  logic             memory_write;
  logic [7:0]       memory_address;
  logic             mask_high;
  logic             mask_low;
  logic [3:0][23:0] memory_data;
  logic             address_clk;
  logic             data_clk;

  // Enables stop from the first edge of a reset on
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= rst_early_n & (write_now | read_valid | test_select);
      memory_write  <= rst_early_n & (write_now | test_write);
    end
  end

  rcu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (write_now | read_valid | test_select),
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
      memory_address <= write_now ? sample_index : read_address;
    end
  end

  // Write data is registered once and feeds both symbol halves. The
  // self-test's patterns have a period of two bits, so the two copies of a
  // half make up its whole word.
  rcu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_now | test_write),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge clear_n) begin
    if (!clear_n) begin
      mask_high   <= 1'b0;
      mask_low    <= 1'b0;
      memory_data <= '0;
    end else if (test_select) begin
      mask_high   <= test_mask_high;
      mask_low    <= test_mask_low;
      memory_data <= {48{test_pattern}};
    end else begin
      mask_high <= sample_symbol;
      mask_low  <= ~sample_symbol;
      for (int a = 0; a < 4; a++) begin
        memory_data[a] <= sample_data[95 - 24 * a -: 24];
      end
    end
  end

  // ==========================================================================
  // Memories and capture registers
  // ==========================================================================

  logic capture_clk;

  rcu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_capture | test_capture),
    .test_enable (scan_en),
    .rst_early_n (rst_early_n),
    .gated_clk   (capture_clk)
  );

  logic [3:0][47:0] macro_data;

  rcu_sram_256x48 u_ram0 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data ({memory_data[0], memory_data[0]}),
    .write_mask ({{24{mask_high}}, {24{mask_low}}}),
    .read_data  (macro_data[0])
  );

  rcu_sram_256x48 u_ram1 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data ({memory_data[1], memory_data[1]}),
    .write_mask ({{24{mask_high}}, {24{mask_low}}}),
    .read_data  (macro_data[1])
  );

  rcu_sram_256x48 u_ram2 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data ({memory_data[2], memory_data[2]}),
    .write_mask ({{24{mask_high}}, {24{mask_low}}}),
    .read_data  (macro_data[2])
  );

  rcu_sram_256x48 u_ram3 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data ({memory_data[3], memory_data[3]}),
    .write_mask ({{24{mask_high}}, {24{mask_low}}}),
    .read_data  (macro_data[3])
  );

  // Nothing stands between a macro output and its capture register
  always_ff @(posedge capture_clk or negedge clear_n) begin
    if (!clear_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
