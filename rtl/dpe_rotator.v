// Rotator operand select and angle arithmetic in front of the CORDIC
module dpe_rotator (
    input  wire        clk,
    input  wire [2:0]  source,
    input  wire [63:0] pass1_sample,
    input  wire [7:0]  pass1_code,
    input  wire [63:0] dwell_sample,
    input  wire [7:0]  pass2_code,
    input  wire [15:0] pass2_theta,
    input  wire [15:0] step4_angle,
    input  wire [39:0] notch_h,
    input  wire [39:0] notch_v,
    input  wire [17:0] vector_x,
    input  wire [17:0] vector_y,
    input  wire        vector_half,
    output wire [19:0] rotated_x,
    output wire [19:0] rotated_y,
    output wire        angle_valid,
    output wire        angle_half,
    output wire [15:0] angle
);

    localparam SOURCE_PASS1_V = 3'd2;
    localparam SOURCE_STEP2_H = 3'd3;
    localparam SOURCE_STEP2_V = 3'd4;
    localparam SOURCE_STEP4_H = 3'd5;
    localparam SOURCE_STEP4_V = 3'd6;
    localparam SOURCE_VECTOR = 3'd7;

    // Angles in 1/65536 turn
    wire [7:0]  pass1_code_negated = -pass1_code;
    wire [15:0] pass1_angle = {pass1_code_negated, 8'd0};
    wire [15:0] step2_phase = {pass2_code, 8'd0} + pass2_theta;
    wire [15:0] step2_angle = -step2_phase;

    reg        feed_vector;
    reg        feed_wide;
    reg [19:0] feed_x;
    reg [19:0] feed_y;
    reg [15:0] feed_angle;

    // Pass-1 H is the default feed
    always @(*) begin
        feed_vector = 1'b0;
        feed_wide = 1'b0;
        feed_x = {{4{pass1_sample[15]}}, pass1_sample[15:0]};
        feed_y = {{4{pass1_sample[31]}}, pass1_sample[31:16]};
        feed_angle = pass1_angle;
        case (source)
            SOURCE_PASS1_V: begin
                feed_x = {{4{pass1_sample[47]}}, pass1_sample[47:32]};
                feed_y = {{4{pass1_sample[63]}}, pass1_sample[63:48]};
            end
            SOURCE_STEP2_H: begin
                feed_x = {{4{dwell_sample[15]}}, dwell_sample[15:0]};
                feed_y = {{4{dwell_sample[31]}}, dwell_sample[31:16]};
                feed_angle = step2_angle;
            end
            SOURCE_STEP2_V: begin
                feed_x = {{4{dwell_sample[47]}}, dwell_sample[47:32]};
                feed_y = {{4{dwell_sample[63]}}, dwell_sample[63:48]};
                feed_angle = step2_angle;
            end
            SOURCE_STEP4_H: begin
                feed_wide = 1'b1;
                feed_x = notch_h[19:0];
                feed_y = notch_h[39:20];
                feed_angle = step4_angle;
            end
            SOURCE_STEP4_V: begin
                feed_wide = 1'b1;
                feed_x = notch_v[19:0];
                feed_y = notch_v[39:20];
                feed_angle = step4_angle;
            end
            SOURCE_VECTOR: begin
                feed_vector = 1'b1;
                feed_x = {{2{vector_x[17]}}, vector_x};
                feed_y = {{2{vector_y[17]}}, vector_y};
            end
            default: begin
            end
        endcase
    end

    dpe_cordic u_cordic (
        .clk         (clk),
        .in_vector   (feed_vector),
        .in_wide     (feed_wide),
        .in_tag      (vector_half),
        .in_x        (feed_x),
        .in_y        (feed_y),
        .in_angle    (feed_angle),
        .out_x       (rotated_x),
        .out_y       (rotated_y),
        .angle_valid (angle_valid),
        .angle_tag   (angle_half),
        .angle       (angle)
    );

endmodule
