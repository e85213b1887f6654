// Signed multiplier in two pipeline stages, split on the low half of b
module dpe_multiplier #(
    parameter A_WIDTH = 20,
    parameter B_WIDTH = 20
) (
    input  wire                       clk,
    input  wire [A_WIDTH-1:0]         a,
    input  wire [B_WIDTH-1:0]         b,
    output reg  [A_WIDTH+B_WIDTH-1:0] product
);

    localparam LOW = B_WIDTH / 2;
    localparam HIGH = B_WIDTH - LOW;

    wire signed [A_WIDTH-1:0] a_signed = a;
    wire signed [LOW:0]       b_low = {1'b0, b[LOW-1:0]};
    wire signed [HIGH-1:0]    b_high = b[B_WIDTH-1:LOW];

    // Partial products
    reg signed [A_WIDTH+LOW:0]    part_low;
    reg signed [A_WIDTH+HIGH-1:0] part_high;

    always @(posedge clk) begin
        part_low <= a_signed * b_low;
        part_high <= a_signed * b_high;
    end

    // Combine
    always @(posedge clk) begin
        product <= {part_high, {LOW{1'b0}}} + {{(HIGH-1){part_low[A_WIDTH+LOW]}}, part_low};
    end

endmodule
