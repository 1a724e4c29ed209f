// ============================================================================
// rcu_detector.sv                  Accumulator drain and code detection
// ============================================================================

module rcu_detector #(
    parameter int SELECT_COPIES = 4
) (
    input  logic                          clk,
    input  logic                          clear_n,
    input  logic                          rst_early_n,
    input  logic                          scan_en,

    // Opportunity context
    input  logic                          opp_start,
    input  logic [15:0]                   opp_threshold,
    input  logic [33:0]                   opp_energy,
    input  logic [15:0]                   opp_target,
    input  logic                          opp_flag,

    // Pass hand-over
    input  logic                          pass_valid,
    output logic                          pass_ready,
    input  logic                          pass_bank,
    input  logic [4:0]                    pass_index,
    input  logic                          pass_last,
    output logic                          bank_release,
    output logic                          release_bank,
    output logic                          det_idle,

    // File read ports
    output logic [SELECT_COPIES-1:0][7:0] det_read_select0,
    output logic [SELECT_COPIES-1:0][7:0] det_read_select1,
    input  logic [43:0]                   det_read_data0,
    input  logic [43:0]                   det_read_data1,

    // Result items
    output logic                          det_valid,
    input  logic                          det_ready,
    output logic                          det_summary,
    output logic [7:0]                    det_code,
    output logic                          det_flag,
    output logic [23:0]                   det_magnitude,
    output logic [15:0]                   det_angle,
    output logic [15:0]                   det_target,
    output logic [8:0]                    det_count,
    output logic [33:0]                   det_energy
);

    typedef enum logic [2:0] {
        IDLE    = 3'd0,
        READ    = 3'd1,
        NEGATE  = 3'd2,
        STEP    = 3'd3,
        COMPARE = 3'd4,
        EMIT0   = 3'd5,
        EMIT1   = 3'd6,
        SUMMARY = 3'd7
    } state_t;

    state_t                        state;
    logic                          pass_take;
    logic                          item_take;
    logic                          pass_bank_q;
    logic [4:0]                    pass_index_q;
    logic                          pass_last_q;
    logic                          pass_flag_q;
    logic [1:0]                    pair;
    logic [3:0]                    step_index;
    logic                          hit0;
    logic                          hit1;
    logic [8:0]                    detected;
    logic [23:0]                   magnitude0;
    logic [23:0]                   magnitude1;
    logic [15:0]                   angle0;
    logic [15:0]                   angle1;
    logic                          pair_done;
    logic                          context_enable;
    logic                          context_clk;
    logic                          step_enable;
    logic                          step_clk;
    logic                          count_enable;
    logic                          count_clk;
    logic                          read_next;
    logic                          select_enable;
    logic                          select_clk;
    logic                          select_bank;
    logic [1:0]                    select_pair;
    logic [7:0]                    select_onehot;
    logic [SELECT_COPIES-1:0][7:0] read_select0;
    logic [SELECT_COPIES-1:0][7:0] read_select1;

    logic [33:0]                   product;
    logic [34:0]                   product_sum;
    logic [3:0]                    product_bit;
    logic [15:0]                   multiplier;
    logic                          product_busy;
    logic [25:0]                   threshold;
    logic                          product_enable;
    logic                          product_clk;

    // Threshold H + 1, where H = (THRESHOLD * E) >> 24
    // The product is formed one multiplier bit a cycle, least significant
    // first, keeping only bits 49:16. The first step is taken in the cycle
    // after opp_start, so the context may be latched at that edge.
    // THRESHOLD is copied into a shift register at opp_start, so that the
    // adder's select comes from a flop rather than a 16:1 mux.
    // The product starts at 2^24, which adds exactly 1 to bits 33:8 after
    // the sixteen halvings, so the compare below detects M > H.
    assign product_sum = {1'b0, product} + (multiplier[0] ? {1'b0, opp_energy} : 35'd0);
    assign threshold   = product[33:8];

    // The product's registers are clocked only while it is formed
    assign product_enable = opp_start | product_busy;

    rcu_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_enable),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge clear_n) begin
        if (!clear_n) begin
            product      <= '0;
            product_bit  <= '0;
            multiplier   <= '0;
            product_busy <= 1'b0;
        end else if (opp_start) begin
            product      <= 34'd1 << 24;
            product_bit  <= '0;
            multiplier   <= opp_threshold;
            product_busy <= 1'b1;
        end else begin
            product      <= 34'(product_sum >> 1);
            product_bit  <= product_bit + 4'd1;
            multiplier   <= multiplier >> 1;
            product_busy <= product_bit != 4'd15;
        end
    end

    // Handshakes
    assign pass_ready = (state == IDLE) && !product_busy;
    assign pass_take  = pass_valid && pass_ready;
    assign item_take  = det_valid && det_ready;

    // Drain sequence
    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (pass_take) begin
                        state <= READ;
                    end
                end
                READ: begin
                    state <= NEGATE;
                end
                NEGATE: begin
                    state <= STEP;
                end
                STEP: begin
                    if (step_index == 4'd15) begin
                        state <= COMPARE;
                    end
                end
                COMPARE: begin
                    state <= EMIT0;
                end
                EMIT0: begin
                    if (!hit0 || det_ready) begin
                        state <= EMIT1;
                    end
                end
                EMIT1: begin
                    if (!hit1 || det_ready) begin
                        if (pair != 2'd3) begin
                            state <= READ;
                        end else if (pass_last_q) begin
                            state <= SUMMARY;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end
                default: begin
                    if (det_ready) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Pass context and pair, loaded when a pass is taken and when the last
    // code of a pair leaves
    assign pair_done      = (state == EMIT1) && (!hit1 || det_ready);
    assign context_enable = pass_take || pair_done;

    rcu_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (context_enable),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk or negedge clear_n) begin
        if (!clear_n) begin
            pass_bank_q  <= 1'b0;
            pass_index_q <= '0;
            pass_last_q  <= 1'b0;
            pass_flag_q  <= 1'b0;
            pair         <= '0;
        end else if (state == IDLE) begin
            pass_bank_q  <= pass_bank;
            pass_index_q <= pass_index;
            pass_last_q  <= pass_last;
            pass_flag_q  <= opp_flag;
            pair         <= '0;
        end else if (pair != 2'd3) begin
            pair <= pair + 2'd1;
        end else if (pass_last_q) begin
            pass_flag_q <= opp_flag;
        end
    end

    // CORDIC step count and threshold compare
    assign step_enable = (state == NEGATE) || (state == STEP) || (state == COMPARE);

    rcu_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_enable),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk or negedge clear_n) begin
        if (!clear_n) begin
            step_index <= '0;
            hit0       <= 1'b0;
            hit1       <= 1'b0;
        end else if (state == COMPARE) begin
            hit0 <= {2'b00, magnitude0} >= threshold;
            hit1 <= {2'b00, magnitude1} >= threshold;
        end else if (state == NEGATE) begin
            step_index <= '0;
        end else begin
            step_index <= step_index + 4'd1;
        end
    end

    // File entry selects, one-hot over bank and pair, in one copy for each
    // column group of the file. They are set at the edge that enters READ
    // and cleared at the edge that leaves it, so the file's detector ports
    // stay quiet while the lanes write.
    assign read_next      = pass_take || (pair_done && (pair != 2'd3));
    assign select_enable  = read_next || (state == READ);
    assign select_bank    = (state == IDLE) ? pass_bank : pass_bank_q;
    assign select_pair    = (state == IDLE) ? 2'd0 : pair + 2'd1;
    assign select_onehot  = read_next ? 8'd1 << {select_bank, select_pair} : 8'd0;

    rcu_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (select_enable),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk or negedge clear_n) begin
        if (!clear_n) begin
            read_select0 <= '0;
            read_select1 <= '0;
        end else begin
            read_select0 <= {SELECT_COPIES{select_onehot}};
            read_select1 <= {SELECT_COPIES{select_onehot}};
        end
    end

    assign det_read_select0 = read_select0;
    assign det_read_select1 = read_select1;

    // Bank release after the last pair is loaded
    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            bank_release <= 1'b0;
        end else begin
            bank_release <= (state == READ) && (pair == 2'd3);
        end
    end

    assign release_bank = pass_bank_q;

    // Engines, even and odd entries
    rcu_cordic u_engine0 (
        .clk         (clk),
        .clear_n     (clear_n),
        .rst_early_n (rst_early_n),
        .scan_en     (scan_en),
        .load        (state == READ),
        .negate      (state == NEGATE),
        .step        (state == STEP),
        .index       (step_index),
        .load_re     (det_read_data0[43:22]),
        .load_im     (det_read_data0[21:0]),
        .magnitude   (magnitude0),
        .angle       (angle0)
    );

    rcu_cordic u_engine1 (
        .clk         (clk),
        .clear_n     (clear_n),
        .rst_early_n (rst_early_n),
        .scan_en     (scan_en),
        .load        (state == READ),
        .negate      (state == NEGATE),
        .step        (state == STEP),
        .index       (step_index),
        .load_re     (det_read_data1[43:22]),
        .load_im     (det_read_data1[21:0]),
        .magnitude   (magnitude1),
        .angle       (angle1)
    );

    // Detected count and idle flag
    assign count_enable = opp_start || item_take;

    rcu_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge clear_n) begin
        if (!clear_n) begin
            detected <= '0;
            det_idle <= 1'b1;
        end else if (opp_start) begin
            detected <= '0;
            det_idle <= 1'b0;
        end else if (det_summary) begin
            det_idle <= 1'b1;
        end else begin
            detected <= detected + 9'd1;
        end
    end

    // Items, held by the engines until taken
    assign det_valid     = ((state == EMIT0) && hit0) || ((state == EMIT1) && hit1) || (state == SUMMARY);
    assign det_summary   = (state == SUMMARY);
    assign det_code      = {pass_index_q, pair, state == EMIT1};
    assign det_flag      = pass_flag_q;
    assign det_magnitude = (state == EMIT1) ? magnitude1 : magnitude0;
    assign det_angle     = (state == EMIT1) ? angle1 : angle0;
    assign det_count     = detected;

    // Context fields hold from opp_start until det_idle rises
    assign det_target    = opp_target;
    assign det_energy    = opp_energy;

endmodule
