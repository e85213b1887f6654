// Moment engine: reads every stored gate from the partitions' banks and sends its two result beats
module dpe_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   done,
    output wire [7:0]   req_valid,
    output wire [7:0]   req_addr,
    output wire [1:0]   req_sel,
    input  wire [127:0] rd_data,
    input  wire [31:0]  noise_h1,
    input  wire [31:0]  noise_v1,
    input  wire [31:0]  noise_h2,
    input  wire [31:0]  noise_v2,
    input  wire [15:0]  z_offset,
    input  wire [15:0]  zdr_offset,
    input  wire [15:0]  phidp_offset,
    output wire         out_valid,
    output wire [127:0] out_data,
    input  wire         out_ready
);

    wire        gate_start;
    wire        gate_finish;
    wire [15:0] gate_seq;

    dpe_engine_sched u_sched (
        .clk         (clk),
        .rst_n       (rst_n),
        .done        (done),
        .gate_finish (gate_finish),
        .req_valid   (req_valid),
        .req_addr    (req_addr),
        .req_sel     (req_sel),
        .gate_start  (gate_start),
        .gate_seq    (gate_seq)
    );

    dpe_moments u_moments (
        .clk          (clk),
        .rst_n        (rst_n),
        .gate_start   (gate_start),
        .gate_seq     (gate_seq),
        .rd_data      (rd_data),
        .noise_h1     (noise_h1),
        .noise_v1     (noise_v1),
        .noise_h2     (noise_h2),
        .noise_v2     (noise_v2),
        .z_offset     (z_offset),
        .zdr_offset   (zdr_offset),
        .phidp_offset (phidp_offset),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .out_ready    (out_ready),
        .gate_finish  (gate_finish)
    );

endmodule
