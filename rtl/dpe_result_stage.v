// Result output stage with a skid entry. res_valid and res_data come from
// registers and the engine sees a registered ready. res_ready reaches only the
// two valid flags and the clock gate of the 128 output data flops, which keeps
// the port's fanout small.
module dpe_result_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [127:0] in_data,
    output wire         in_ready,
    output reg          res_valid,
    output reg  [127:0] res_data,
    input  wire         res_ready
);

    reg         skid_valid;
    reg [127:0] skid_data;
    wire        data_clk;

    assign in_ready = ~skid_valid;

    wire hold = res_valid & ~res_ready;
    wire load = ~hold & (skid_valid | in_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (hold) begin
            skid_valid <= skid_valid | in_valid;
        end else begin
            res_valid <= skid_valid | in_valid;
            skid_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!skid_valid) begin
            skid_data <= in_data;
        end
    end

    // Output data
    dpe_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (data_clk)
    );

    always @(posedge data_clk) begin
        res_data <= skid_valid ? skid_data : in_data;
    end

endmodule
