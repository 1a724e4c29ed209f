// ============================================================================
// rcu_result.sv                    Level conversion and record packing
// ============================================================================

module rcu_result (
    input  logic        clk,
    input  logic        clear_n,
    input  logic        rst_early_n,
    input  logic        scan_en,

    // Detector items
    input  logic        det_valid,
    output logic        det_ready,
    input  logic        det_summary,
    input  logic [7:0]  det_code,
    input  logic        det_flag,
    input  logic [23:0] det_magnitude,
    input  logic [15:0] det_angle,
    input  logic [15:0] det_target,
    input  logic [8:0]  det_count,
    input  logic [33:0] det_energy,

    // CINR items
    input  logic        cinr_valid,
    output logic        cinr_ready,
    input  logic [7:0]  cinr_user,
    input  logic [31:0] cinr_power,
    input  logic [31:0] cinr_residual,
    input  logic [15:0] cinr_target,

    // Records
    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        result_busy
);

    typedef enum logic [1:0] {
        IDLE      = 2'd0,
        NORMALIZE = 2'd1,
        LEVEL     = 2'd2,
        PACK      = 2'd3
    } state_t;

    state_t       state;
    logic         source_cinr;
    logic         record_load;
    logic         record_clk;
    logic         level_clk;
    logic [31:0]  value_a;
    logic [8:0]   level_a;
    logic [8:0]   level_b;
    logic [32:0]  signal_difference;
    logic [31:0]  signal;
    logic [8:0]   level_s;
    logic signed [16:0] ranging_difference;
    logic signed [9:0]  cinr;
    logic signed [16:0] cinr_difference;
    logic [15:0]  ranging_adjustment;
    logic [15:0]  cinr_adjustment;
    logic [63:0]  record;

    // Item sequence
    // Items stay on the inputs until taken, so the level units read them
    // directly and the item is taken when its record is loaded.
    assign record_load = (state == PACK) && (!res_valid || res_ready);
    assign det_ready   = record_load && !source_cinr;
    assign cinr_ready  = record_load && source_cinr;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            state       <= IDLE;
            source_cinr <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (det_valid) begin
                        state       <= NORMALIZE;
                        source_cinr <= 1'b0;
                    end else if (cinr_valid) begin
                        state       <= NORMALIZE;
                        source_cinr <= 1'b1;
                    end
                end
                NORMALIZE: begin
                    state <= LEVEL;
                end
                LEVEL: begin
                    state <= PACK;
                end
                default: begin
                    if (record_load) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Levels of M, or of P, R and the signal P - R
    // The level units are clocked in the two cycles that form a level. The
    // item holds until it is taken, so each level holds through PACK. The
    // signal is 0 when P <= R.
    assign value_a           = source_cinr ? cinr_power : {8'd0, det_magnitude};
    assign signal_difference = {1'b0, cinr_power} - {1'b0, cinr_residual};
    assign signal            = signal_difference[32] ? 32'd0 : signal_difference[31:0];

    rcu_clock_gate u_level_gate (
        .clk         (clk),
        .enable      ((state == NORMALIZE) || (state == LEVEL)),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (level_clk)
    );

    rcu_log u_log_a (
        .clk     (level_clk),
        .clear_n (clear_n),
        .value   (value_a),
        .level   (level_a)
    );

    rcu_log u_log_b (
        .clk     (level_clk),
        .clear_n (clear_n),
        .value   (cinr_residual),
        .level   (level_b)
    );

    rcu_log u_log_s (
        .clk     (level_clk),
        .clear_n (clear_n),
        .value   (signal),
        .level   (level_s)
    );

    // Adjustments
    assign ranging_difference = {det_target[15], det_target} - {8'd0, level_a};
    assign cinr               = {1'b0, level_s} - {1'b0, level_b};
    assign cinr_difference    = {cinr_target[15], cinr_target} - {{7{cinr[9]}}, cinr};

    always_comb begin
        if (ranging_difference[16] != ranging_difference[15]) begin
            ranging_adjustment = ranging_difference[16] ? 16'h8000 : 16'h7fff;
        end else begin
            ranging_adjustment = ranging_difference[15:0];
        end
    end

    always_comb begin
        if (cinr_difference[16] != cinr_difference[15]) begin
            cinr_adjustment = cinr_difference[16] ? 16'h8000 : 16'h7fff;
        end else begin
            cinr_adjustment = cinr_difference[15:0];
        end
    end

    // Record formats
    always_comb begin
        if (source_cinr) begin
            record = {4'b0011, 4'd0, cinr_user, cinr_adjustment, {{6{cinr[9]}}, cinr}, 7'd0, level_a};
        end else if (det_summary) begin
            record = {4'b0010, det_flag, det_count, 16'd0, det_energy};
        end else begin
            record = {4'b0001, det_flag, 3'd0, det_code, ranging_adjustment, det_angle, det_magnitude[23:8]};
        end
    end

    // Record register
    rcu_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_load),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge clear_n) begin
        if (!clear_n) begin
            res_data <= '0;
        end else begin
            res_data <= record;
        end
    end

    assign result_busy = (state != IDLE) || res_valid;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            res_valid <= 1'b0;
        end else if (record_load) begin
            res_valid <= 1'b1;
        end else if (res_ready) begin
            res_valid <= 1'b0;
        end
    end

endmodule
