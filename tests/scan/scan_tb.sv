// ============================================================================
// scan_tb.sv                       Scan shift and capture through all chains
// ============================================================================

module scan_tb;

    timeunit      1ns;
    timeprecision 1ps;

    localparam int CHAINS    = 16;
    localparam int HALF_NS   = 20;     // 40 ns shift period

    logic        clk       = 1'b0;
    logic        rst_n     = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en   = 1'b1;
    logic [15:0] scan_in   = '0;
    wire  [15:0] scan_out;
    wire         in_ready;
    wire         out_valid;
    wire  [63:0] out_data;

    rcu dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_data     (96'd0),
        .in_tag      (16'd0),
        .in_valid    (1'b0),
        .in_ready    (in_ready),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_ready   (1'b0),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .mbist_start (1'b0),
        .mbist_done  (),
        .mbist_fail  ()
    );

    always #(HALF_NS) clk = ~clk;

    int flops;
    int length   [CHAINS];
    int longest;
    int errors   = 0;

    // Pattern of one chain: a 32-bit xorshift sequence seeded from the chain
    // and the phase, so that no two chains or phases carry the same bits.
    logic [31:0] state [CHAINS];

    function automatic logic [31:0] next_state(logic [31:0] value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    task automatic seed_patterns(int phase);
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9e37_79b9 * (chain + 1) + 32'h7f4a_7c15 * phase + 1;
        end
    endtask

    // Bits shifted in by the last call, oldest first, and the bits read out
    // ahead of the new pattern, from the last flop to the first
    logic history [CHAINS][$];
    logic response [CHAINS][$];

    // Shift one pattern through every chain. Each cycle reads scan_out, then
    // drives scan_in for the next rising edge, at the falling edge. The bit
    // driven before edge t is read after edge t + length - 1. The bits read
    // before the new pattern arrives are compared with what the chain held
    // from the last call, which a capture edge in between may have changed.
    task automatic shift_and_check(string phase_name, int cycles, output int changed [CHAINS]);
        logic sent [CHAINS][$];
        int   mismatches [CHAINS];
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            changed[chain]    = 0;
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int origin = cycle - length[chain];
                if (origin >= 0) begin
                    if (scan_out[chain] !== sent[chain][origin]) mismatches[chain]++;
                end else if (history[chain].size() > 0) begin
                    int held = history[chain].size() + origin;
                    if (scan_out[chain] !== history[chain][held]) changed[chain]++;
                    response[chain].push_back(scan_out[chain]);
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain]   = next_state(state[chain]);
                scan_in[chain] = state[chain][0];
                sent[chain].push_back(state[chain][0]);
            end
            @(negedge clk);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] != 0) begin
                $display("scan: %s chain %0d FAILS, %0d of %0d bits wrong after %0d shifts",
                         phase_name, chain, mismatches[chain], cycles - length[chain], length[chain]);
                errors++;
            end
            history[chain] = sent[chain];
        end
    endtask

    int    captured [CHAINS];
    int    unused   [CHAINS];
    int    changed_total = 0;
    string response_file;
    int    channel;

    initial begin
        if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
            $display("scan: FAIL, no flop count given (+flops=N)");
            $finish;
        end

        // Chain lengths: the stitching cuts the flops, sorted north to south,
        // into sixteen slices of equal count.
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = (chain + 1) * flops / CHAINS - chain * flops / CHAINS;
            if (length[chain] > longest) longest = length[chain];
        end
        $write("scan: %0d flops, chain lengths", flops);
        for (int chain = 0; chain < CHAINS; chain++) $write(" %0d", length[chain]);
        $write("\n");

        @(negedge clk);

        // Shift through the unknown start state
        seed_patterns(1);
        shift_and_check("shift", 3 * longest, unused);

        // One capture cycle at scan_en 0, then shift the response out
        scan_en = 1'b0;
        @(negedge clk);
        scan_en = 1'b1;
        seed_patterns(2);
        shift_and_check("after capture", 2 * longest, captured);

        $write("scan: captured bits changed per chain");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $write(" %0d", captured[chain]);
            changed_total += captured[chain];
        end
        $write("\n");

        // Captured response, for comparison between netlists
        if ($value$plusargs("response=%s", response_file)) begin
            channel = $fopen(response_file, "w");
            for (int chain = 0; chain < CHAINS; chain++) begin
                $fwrite(channel, "chain %0d ", chain);
                foreach (response[chain][bit_index]) $fwrite(channel, "%b", response[chain][bit_index]);
                $fwrite(channel, "\n");
            end
            $fclose(channel);
        end
        if (changed_total == 0) begin
            $display("scan: capture FAILS, no flop took a new value at scan_en 0");
            errors++;
        end

        if (errors == 0) $display("scan: PASS, %0d chains", CHAINS);
        else             $display("scan: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
