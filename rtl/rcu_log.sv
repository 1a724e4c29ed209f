// ============================================================================
// rcu_log.sv                       Leading-one level in 0.25 dB
// ============================================================================

module rcu_log (
    input  logic        clk,
    input  logic        clear_n,
    input  logic [31:0] value,
    output logic [8:0]  level
);

    logic [31:0] normal;
    logic [4:0]  position;
    logic        zero;
    logic [4:0]  position_q;
    logic [4:0]  fraction_q;
    logic        zero_q;
    logic [11:0] table_value;
    logic [16:0] level_sum;

    // Leading-one search
    always_comb begin
        normal   = value;
        position = 5'd31;
        if (normal[31:16] == 16'd0) begin
            normal      = normal << 16;
            position[4] = 1'b0;
        end
        if (normal[31:24] == 8'd0) begin
            normal      = normal << 8;
            position[3] = 1'b0;
        end
        if (normal[31:28] == 4'd0) begin
            normal      = normal << 4;
            position[2] = 1'b0;
        end
        if (normal[31:30] == 2'd0) begin
            normal      = normal << 2;
            position[1] = 1'b0;
        end
        if (!normal[31]) begin
            normal      = normal << 1;
            position[0] = 1'b0;
        end
    end

    assign zero = (value == 32'd0);

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            position_q <= '0;
            fraction_q <= '0;
            zero_q     <= 1'b1;
        end else begin
            position_q <= position;
            fraction_q <= normal[30:26];
            zero_q     <= zero;
        end
    end

    // Fraction table
    always_comb begin
        case (fraction_q)
            5'd0:    table_value = 12'd69;
            5'd1:    table_value = 12'd204;
            5'd2:    table_value = 12'd335;
            5'd3:    table_value = 12'd462;
            5'd4:    table_value = 12'd585;
            5'd5:    table_value = 12'd705;
            5'd6:    table_value = 12'd822;
            5'd7:    table_value = 12'd936;
            5'd8:    table_value = 12'd1048;
            5'd9:    table_value = 12'd1156;
            5'd10:   table_value = 12'd1262;
            5'd11:   table_value = 12'd1365;
            5'd12:   table_value = 12'd1466;
            5'd13:   table_value = 12'd1565;
            5'd14:   table_value = 12'd1662;
            5'd15:   table_value = 12'd1757;
            5'd16:   table_value = 12'd1849;
            5'd17:   table_value = 12'd1940;
            5'd18:   table_value = 12'd2029;
            5'd19:   table_value = 12'd2116;
            5'd20:   table_value = 12'd2202;
            5'd21:   table_value = 12'd2286;
            5'd22:   table_value = 12'd2368;
            5'd23:   table_value = 12'd2449;
            5'd24:   table_value = 12'd2528;
            5'd25:   table_value = 12'd2606;
            5'd26:   table_value = 12'd2683;
            5'd27:   table_value = 12'd2758;
            5'd28:   table_value = 12'd2832;
            5'd29:   table_value = 12'd2905;
            5'd30:   table_value = 12'd2977;
            default: table_value = 12'd3048;
        endcase
    end

    // L = (3083 n + T[f] + 128) >> 8
    assign level_sum = 17'd3083 * {12'd0, position_q} + {5'd0, table_value} + 17'd128;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            level <= '0;
        end else if (zero_q) begin
            level <= '0;
        end else begin
            level <= 9'(level_sum >> 8);
        end
    end

endmodule
