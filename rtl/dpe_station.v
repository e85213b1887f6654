// Register stage for a long bus, the low RESET_WIDTH bits cleared by reset
module dpe_station #(
    parameter WIDTH = 1,
    parameter RESET_WIDTH = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    generate
        if (RESET_WIDTH > 0) begin : g_reset
            reg [RESET_WIDTH-1:0] held;

            always @(posedge clk) begin
                if (!rst_n) begin
                    held <= {RESET_WIDTH{1'b0}};
                end else begin
                    held <= d[RESET_WIDTH-1:0];
                end
            end

            assign q[RESET_WIDTH-1:0] = held;
        end

        if (RESET_WIDTH < WIDTH) begin : g_plain
            reg [WIDTH-1:RESET_WIDTH] held;

            always @(posedge clk) begin
                held <= d[WIDTH-1:RESET_WIDTH];
            end

            assign q[WIDTH-1:RESET_WIDTH] = held;
        end
    endgenerate

endmodule
