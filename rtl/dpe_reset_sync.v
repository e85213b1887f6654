// Reset synchronizer with registered outputs for the synchronous resets.
// COPIES output registers all load the synchronizer's second stage in the
// same cycle, so every copy deasserts in the same clock edge. Each copy
// drives one region of the die (the spine, or one partition's reset pin),
// which keeps the reset's last register-to-register path short; one shared
// register was 1.9 ps short of setup at the slow corner to u_part4 in the
// top-route-3 run. The copies are kept apart in synthesis.
module dpe_reset_sync #(
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              async_rst_n,
    output wire [COPIES-1:0] rst_n
);

    wire synced_rst_n;

    dpe_sync u_sync (
        .clk (clk),
        .d   (async_rst_n),
        .q   (synced_rst_n)
    );

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
            reg copy_rst_n;

            (* keep *)
            always @(posedge clk) begin
                copy_rst_n <= synced_rst_n;
            end

            assign rst_n[copy] = copy_rst_n;
        end
    endgenerate

endmodule
