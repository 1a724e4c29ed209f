// ============================================================================
// rcu_cordic.sv                    Iterative vectoring CORDIC engine
// ============================================================================

module rcu_cordic (
    input  logic        clk,
    input  logic        clear_n,
    input  logic        rst_early_n,
    input  logic        scan_en,
    input  logic        load,
    input  logic        negate,
    input  logic        step,
    input  logic [3:0]  index,
    input  logic [21:0] load_re,
    input  logic [21:0] load_im,
    output logic [23:0] magnitude,
    output logic [15:0] angle
);

    logic               engine_clk;
    logic               engine_enable;
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic        [15:0] z;
    logic signed [23:0] x_shifted;
    logic signed [23:0] y_shifted;
    logic signed [23:0] x_rotated;
    logic signed [23:0] y_rotated;
    logic        [15:0] z_rotated;
    logic        [15:0] step_angle;

    // Engine clock
    assign engine_enable = load | negate | step;

    rcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (engine_enable),
        .test_enable (scan_en),
        .rst_early_n (rst_early_n),
        .gated_clk   (engine_clk)
    );

    // Angle table, 1/65536 turn
    always_comb begin
        case (index)
            4'd0:    step_angle = 16'd8192;
            4'd1:    step_angle = 16'd4836;
            4'd2:    step_angle = 16'd2555;
            4'd3:    step_angle = 16'd1297;
            4'd4:    step_angle = 16'd651;
            4'd5:    step_angle = 16'd326;
            4'd6:    step_angle = 16'd163;
            4'd7:    step_angle = 16'd81;
            4'd8:    step_angle = 16'd41;
            4'd9:    step_angle = 16'd20;
            4'd10:   step_angle = 16'd10;
            4'd11:   step_angle = 16'd5;
            4'd12:   step_angle = 16'd3;
            4'd13:   step_angle = 16'd1;
            4'd14:   step_angle = 16'd1;
            default: step_angle = 16'd0;
        endcase
    end

    // Rotation towards y = 0
    assign x_shifted = x >>> index;
    assign y_shifted = y >>> index;

    always_comb begin
        if (y[23]) begin
            x_rotated = x - y_shifted;
            y_rotated = y + x_shifted;
            z_rotated = z - step_angle;
        end else begin
            x_rotated = x + y_shifted;
            y_rotated = y - x_shifted;
            z_rotated = z + step_angle;
        end
    end

    // Vector registers
    always_ff @(posedge engine_clk or negedge clear_n) begin
        if (!clear_n) begin
            x <= '0;
            y <= '0;
            z <= '0;
        end else if (load) begin
            x <= {{2{load_re[21]}}, load_re};
            y <= {{2{load_im[21]}}, load_im};
        end else if (negate) begin
            if (x[23]) begin
                x <= -x;
                y <= -y;
                z <= 16'h8000;
            end else begin
                z <= 16'h0000;
            end
        end else begin
            x <= x_rotated;
            y <= y_rotated;
            z <= z_rotated;
        end
    end

    assign magnitude = x;
    assign angle     = z;

endmodule
