// Rotator core: a CORDIC that takes one rotation or one vectoring every cycle.
// Inputs get two guard bits and a quadrant pre-rotation, then sixteen iteration
// stages run, one per cycle. Rotations leave through a gain-compensation
// multiply in two stages and a saturation stage (21 cycles from the input),
// and vectorings leave with their angle two cycles after the last iteration.
module dpe_cordic (
    input  wire        clk,
    input  wire        in_vector,
    input  wire        in_wide,
    input  wire        in_tag,
    input  wire [19:0] in_x,
    input  wire [19:0] in_y,
    input  wire [15:0] in_angle,
    output reg  [19:0] out_x,
    output reg  [19:0] out_y,
    output reg         angle_valid,
    output reg         angle_tag,
    output reg  [15:0] angle
);

    localparam ITERATIONS = 16;

    // atan(2^-i) in 1/262144 turn
    function [17:0] atan_step;
        input integer i;
        begin
            case (i)
                0:       atan_step = 18'd32768;
                1:       atan_step = 18'd19344;
                2:       atan_step = 18'd10221;
                3:       atan_step = 18'd5188;
                4:       atan_step = 18'd2604;
                5:       atan_step = 18'd1303;
                6:       atan_step = 18'd652;
                7:       atan_step = 18'd326;
                8:       atan_step = 18'd163;
                9:       atan_step = 18'd81;
                10:      atan_step = 18'd41;
                11:      atan_step = 18'd20;
                12:      atan_step = 18'd10;
                13:      atan_step = 18'd5;
                14:      atan_step = 18'd3;
                default: atan_step = 18'd1;
            endcase
        end
    endfunction

    // Input register
    reg        input_vector;
    reg        input_wide;
    reg        input_tag;
    reg [19:0] input_x;
    reg [19:0] input_y;
    reg [15:0] input_angle;

    always @(posedge clk) begin
        input_vector <= in_vector;
        input_wide <= in_wide;
        input_tag <= in_tag;
        input_x <= in_x;
        input_y <= in_y;
        input_angle <= in_angle;
    end

    // Guard bits and quadrant pre-rotation
    wire [23:0] guard_x = {{2{input_x[19]}}, input_x, 2'b00};
    wire [23:0] guard_y = {{2{input_y[19]}}, input_y, 2'b00};
    wire [17:0] guard_z = {input_angle, 2'b00};

    reg [23:0] start_x;
    reg [23:0] start_y;
    reg [17:0] start_z;

    always @(*) begin
        start_x = guard_x;
        start_y = guard_y;
        start_z = guard_z;
        if (input_vector) begin
            start_z = 18'd0;
            if (guard_x[23]) begin
                start_x = -guard_x;
                start_y = -guard_y;
                start_z = 18'd131072;
            end
        end else if (input_angle[15:14] == 2'b01) begin
            start_x = -guard_y;
            start_y = guard_x;
            start_z = guard_z - 18'd65536;
        end else if (input_angle[15:14] == 2'b10) begin
            start_x = guard_y;
            start_y = -guard_x;
            start_z = guard_z + 18'd65536;
        end
    end

    wire [24*(ITERATIONS+1)-1:0] chain_x;
    wire [24*(ITERATIONS+1)-1:0] chain_y;
    wire [18*(ITERATIONS+1)-1:0] chain_z;
    wire [ITERATIONS:0]          chain_vector;
    wire [ITERATIONS:0]          chain_wide;
    wire [ITERATIONS:0]          chain_tag;

    reg [23:0] rotated_x;
    reg [23:0] rotated_y;
    reg [17:0] rotated_z;
    reg        rotated_vector;
    reg        rotated_wide;
    reg        rotated_tag;

    always @(posedge clk) begin
        rotated_x <= start_x;
        rotated_y <= start_y;
        rotated_z <= start_z;
        rotated_vector <= input_vector;
        rotated_wide <= input_wide;
        rotated_tag <= input_tag;
    end

    assign chain_x[23:0] = rotated_x;
    assign chain_y[23:0] = rotated_y;
    assign chain_z[17:0] = rotated_z;
    assign chain_vector[0] = rotated_vector;
    assign chain_wide[0] = rotated_wide;
    assign chain_tag[0] = rotated_tag;

    // Iterations
    genvar i;
    generate
        for (i = 0; i < ITERATIONS; i = i + 1) begin : iteration
            wire signed [23:0] x = chain_x[24*i +: 24];
            wire signed [23:0] y = chain_y[24*i +: 24];
            wire        [17:0] z = chain_z[18*i +: 18];
            wire               vector = chain_vector[i];
            wire        [23:0] shifted_x = x >>> i;
            wire        [23:0] shifted_y = y >>> i;
            wire               positive = vector ? y[23] : ~z[17];

            reg [23:0] next_x;
            reg [23:0] next_y;
            reg [17:0] next_z;
            reg        next_vector;
            reg        next_wide;
            reg        next_tag;

            always @(posedge clk) begin
                if (positive) begin
                    next_x <= x - shifted_y;
                    next_y <= y + shifted_x;
                    next_z <= z - atan_step(i);
                end else begin
                    next_x <= x + shifted_y;
                    next_y <= y - shifted_x;
                    next_z <= z + atan_step(i);
                end
                next_vector <= vector;
                next_wide <= chain_wide[i];
                next_tag <= chain_tag[i];
            end

            assign chain_x[24*(i+1) +: 24] = next_x;
            assign chain_y[24*(i+1) +: 24] = next_y;
            assign chain_z[18*(i+1) +: 18] = next_z;
            assign chain_vector[i+1] = next_vector;
            assign chain_wide[i+1] = next_wide;
            assign chain_tag[i+1] = next_tag;
        end
    endgenerate

    wire signed [23:0] final_x = chain_x[24*ITERATIONS +: 24];
    wire signed [23:0] final_y = chain_y[24*ITERATIONS +: 24];
    wire        [17:0] final_z = chain_z[18*ITERATIONS +: 18];
    wire               final_vector = chain_vector[ITERATIONS];
    wire               final_wide = chain_wide[ITERATIONS];

    // Vectoring angle
    wire [17:0] rounded_z = final_z + 18'd2;

    always @(posedge clk) begin
        angle_valid <= final_vector;
        angle_tag <= chain_tag[ITERATIONS];
        angle <= rounded_z[17:2];
    end

    // Gain compensation, split as 155 * 256 + 116
    reg signed [32:0] gain_high_x;
    reg signed [30:0] gain_low_x;
    reg signed [32:0] gain_high_y;
    reg signed [30:0] gain_low_y;
    reg               gain_wide;

    always @(posedge clk) begin
        gain_high_x <= final_x * 9'sd155;
        gain_low_x <= final_x * 8'sd116;
        gain_high_y <= final_y * 9'sd155;
        gain_low_y <= final_y * 8'sd116;
        gain_wide <= final_wide;
    end

    wire [40:0] product_x = {gain_high_x, 8'd0} + {{10{gain_low_x[30]}}, gain_low_x};
    wire [40:0] product_y = {gain_high_y, 8'd0} + {{10{gain_low_y[30]}}, gain_low_y};

    reg [22:0] scaled_x;
    reg [22:0] scaled_y;
    reg        scaled_wide;

    always @(posedge clk) begin
        scaled_x <= product_x[40:18];
        scaled_y <= product_y[40:18];
        scaled_wide <= gain_wide;
    end

    // Saturation to 18 or 20 bits
    function [19:0] saturate;
        input [22:0] value;
        input        wide;
        begin
            if (wide) begin
                if (value[22:19] == 4'b0000 || value[22:19] == 4'b1111) begin
                    saturate = value[19:0];
                end else begin
                    saturate = value[22] ? 20'h80000 : 20'h7ffff;
                end
            end else begin
                if (value[22:17] == 6'b000000 || value[22:17] == 6'b111111) begin
                    saturate = {{2{value[17]}}, value[17:0]};
                end else begin
                    saturate = value[22] ? 20'hE0000 : 20'h1ffff;
                end
            end
        end
    endfunction

    always @(posedge clk) begin
        out_x <= saturate(scaled_x, scaled_wide);
        out_y <= saturate(scaled_y, scaled_wide);
    end

endmodule
