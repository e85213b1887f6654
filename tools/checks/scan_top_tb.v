// Scan shift through the top's nine chains, each through every partition
`timescale 1ns / 1ps

module scan_top_tb;

    reg        clk = 1'b0;
    reg  [8:0] scan_in;
    wire [8:0] scan_out;
    integer    cycles;
    integer    burst;
    integer    cycle;
    integer    seed;
    integer    trace;
    reg [1023:0] trace_file;

    // Both clocks shift at 10 ns with every other input held
    always #5 clk = ~clk;

    lovage_dpe dut (
        .clk            (clk),
        .ring_clk       (clk),
        .rst_n          (1'b0),
        .ring_rst_n     (1'b0),
        .smp_valid      (1'b0),
        .smp_data       (72'd0),
        .smp_ready      (),
        .res_valid      (),
        .res_data       (),
        .res_ready      (1'b0),
        .pt_in          (520'd0),
        .pt_out         (),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // One line a cycle: the bits sent and the bits seen, chain 8 first. A random
    // burst is followed by zeros, so that only the burst's flops toggle.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_file)) begin
            $fatal(1, "scan_top_tb: give +cycles=N and +trace=FILE");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("burst=%d", burst)) begin
            burst = 64;
        end
        trace = $fopen(trace_file, "w");
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            scan_in = cycle < burst ? $random(seed) : 9'd0;
            $fwrite(trace, "shift %b %b\n", scan_in, scan_out);
        end
        $fclose(trace);
        $display("scan_top_tb: %0d cycles shifted", cycles);
        $finish;
    end

endmodule
