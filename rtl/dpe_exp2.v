// Pipelined exp2 of a signed exponent with 11 fraction bits, saturated to 16 bits unsigned.
// The EXPT entry of the fraction's top six bits is shifted right by 15 - n, where n is the
// integer part. An n of 16 or more always exceeds 65535 because every entry is at least
// 32768, and a negative n always gives zero.
module dpe_exp2 (
    input  wire        clk,
    input  wire [17:0] operand,
    output reg  [15:0] result
);

    reg  [17:0] operand_q;

    always @(posedge clk) begin
        operand_q <= operand;
    end

    // Table and range
    wire [6:0]  integer_part = operand_q[17:11];
    wire [15:0] mantissa;

    dpe_exp2_table u_table (
        .index (operand_q[10:5]),
        .value (mantissa)
    );

    reg  [15:0] mantissa_q;
    reg  [3:0]  right_shift;
    reg         overflow;
    reg         underflow;

    always @(posedge clk) begin
        mantissa_q <= mantissa;
        right_shift <= ~integer_part[3:0];
        overflow <= ~integer_part[6] & |integer_part[5:4];
        underflow <= integer_part[6];
    end

    // Shift and saturate
    always @(posedge clk) begin
        if (overflow) begin
            result <= 16'hffff;
        end else if (underflow) begin
            result <= 16'd0;
        end else begin
            result <= mantissa_q >> right_shift;
        end
    end

endmodule
