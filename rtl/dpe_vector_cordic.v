// Pipelined vectoring CORDIC for 33-bit sums, one operation a cycle, results 19 cycles later.
// Both inputs are first shifted right until the larger magnitude is below 2^17, and the
// shift is returned with the angle (1/65536 turn) and the uncompensated magnitude. The
// iterations run on an 18-bit angle that wraps and on 22-bit X and Y, which hold the
// largest magnitude after the gain of 1.65 (about 1.22e6).
module dpe_vector_cordic (
    input  wire        clk,
    input  wire [32:0] x_in,
    input  wire [32:0] y_in,
    output wire [15:0] angle,
    output wire [19:0] magnitude,
    output wire [4:0]  shift
);

    localparam WIDTH = 22;

    // round(atan(2^-i) * 2^18 / (2 pi)), i = 15 down to 0
    localparam [16*18-1:0] ARCTANGENT = {
        18'd1,    18'd3,    18'd5,    18'd10,
        18'd20,   18'd41,   18'd81,   18'd163,
        18'd326,  18'd652,  18'd1303, 18'd2604,
        18'd5188, 18'd10221, 18'd19344, 18'd32768
    };

    // Magnitude bits above the CORDIC range
    wire [32:0] abs_x = x_in[32] ? ~x_in + 33'd1 : x_in;
    wire [32:0] abs_y = y_in[32] ? ~y_in + 33'd1 : y_in;

    reg  [32:0] x_wide;
    reg  [32:0] y_wide;
    reg  [15:0] excess;

    always @(posedge clk) begin
        x_wide <= x_in;
        y_wide <= y_in;
        excess <= abs_x[32:17] | abs_y[32:17];
    end

    // Normalization shift
    wire       upper_8 = |excess[15:8];
    wire [7:0] half_8 = upper_8 ? excess[15:8] : excess[7:0];
    wire       upper_4 = |half_8[7:4];
    wire [3:0] half_4 = upper_4 ? half_8[7:4] : half_8[3:0];
    wire       upper_2 = |half_4[3:2];
    wire       upper_1 = upper_2 ? half_4[3] : half_4[1];
    wire [3:0] leading_one = {upper_8, upper_4, upper_2, upper_1};
    wire [4:0] bit_length = (|excess) ? {1'b0, leading_one} + 5'd1 : 5'd0;

    wire signed [32:0] x_signed = x_wide;
    wire signed [32:0] y_signed = y_wide;
    wire signed [32:0] x_shifted = x_signed >>> bit_length;
    wire signed [32:0] y_shifted = y_signed >>> bit_length;

    reg  [17:0] x_norm;
    reg  [17:0] y_norm;
    reg  [4:0]  shift_norm;

    always @(posedge clk) begin
        x_norm <= x_shifted[17:0];
        y_norm <= y_shifted[17:0];
        shift_norm <= bit_length;
    end

    // Half-turn pre-rotation into the right half plane
    wire [WIDTH-1:0] x_scaled = {{2{x_norm[17]}}, x_norm, 2'b00};
    wire [WIDTH-1:0] y_scaled = {{2{y_norm[17]}}, y_norm, 2'b00};

    reg  [WIDTH-1:0] x_start;
    reg  [WIDTH-1:0] y_start;
    reg              z_start;
    reg  [4:0]       shift_start;

    always @(posedge clk) begin
        if (x_norm[17]) begin
            x_start <= ~x_scaled + 1'b1;
            y_start <= ~y_scaled + 1'b1;
        end else begin
            x_start <= x_scaled;
            y_start <= y_scaled;
        end
        z_start <= x_norm[17];
        shift_start <= shift_norm;
    end

    // Iterations
    wire [17*WIDTH-1:0] x_chain;
    wire [16*WIDTH-1:0] y_chain;
    wire [17*18-1:0]    z_chain;
    wire [17*5-1:0]     shift_chain;

    assign x_chain[WIDTH-1:0] = x_start;
    assign y_chain[WIDTH-1:0] = y_start;
    assign z_chain[17:0] = {z_start, 17'd0};
    assign shift_chain[4:0] = shift_start;

    genvar step;
    generate
        for (step = 0; step < 16; step = step + 1) begin : iteration
            // The last step also adds the 2 that rounds Z to the output angle.
            localparam [17:0] ROUNDING = (step == 15) ? 18'd2 : 18'd0;
            localparam [17:0] STEP_ANGLE = ARCTANGENT[step*18 +: 18];

            wire signed [WIDTH-1:0] x_now = x_chain[step*WIDTH +: WIDTH];
            wire signed [WIDTH-1:0] y_now = y_chain[step*WIDTH +: WIDTH];
            wire        [17:0]      z_now = z_chain[step*18 +: 18];
            wire signed [WIDTH-1:0] y_term = y_now >>> step;
            wire                    toward_positive = y_now[WIDTH-1];

            reg  [WIDTH-1:0] x_next;
            reg  [17:0]      z_next;
            reg  [4:0]       shift_next;

            always @(posedge clk) begin
                if (toward_positive) begin
                    x_next <= x_now - y_term;
                    z_next <= z_now - STEP_ANGLE + ROUNDING;
                end else begin
                    x_next <= x_now + y_term;
                    z_next <= z_now + STEP_ANGLE + ROUNDING;
                end
                shift_next <= shift_chain[step*5 +: 5];
            end

            assign x_chain[(step+1)*WIDTH +: WIDTH] = x_next;
            assign z_chain[(step+1)*18 +: 18] = z_next;
            assign shift_chain[(step+1)*5 +: 5] = shift_next;

            if (step < 15) begin : rotate_y
                wire signed [WIDTH-1:0] x_term = x_now >>> step;
                reg         [WIDTH-1:0] y_next;

                always @(posedge clk) begin
                    if (toward_positive) begin
                        y_next <= y_now + x_term;
                    end else begin
                        y_next <= y_now - x_term;
                    end
                end

                assign y_chain[(step+1)*WIDTH +: WIDTH] = y_next;
            end
        end
    endgenerate

    // Outputs
    assign angle = z_chain[16*18+2 +: 16];
    assign magnitude = x_chain[16*WIDTH+2 +: 20];
    assign shift = shift_chain[16*5 +: 5];

endmodule
