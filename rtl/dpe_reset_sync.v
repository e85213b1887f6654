// Reset synchronizer with a registered output for the synchronous resets
module dpe_reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    output reg  rst_n
);

    wire synced_rst_n;

    dpe_sync u_sync (
        .clk (clk),
        .d   (async_rst_n),
        .q   (synced_rst_n)
    );

    always @(posedge clk) begin
        rst_n <= synced_rst_n;
    end

endmodule
