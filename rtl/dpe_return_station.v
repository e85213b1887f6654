// Read return station: OR of the inputs, registered
module dpe_return_station #(
    parameter WIDTH = 128,
    parameter INPUTS = 2
) (
    input  wire                    clk,
    input  wire [INPUTS*WIDTH-1:0] d,
    output reg  [WIDTH-1:0]        q
);

    integer index;

    reg [WIDTH-1:0] merged;

    always @(*) begin
        merged = {WIDTH{1'b0}};
        for (index = 0; index < INPUTS; index = index + 1) begin
            merged = merged | d[index*WIDTH +: WIDTH];
        end
    end

    always @(posedge clk) begin
        q <= merged;
    end

endmodule
