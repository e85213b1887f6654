// Pipelined log2 with 11 fraction bits, one operation a cycle, result three cycles later.
// We normalize the operand in two stages (16 and 8 bits, then 4, 2 and 1) and add the
// LOGC correction of the fraction's top five bits in the third. Zero gives LOGC[0], which
// callers never use.
module dpe_log2 (
    input  wire        clk,
    input  wire [31:0] operand,
    output reg  [16:0] result
);

    // Coarse normalization
    wire        zero_16 = ~|operand[31:16];
    wire [31:0] shifted_16 = zero_16 ? {operand[15:0], 16'd0} : operand;
    wire        zero_8 = ~|shifted_16[31:24];
    wire [31:0] shifted_8 = zero_8 ? {shifted_16[23:0], 8'd0} : shifted_16;

    reg  [31:0] coarse;
    reg  [1:0]  coarse_zeros;

    always @(posedge clk) begin
        coarse <= shifted_8;
        coarse_zeros <= {zero_16, zero_8};
    end

    // Fine normalization
    wire        zero_4 = ~|coarse[31:28];
    wire [31:0] shifted_4 = zero_4 ? {coarse[27:0], 4'd0} : coarse;
    wire        zero_2 = ~|shifted_4[31:30];
    wire [31:0] shifted_2 = zero_2 ? {shifted_4[29:0], 2'd0} : shifted_4;
    wire        zero_1 = ~shifted_2[31];
    wire [31:0] shifted_1 = zero_1 ? {shifted_2[30:0], 1'b0} : shifted_2;

    reg  [4:0]  exponent;
    reg  [10:0] fraction;

    always @(posedge clk) begin
        exponent <= ~{coarse_zeros, zero_4, zero_2, zero_1};
        fraction <= shifted_1[30:20];
    end

    // Correction and sum
    wire [7:0] correction;

    dpe_log2_table u_table (
        .index (fraction[10:6]),
        .value (correction)
    );

    always @(posedge clk) begin
        result <= {1'b0, exponent, 11'd0} + {6'd0, fraction} + {9'd0, correction};
    end

endmodule
