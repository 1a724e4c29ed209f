// ============================================================================
// rcu_cinr.sv                      Per-user pilot statistics and reports
// ============================================================================

module rcu_cinr (
    input  logic        clk,
    input  logic        clear_n,
    input  logic        rst_early_n,
    input  logic        scan_en,

    // Pilot stream
    input  logic        pilot_valid,
    output logic        pilot_ready,
    input  logic [7:0]  pilot_user,
    input  logic        pilot_second,
    input  logic [95:0] pilot_data,
    input  logic [25:0] pilot_energy,

    // Report command
    input  logic        report_valid,
    output logic        report_ready,
    input  logic [15:0] report_target,

    // Statistics readback
    input  logic        stat_valid,
    output logic        stat_ready,
    input  logic [7:0]  stat_user,
    input  logic        stat_half,
    output logic        stat_resp_valid,
    output logic [31:0] stat_resp_data,

    // Status
    output logic [1:0]  lone_count,
    output logic        report_running,
    output logic        first_held,
    output logic        clear_busy,

    // CINR items
    output logic        cinr_valid,
    input  logic        cinr_ready,
    output logic [7:0]  cinr_user,
    output logic [31:0] cinr_power,
    output logic [31:0] cinr_residual,
    output logic [15:0] cinr_target,

    // Memory self-test
    output logic        pilots_busy,
    input  logic        test_select,
    input  logic        test_write,
    input  logic [7:0]  test_address,
    input  logic [1:0]  test_pattern,
    input  logic        stat_clear,
    output logic [63:0] capture_data
);

    typedef enum logic [2:0] {
        REPORT_IDLE    = 3'd0,
        REPORT_DRAIN   = 3'd1,
        REPORT_CLOSE   = 3'd2,
        REPORT_READ    = 3'd3,
        REPORT_WAIT    = 3'd4,
        REPORT_CAPTURE = 3'd5,
        REPORT_CHECK   = 3'd6,
        REPORT_EMIT    = 3'd7
    } report_state_t;

    // ========================================================================
    // Declarations
    // ========================================================================

    logic               pilot_take;
    logic               pilot_match;
    logic               pilot_pair;
    logic               pilot_new_run;
    logic               first_take;
    logic               pair_take;
    logic               held_clk;
    logic [7:0]         held_user;
    logic [95:0]        held_data;
    logic [25:0]        held_energy;
    logic               front_open;
    logic [7:0]         front_user;

    logic               stage1_clk;
    logic               stage1_valid;
    logic               stage1_new_run;
    logic [7:0]         stage1_user;
    logic [7:0][11:0]   stage1_difference;
    logic [18:0]        stage1_power;
    logic [7:0][11:0]   difference;

    logic               stage2_clk;
    logic               stage2_valid;
    logic               stage2_new_run;
    logic [7:0]         stage2_user;
    logic [7:0][23:0]   stage2_square;
    logic [18:0]        stage2_power;

    logic               stage3_clk;
    logic               stage3_valid;
    logic               stage3_new_run;
    logic [7:0]         stage3_user;
    logic [18:0]        stage3_residual;
    logic [18:0]        stage3_power;
    logic [26:0]        square_sum;

    logic               run_clk;
    logic               run_open;
    logic [7:0]         run_user;
    logic [31:0]        run_power;
    logic [31:0]        run_residual;
    logic [31:0]        base_power;
    logic [31:0]        base_residual;
    logic [32:0]        power_sum;
    logic [32:0]        residual_sum;
    logic               writeback_now;

    logic               stat_take;
    logic               stat_step;
    logic               stat_clk;
    logic               stat_busy;
    logic [1:0]         stat_phase;
    logic [7:0]         stat_user_q;
    logic               stat_half_q;
    logic               stat_run_hit;

    report_state_t      report_state;
    logic               report_take;
    logic               report_step;
    logic               report_clk;
    logic [7:0]         sweep_user;
    logic [15:0]        report_target_q;
    logic               capture_zero;

    logic               clear_clk;
    logic [7:0]         clear_user;

    logic               op_valid;
    logic               op_write;
    logic               op_zero;
    logic [7:0]         op_address;
    logic               launch_step;
    logic               launch_clk;
    logic               ram_enable;
    logic               ram_write;
    logic [7:0]         ram_address;
    logic [63:0]        ram_write_data;
    logic               ram_data_clk;
    logic [63:0]        read_data;
    logic               capture_enable;
    logic               capture_clk;
    logic [63:0]        capture;

    // ========================================================================
    // Pilot pairing
    // ========================================================================

    assign pilot_match   = first_held && (held_user == pilot_user);
    assign pilot_pair    = pilot_second && pilot_match;
    assign pilot_new_run = pilot_pair && (!front_open || (front_user != pilot_user));

    // Pilot hold
    // A pilot behind a pending REPORT or statistics request is later in the
    // stream, so it waits. A pair that starts a run of another user waits
    // until the last pair of the old run has been accumulated, so the old
    // run is written back before any later read and no read can meet a
    // pending write-back.
    assign pilot_ready = !clear_busy
                      && !report_running
                      && !report_valid
                      && !(stat_valid && (!stat_ready || pilot_new_run))
                      && !(pilot_new_run && (stage1_valid || stage2_valid));

    assign pilot_take = pilot_valid && pilot_ready;
    assign first_take = pilot_take && !pilot_second;
    assign pair_take  = pilot_take && pilot_pair;

    // Held first pilot
    rcu_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (first_take),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge clear_n) begin
        if (!clear_n) begin
            held_user   <= '0;
            held_data   <= '0;
            held_energy <= '0;
        end else begin
            held_user   <= pilot_user;
            held_data   <= pilot_data;
            held_energy <= pilot_energy;
        end
    end

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            first_held <= 1'b0;
            lone_count <= '0;
        end else begin
            if (first_take) begin
                first_held <= 1'b1;
            end else if (pilot_take) begin
                first_held <= 1'b0;
            end

            if (first_take) begin
                lone_count <= {1'b0, first_held};
            end else if (pilot_take && !pilot_match) begin
                lone_count <= first_held ? 2'd2 : 2'd1;
            end else begin
                lone_count <= 2'd0;
            end
        end
    end

    // User of the last accepted pair
    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            front_open <= 1'b0;
        end else if (pair_take) begin
            front_open <= 1'b1;
        end else if (report_state == REPORT_CLOSE) begin
            front_open <= 1'b0;
        end
    end

    always_ff @(posedge stage1_clk or negedge clear_n) begin
        if (!clear_n) begin
            front_user <= '0;
        end else begin
            front_user <= pilot_user;
        end
    end

    // ========================================================================
    // Pair sums
    // ========================================================================

    // Stage 1: differences of the pair, as magnitudes
    for (genvar component = 0; component < 8; component++) begin : g_difference
        logic [12:0] first_value;
        logic [12:0] second_value;
        logic [12:0] forward;
        logic [11:0] backward;

        assign first_value           = {held_data[95 - 12 * component], held_data[95 - 12 * component -: 12]};
        assign second_value          = {pilot_data[95 - 12 * component], pilot_data[95 - 12 * component -: 12]};
        assign forward               = second_value - first_value;
        assign backward              = first_value[11:0] - second_value[11:0];
        assign difference[component] = forward[12] ? backward[11:0] : forward[11:0];
    end

    rcu_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (pair_take),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1_new_run    <= 1'b0;
            stage1_user       <= '0;
            stage1_difference <= '0;
            stage1_power      <= '0;
        end else begin
            stage1_new_run    <= pilot_new_run;
            stage1_user       <= pilot_user;
            stage1_difference <= difference;
            stage1_power      <= 19'(({1'b0, held_energy} + {1'b0, pilot_energy}) >> 8);
        end
    end

    // Stage 2: squares
    rcu_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk or negedge clear_n) begin
        if (!clear_n) begin
            stage2_new_run <= 1'b0;
            stage2_user    <= '0;
            stage2_square  <= '0;
            stage2_power   <= '0;
        end else begin
            stage2_new_run <= stage1_new_run;
            stage2_user    <= stage1_user;
            for (int component = 0; component < 8; component++) begin
                stage2_square[component] <= stage1_difference[component] * stage1_difference[component];
            end
            stage2_power   <= stage1_power;
        end
    end

    // Stage 3: sum of squares
    always_comb begin
        square_sum = '0;
        for (int component = 0; component < 8; component++) begin
            square_sum = square_sum + {3'd0, stage2_square[component]};
        end
    end

    rcu_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage3_clk or negedge clear_n) begin
        if (!clear_n) begin
            stage3_new_run  <= 1'b0;
            stage3_user     <= '0;
            stage3_residual <= '0;
            stage3_power    <= '0;
        end else begin
            stage3_new_run  <= stage2_new_run;
            stage3_user     <= stage2_user;
            stage3_residual <= 19'(square_sum >> 8);
            stage3_power    <= stage2_power;
        end
    end

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= pair_take;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    // ========================================================================
    // Run register
    // ========================================================================

    // The word of a new run was read when its pair was accepted.
    assign base_power    = stage3_new_run ? capture[63:32] : run_power;
    assign base_residual = stage3_new_run ? capture[31:0] : run_residual;
    assign power_sum     = {1'b0, base_power} + {14'd0, stage3_power};
    assign residual_sum  = {1'b0, base_residual} + {14'd0, stage3_residual};

    rcu_clock_gate u_run_gate (
        .clk         (clk),
        .enable      (stage3_valid),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (run_clk)
    );

    always_ff @(posedge run_clk or negedge clear_n) begin
        if (!clear_n) begin
            run_user     <= '0;
            run_power    <= '0;
            run_residual <= '0;
        end else begin
            run_user     <= stage3_user;
            run_power    <= power_sum[32] ? 32'hffff_ffff : power_sum[31:0];
            run_residual <= residual_sum[32] ? 32'hffff_ffff : residual_sum[31:0];
        end
    end

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            run_open <= 1'b0;
        end else if (stage3_valid) begin
            run_open <= 1'b1;
        end else if (report_state == REPORT_CLOSE) begin
            run_open <= 1'b0;
        end
    end

    // Write-back one cycle after a new run's pair is accepted
    assign writeback_now = stage1_valid && stage1_new_run && run_open;

    assign pilots_busy = run_open || stage1_valid || stage2_valid || stage3_valid;

    // ========================================================================
    // Statistics readback
    // ========================================================================

    // The answer is taken from the run register when the open run belongs
    // to the requested user, three cycles after the request, when every
    // earlier pair has been accumulated and no later one.
    assign stat_ready = !clear_busy && !report_running && !stat_busy && !writeback_now;
    assign stat_take  = stat_valid && stat_ready;

    assign stat_run_hit = run_open && (run_user == stat_user_q);
    assign stat_step    = stat_take || stat_busy;

    rcu_clock_gate u_stat_gate (
        .clk         (clk),
        .enable      (stat_step),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (stat_clk)
    );

    always_ff @(posedge stat_clk or negedge clear_n) begin
        if (!clear_n) begin
            stat_busy      <= 1'b0;
            stat_phase     <= '0;
            stat_user_q    <= '0;
            stat_half_q    <= 1'b0;
            stat_resp_data <= '0;
        end else if (stat_take) begin
            stat_busy   <= 1'b1;
            stat_phase  <= 2'd1;
            stat_user_q <= stat_user;
            stat_half_q <= stat_half;
        end else begin
            stat_phase <= stat_phase + 2'd1;
            if (stat_phase == 2'd3) begin
                stat_busy <= 1'b0;
                if (stat_run_hit) begin
                    stat_resp_data <= stat_half_q ? run_power : run_residual;
                end else begin
                    stat_resp_data <= stat_half_q ? capture[63:32] : capture[31:0];
                end
            end
        end
    end

    // A request is never taken while one is busy
    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stat_resp_valid <= 1'b0;
        end else begin
            stat_resp_valid <= stat_busy && (stat_phase == 2'd3);
        end
    end

    // ========================================================================
    // Report sweep
    // ========================================================================

    assign report_ready = !clear_busy && !report_running && !stat_busy;
    assign report_take  = report_valid && report_ready;
    assign report_step  = report_take || (report_state != REPORT_IDLE);
    assign capture_zero = (capture == 64'd0);

    rcu_clock_gate u_report_gate (
        .clk         (clk),
        .enable      (report_step),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk or negedge clear_n) begin
        if (!clear_n) begin
            report_state    <= REPORT_IDLE;
            report_running  <= 1'b0;
            report_target_q <= '0;
            sweep_user      <= '0;
        end else begin
            case (report_state)
                // The gate passes an edge in IDLE only for a taken report
                REPORT_IDLE: begin
                    report_state    <= REPORT_DRAIN;
                    report_running  <= 1'b1;
                    report_target_q <= report_target;
                    sweep_user      <= '0;
                end
                REPORT_DRAIN: begin
                    if (!stage1_valid && !stage2_valid && !stage3_valid) begin
                        report_state <= REPORT_CLOSE;
                    end
                end
                REPORT_CLOSE: begin
                    report_state <= REPORT_READ;
                end
                REPORT_READ: begin
                    report_state <= REPORT_WAIT;
                end
                REPORT_WAIT: begin
                    report_state <= REPORT_CAPTURE;
                end
                REPORT_CAPTURE: begin
                    report_state <= REPORT_CHECK;
                end
                REPORT_CHECK: begin
                    if (!capture_zero) begin
                        report_state <= REPORT_EMIT;
                    end else if (sweep_user == 8'd255) begin
                        report_state   <= REPORT_IDLE;
                        report_running <= 1'b0;
                    end else begin
                        report_state <= REPORT_WAIT;
                        sweep_user   <= sweep_user + 8'd1;
                    end
                end
                default: begin
                    if (cinr_ready) begin
                        if (sweep_user == 8'd255) begin
                            report_state   <= REPORT_IDLE;
                            report_running <= 1'b0;
                        end else begin
                            report_state <= REPORT_READ;
                            sweep_user   <= sweep_user + 8'd1;
                        end
                    end
                end
            endcase
        end
    end

    // Items straight from the capture register, held until taken
    assign cinr_valid    = (report_state == REPORT_EMIT);
    assign cinr_user     = sweep_user;
    assign cinr_power    = capture[63:32];
    assign cinr_residual = capture[31:0];
    assign cinr_target   = report_target_q;

    // ========================================================================
    // Clear sweep after reset and in the self-test
    // ========================================================================

    rcu_clock_gate u_clear_gate (
        .clk         (clk),
        .enable      (clear_busy || stat_clear),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (clear_clk)
    );

    always_ff @(posedge clear_clk or negedge clear_n) begin
        if (!clear_n) begin
            clear_busy <= 1'b1;
            clear_user <= '0;
        end else if (stat_clear) begin
            clear_busy <= 1'b1;
            clear_user <= '0;
        end else begin
            clear_user <= clear_user + 8'd1;
            if (clear_user == 8'd255) begin
                clear_busy <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Statistics memory
    // ========================================================================

    // Memory operations, one per cycle
    always_comb begin
        op_valid   = 1'b0;
        op_write   = 1'b0;
        op_zero    = 1'b0;
        op_address = run_user;
        if (clear_busy) begin
            op_valid   = 1'b1;
            op_write   = 1'b1;
            op_zero    = 1'b1;
            op_address = clear_user;
        end else if (report_state == REPORT_CLOSE) begin
            op_valid   = run_open;
            op_write   = 1'b1;
        end else if (report_state == REPORT_READ) begin
            op_valid   = 1'b1;
            op_address = sweep_user;
        end else if (report_state == REPORT_CHECK) begin
            op_valid   = capture_zero && (sweep_user != 8'd255);
            op_address = sweep_user + 8'd1;
        end else if (report_state == REPORT_EMIT) begin
            op_valid   = cinr_ready;
            op_write   = 1'b1;
            op_zero    = 1'b1;
            op_address = sweep_user;
        end else if (stat_take) begin
            op_valid   = 1'b1;
            op_address = stat_user;
        end else if (pair_take && pilot_new_run) begin
            op_valid   = 1'b1;
            op_address = pilot_user;
        end else if (writeback_now) begin
            op_valid   = 1'b1;
            op_write   = 1'b1;
        end
    end

    // Launch registers
    // The enables clear on the edge after the last operation, so the gate
    // stays open while one of them is set. A self-test read sets
    // capture_enable like any other read, which opens the capture gate.
    assign launch_step = op_valid || ram_enable || capture_enable || test_select;

    rcu_clock_gate u_launch_gate (
        .clk         (clk),
        .enable      (launch_step),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (launch_clk)
    );

    always_ff @(posedge launch_clk or negedge clear_n) begin
        if (!clear_n) begin
            ram_enable     <= 1'b0;
            ram_write      <= 1'b0;
            ram_address    <= '0;
            capture_enable <= 1'b0;
        end else begin
            ram_enable     <= rst_early_n && (op_valid || test_select);
            ram_write      <= rst_early_n && ((op_valid && op_write) || test_write);
            capture_enable <= ram_enable && !ram_write;
            if (test_select) begin
                ram_address <= test_address;
            end else if (op_valid) begin
                ram_address <= op_address;
            end
        end
    end

    rcu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      ((op_valid && op_write) || test_write),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (ram_data_clk)
    );

    always_ff @(posedge ram_data_clk or negedge clear_n) begin
        if (!clear_n) begin
            ram_write_data <= '0;
        end else if (test_select) begin
            ram_write_data <= {32{test_pattern}};
        end else if (op_zero) begin
            ram_write_data <= '0;
        end else begin
            ram_write_data <= {run_power, run_residual};
        end
    end

    rcu_sram_256x64 u_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (read_data)
    );

    // Capture register at the macro output
    rcu_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge clear_n) begin
        if (!clear_n) begin
            capture <= '0;
        end else begin
            capture <= read_data;
        end
    end

    assign capture_data = capture;

endmodule
