// Pass-1 and pass-2 sums, and their stored 32-bit words
module dpe_accumulators (
    input  wire         clk,
    input  wire         acc_valid,
    input  wire         acc_pass,
    input  wire [1:0]   acc_pair,
    input  wire         next_pass,
    input  wire [1:0]   next_pair,
    input  wire         next_first,
    input  wire [41:0]  acc_value0,
    input  wire [41:0]  acc_value1,
    input  wire         trip1_empty,
    input  wire         trip1_seq_error,
    input  wire         trip1_short,
    input  wire         trip2_empty,
    input  wire         trip2_settings,
    output wire [255:0] trip1_words,
    output wire [255:0] trip2_words,
    output wire [42:0]  lag1_re,
    output wire [42:0]  lag1_im
);

    // Sums in order p_h, p_v, r1h re and im, r1v re and im, rhv re and im
    wire [335:0] sums1;
    wire [335:0] sums2;

    wire [41:0]  total0;
    wire [41:0]  total1;

    // The pair for the next cycle is read a cycle early, so that only the add
    // remains in the accumulation cycle. A pair written in this cycle (the two
    // halves of the powers with three multipliers) is taken from the adder.
    wire [83:0] next_sums = next_pass ? sums2[84*next_pair +: 84] : sums1[84*next_pair +: 84];
    wire        same_pair = acc_valid && acc_pass == next_pass && acc_pair == next_pair;

    reg [41:0] base0;
    reg [41:0] base1;

    always @(posedge clk) begin
        if (next_first) begin
            base0 <= 42'd0;
            base1 <= 42'd0;
        end else if (same_pair) begin
            base0 <= total0;
            base1 <= total1;
        end else begin
            base0 <= next_sums[41:0];
            base1 <= next_sums[83:42];
        end
    end

    assign total0 = base0 + acc_value0;
    assign total1 = base1 + acc_value1;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : stored_sum
            localparam [2:0] INDEX = j;

            reg  [41:0] pass1;
            reg  [41:0] pass2;
            wire        selected = acc_valid && acc_pair == INDEX[2:1];
            wire [41:0] total = INDEX[0] ? total1 : total0;

            always @(posedge clk) begin
                if (selected && !acc_pass) begin
                    pass1 <= total;
                end
                if (selected && acc_pass) begin
                    pass2 <= total;
                end
            end

            assign sums1[42*j +: 42] = pass1;
            assign sums2[42*j +: 42] = pass2;
        end
    endgenerate

    // Stored words: shift, then saturate the complex sums and limit the powers
    function [31:0] complex_word;
        input [41:0] sum;
        input integer shift;
        reg signed [41:0] shifted;
        begin
            shifted = sum;
            shifted = shifted >>> shift;
            if (&shifted[41:31] || ~|shifted[41:31]) begin
                complex_word = shifted[31:0];
            end else begin
                complex_word = shifted[41] ? 32'h80000000 : 32'h7fffffff;
            end
        end
    endfunction

    function [30:0] power_word;
        input [41:0] sum;
        input integer shift;
        reg   [41:0] shifted;
        begin
            shifted = sum >> shift;
            power_word = |shifted[41:31] ? 31'h7fffffff : shifted[30:0];
        end
    endfunction

    localparam SHIFT1 = 7;
    localparam SHIFT2 = 11;

    wire [255:0] stored1;
    wire [255:0] stored2;

    assign stored1[31:0] = {trip1_seq_error, power_word(sums1[41:0], SHIFT1)};
    assign stored1[63:32] = {trip1_short, power_word(sums1[83:42], SHIFT1)};
    assign stored2[31:0] = {trip2_settings, power_word(sums2[41:0], SHIFT2)};
    assign stored2[63:32] = {trip2_empty, power_word(sums2[83:42], SHIFT2)};

    generate
        for (j = 2; j < 8; j = j + 1) begin : complex_sum
            assign stored1[32*j +: 32] = complex_word(sums1[42*j +: 42], SHIFT1);
            assign stored2[32*j +: 32] = complex_word(sums2[42*j +: 42], SHIFT2);
        end
    endgenerate

    // An empty gate stores zero sums under its flags
    assign trip1_words = trip1_empty ? {192'd0, trip1_short, 31'd0, trip1_seq_error, 31'd0} : stored1;
    assign trip2_words = trip2_empty ? {192'd0, trip2_empty, 31'd0, trip2_settings, 31'd0} : stored2;

    // Combined first-trip lag-1 sum for the Doppler
    wire [41:0] lag1_h_re = sums1[84 +: 42];
    wire [41:0] lag1_h_im = sums1[126 +: 42];
    wire [41:0] lag1_v_re = sums1[168 +: 42];
    wire [41:0] lag1_v_im = sums1[210 +: 42];

    assign lag1_re = {lag1_h_re[41], lag1_h_re} + {lag1_v_re[41], lag1_v_re};
    assign lag1_im = {lag1_h_im[41], lag1_h_im} + {lag1_v_im[41], lag1_v_im};

endmodule
