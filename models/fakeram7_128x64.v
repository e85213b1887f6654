// Simulation model of the kit's fakeram7_128x64: a write replaces the word, and a read
// returns the word as it was before a write in the same cycle.
module fakeram7_128x64 (
    output reg  [63:0] rd_out,
    input  wire [6:0] addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:127];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
