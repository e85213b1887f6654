// LOVAGE-DPE top level. The spine holds the reset synchronizers, the sample
// distributor with its broadcast stations, the moment engine with the bank read
// request and return stations, the result stage and the ring's top node. The
// pass-through crosses the die in three stations of its own, placed in the channels.
module lovage_dpe (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         smp_valid,
    input  wire [71:0]  smp_data,
    output wire         smp_ready,
    output wire         res_valid,
    output wire [127:0] res_data,
    input  wire         res_ready,
    input  wire [519:0] pt_in,
    output wire [519:0] pt_out,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,
    input  wire         scan_en,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    // Resets
    // The core and settings resets have one output register for the spine
    // and one for each partition's reset pin, all deasserting in the same
    // cycle (Resets and settings in the plan).
    wire core_rst_n;
    wire ring_side_rst_n;
    wire cfg_rst_n;
    wire [7:0] part_rst_n;
    wire [7:0] part_cfg_rst_n;

    dpe_reset_sync #(
        .COPIES (9)
    ) u_rst_core_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .rst_n       ({part_rst_n, core_rst_n})
    );

    dpe_reset_sync u_rst_ring_sync (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .rst_n       (ring_side_rst_n)
    );

    dpe_reset_sync #(
        .COPIES (9)
    ) u_rst_cfg_sync (
        .clk         (clk),
        .async_rst_n (ring_rst_n),
        .rst_n       ({part_cfg_rst_n, cfg_rst_n})
    );

    // Sample distribution
    wire [7:0]  credit_return;
    wire [7:0]  dist_valid;
    wire        dist_skip;
    wire [71:0] dist_data;
    wire        misaligned_event;
    wire [7:0]  bcast_mid_valid;
    wire        bcast_mid_skip;
    wire [71:0] bcast_mid_data;
    wire [7:0]  bcast_valid;
    wire        bcast_skip;
    wire [71:0] bcast_data;

    dpe_distributor u_distributor (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .smp_valid        (smp_valid),
        .smp_data         (smp_data),
        .smp_ready        (smp_ready),
        .credit_return    (credit_return),
        .din_valid        (dist_valid),
        .din_skip         (dist_skip),
        .din_data         (dist_data),
        .misaligned_event (misaligned_event)
    );

    dpe_station #(
        .WIDTH       (81),
        .RESET_WIDTH (8)
    ) u_bcast0 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     ({dist_data, dist_skip, dist_valid}),
        .q     ({bcast_mid_data, bcast_mid_skip, bcast_mid_valid})
    );

    dpe_station #(
        .WIDTH       (81),
        .RESET_WIDTH (8)
    ) u_bcast1 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     ({bcast_mid_data, bcast_mid_skip, bcast_mid_valid}),
        .q     ({bcast_data, bcast_skip, bcast_valid})
    );

    // Credit and gate-done returns
    wire [7:0] part_credit;
    wire [7:0] part_done;
    wire [7:0] engine_done;

    dpe_station #(
        .WIDTH       (8),
        .RESET_WIDTH (8)
    ) u_credit_station (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (part_credit),
        .q     (credit_return)
    );

    dpe_station #(
        .WIDTH       (8),
        .RESET_WIDTH (8)
    ) u_done_station (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (part_done),
        .q     (engine_done)
    );

    // Engine and its settings
    wire [7:0]   req_valid;
    wire [7:0]   req_addr;
    wire [1:0]   req_sel;
    wire [127:0] engine_rd_data;
    wire [31:0]  noise_h1;
    wire [31:0]  noise_v1;
    wire [31:0]  noise_h2;
    wire [31:0]  noise_v2;
    wire [15:0]  z_offset;
    wire [15:0]  zdr_offset;
    wire [15:0]  phidp_offset;
    wire         engine_out_valid;
    wire [127:0] engine_out_data;
    wire         engine_out_ready;

    dpe_engine u_engine (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .done         (engine_done),
        .req_valid    (req_valid),
        .req_addr     (req_addr),
        .req_sel      (req_sel),
        .rd_data      (engine_rd_data),
        .noise_h1     (noise_h1),
        .noise_v1     (noise_v1),
        .noise_h2     (noise_h2),
        .noise_v2     (noise_v2),
        .z_offset     (z_offset),
        .zdr_offset   (zdr_offset),
        .phidp_offset (phidp_offset),
        .out_valid    (engine_out_valid),
        .out_data     (engine_out_data),
        .out_ready    (engine_out_ready)
    );

    // Bank read requests, edges 1 and 2
    wire [7:0] req_mid_valid;
    wire [7:0] req_mid_addr;
    wire [1:0] req_mid_sel;
    wire [7:0] part_req_valid;
    wire [7:0] part_req_addr;
    wire [1:0] part_req_sel;

    dpe_station #(
        .WIDTH       (18),
        .RESET_WIDTH (8)
    ) u_req_station0 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     ({req_addr, req_sel, req_valid}),
        .q     ({req_mid_addr, req_mid_sel, req_mid_valid})
    );

    dpe_station #(
        .WIDTH       (18),
        .RESET_WIDTH (8)
    ) u_req_station1 (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     ({req_mid_addr, req_mid_sel, req_mid_valid}),
        .q     ({part_req_addr, part_req_sel, part_req_valid})
    );

    // Bank read return, edges 6 and 7
    wire [1023:0] part_rd_data;
    wire [511:0]  column_rd_data;

    dpe_return_station #(
        .WIDTH  (128),
        .INPUTS (2)
    ) u_ret_col0 (
        .clk (clk),
        .d   ({part_rd_data[639:512], part_rd_data[127:0]}),
        .q   (column_rd_data[127:0])
    );

    dpe_return_station #(
        .WIDTH  (128),
        .INPUTS (2)
    ) u_ret_col1 (
        .clk (clk),
        .d   ({part_rd_data[767:640], part_rd_data[255:128]}),
        .q   (column_rd_data[255:128])
    );

    dpe_return_station #(
        .WIDTH  (128),
        .INPUTS (2)
    ) u_ret_col2 (
        .clk (clk),
        .d   ({part_rd_data[895:768], part_rd_data[383:256]}),
        .q   (column_rd_data[383:256])
    );

    dpe_return_station #(
        .WIDTH  (128),
        .INPUTS (2)
    ) u_ret_col3 (
        .clk (clk),
        .d   ({part_rd_data[1023:896], part_rd_data[511:384]}),
        .q   (column_rd_data[511:384])
    );

    dpe_return_station #(
        .WIDTH  (128),
        .INPUTS (4)
    ) u_ret_centre (
        .clk (clk),
        .d   (column_rd_data),
        .q   (engine_rd_data)
    );

    // Result stream
    dpe_result_stage u_result (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (engine_out_valid),
        .in_data   (engine_out_data),
        .in_ready  (engine_out_ready),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_ready (res_ready)
    );

    // Pass-through, three channel stations a row
    wire [519:0] pt_first;
    wire [519:0] pt_second;

    dpe_station #(
        .WIDTH (260)
    ) u_pt_south0 (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (pt_in[259:0]),
        .q     (pt_first[259:0])
    );

    dpe_station #(
        .WIDTH (260)
    ) u_pt_south1 (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (pt_first[259:0]),
        .q     (pt_second[259:0])
    );

    dpe_station #(
        .WIDTH (260)
    ) u_pt_south2 (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (pt_second[259:0]),
        .q     (pt_out[259:0])
    );

    dpe_station #(
        .WIDTH (260)
    ) u_pt_north0 (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (pt_in[519:260]),
        .q     (pt_first[519:260])
    );

    dpe_station #(
        .WIDTH (260)
    ) u_pt_north1 (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (pt_first[519:260]),
        .q     (pt_second[519:260])
    );

    dpe_station #(
        .WIDTH (260)
    ) u_pt_north2 (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (pt_second[519:260]),
        .q     (pt_out[519:260])
    );

    // Ring top node and registers
    wire       top_ring_valid;
    wire [7:0] top_ring_data;
    wire       top_reg_write;
    wire [7:0] top_reg_addr;
    wire [7:0] top_reg_wdata;
    wire [7:0] top_reg_rdata;

    dpe_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_side_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (top_ring_valid),
        .ring_out_data  (top_ring_data),
        .clk            (clk),
        .cfg_rst_n      (cfg_rst_n),
        .reg_write      (top_reg_write),
        .reg_read       (),
        .reg_addr       (top_reg_addr),
        .reg_wdata      (top_reg_wdata),
        .reg_rdata      (top_reg_rdata)
    );

    dpe_top_regs u_top_regs (
        .clk              (clk),
        .cfg_rst_n        (cfg_rst_n),
        .reg_write        (top_reg_write),
        .reg_addr         (top_reg_addr),
        .reg_wdata        (top_reg_wdata),
        .reg_rdata        (top_reg_rdata),
        .misaligned_event (misaligned_event),
        .noise_h1         (noise_h1),
        .noise_v1         (noise_v1),
        .noise_h2         (noise_h2),
        .noise_v2         (noise_v2),
        .z_offset         (z_offset),
        .zdr_offset       (zdr_offset),
        .phidp_offset     (phidp_offset)
    );

    // Partitions, ring and scan order 0 4 5 1 2 6 7 3
    // The scan chains follow the ring, so that every link joins neighbours.
    wire [7:0]  part_ring_valid;
    wire [63:0] part_ring_data;
    wire [80:0] scan_link;

    assign scan_link[8:0] = scan_in;

    dpe_part u_part0 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (part_rst_n[0]),
        .cfg_rst_n      (part_cfg_rst_n[0]),
        .ring_rst_n     (ring_side_rst_n),
        .din_valid      (bcast_valid[0]),
        .din_skip       (bcast_skip),
        .din_data       (bcast_data),
        .din_credit     (part_credit[0]),
        .brd_req_valid  (part_req_valid[0]),
        .brd_req_addr   (part_req_addr),
        .brd_req_sel    (part_req_sel),
        .brd_data       (part_rd_data[127:0]),
        .bank_done      (part_done[0]),
        .ring_in_valid  (top_ring_valid),
        .ring_in_data   (top_ring_data),
        .ring_out_valid (part_ring_valid[0]),
        .ring_out_data  (part_ring_data[7:0]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[8:0]),
        .scan_out       (scan_link[17:9])
    );

    dpe_part u_part1 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (part_rst_n[1]),
        .cfg_rst_n      (part_cfg_rst_n[1]),
        .ring_rst_n     (ring_side_rst_n),
        .din_valid      (bcast_valid[1]),
        .din_skip       (bcast_skip),
        .din_data       (bcast_data),
        .din_credit     (part_credit[1]),
        .brd_req_valid  (part_req_valid[1]),
        .brd_req_addr   (part_req_addr),
        .brd_req_sel    (part_req_sel),
        .brd_data       (part_rd_data[255:128]),
        .bank_done      (part_done[1]),
        .ring_in_valid  (part_ring_valid[5]),
        .ring_in_data   (part_ring_data[47:40]),
        .ring_out_valid (part_ring_valid[1]),
        .ring_out_data  (part_ring_data[15:8]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[35:27]),
        .scan_out       (scan_link[44:36])
    );

    dpe_part u_part2 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (part_rst_n[2]),
        .cfg_rst_n      (part_cfg_rst_n[2]),
        .ring_rst_n     (ring_side_rst_n),
        .din_valid      (bcast_valid[2]),
        .din_skip       (bcast_skip),
        .din_data       (bcast_data),
        .din_credit     (part_credit[2]),
        .brd_req_valid  (part_req_valid[2]),
        .brd_req_addr   (part_req_addr),
        .brd_req_sel    (part_req_sel),
        .brd_data       (part_rd_data[383:256]),
        .bank_done      (part_done[2]),
        .ring_in_valid  (part_ring_valid[1]),
        .ring_in_data   (part_ring_data[15:8]),
        .ring_out_valid (part_ring_valid[2]),
        .ring_out_data  (part_ring_data[23:16]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[44:36]),
        .scan_out       (scan_link[53:45])
    );

    dpe_part u_part3 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (part_rst_n[3]),
        .cfg_rst_n      (part_cfg_rst_n[3]),
        .ring_rst_n     (ring_side_rst_n),
        .din_valid      (bcast_valid[3]),
        .din_skip       (bcast_skip),
        .din_data       (bcast_data),
        .din_credit     (part_credit[3]),
        .brd_req_valid  (part_req_valid[3]),
        .brd_req_addr   (part_req_addr),
        .brd_req_sel    (part_req_sel),
        .brd_data       (part_rd_data[511:384]),
        .bank_done      (part_done[3]),
        .ring_in_valid  (part_ring_valid[7]),
        .ring_in_data   (part_ring_data[63:56]),
        .ring_out_valid (part_ring_valid[3]),
        .ring_out_data  (part_ring_data[31:24]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[71:63]),
        .scan_out       (scan_link[80:72])
    );

    dpe_part u_part4 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (part_rst_n[4]),
        .cfg_rst_n      (part_cfg_rst_n[4]),
        .ring_rst_n     (ring_side_rst_n),
        .din_valid      (bcast_valid[4]),
        .din_skip       (bcast_skip),
        .din_data       (bcast_data),
        .din_credit     (part_credit[4]),
        .brd_req_valid  (part_req_valid[4]),
        .brd_req_addr   (part_req_addr),
        .brd_req_sel    (part_req_sel),
        .brd_data       (part_rd_data[639:512]),
        .bank_done      (part_done[4]),
        .ring_in_valid  (part_ring_valid[0]),
        .ring_in_data   (part_ring_data[7:0]),
        .ring_out_valid (part_ring_valid[4]),
        .ring_out_data  (part_ring_data[39:32]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[17:9]),
        .scan_out       (scan_link[26:18])
    );

    dpe_part u_part5 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (part_rst_n[5]),
        .cfg_rst_n      (part_cfg_rst_n[5]),
        .ring_rst_n     (ring_side_rst_n),
        .din_valid      (bcast_valid[5]),
        .din_skip       (bcast_skip),
        .din_data       (bcast_data),
        .din_credit     (part_credit[5]),
        .brd_req_valid  (part_req_valid[5]),
        .brd_req_addr   (part_req_addr),
        .brd_req_sel    (part_req_sel),
        .brd_data       (part_rd_data[767:640]),
        .bank_done      (part_done[5]),
        .ring_in_valid  (part_ring_valid[4]),
        .ring_in_data   (part_ring_data[39:32]),
        .ring_out_valid (part_ring_valid[5]),
        .ring_out_data  (part_ring_data[47:40]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[26:18]),
        .scan_out       (scan_link[35:27])
    );

    dpe_part u_part6 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (part_rst_n[6]),
        .cfg_rst_n      (part_cfg_rst_n[6]),
        .ring_rst_n     (ring_side_rst_n),
        .din_valid      (bcast_valid[6]),
        .din_skip       (bcast_skip),
        .din_data       (bcast_data),
        .din_credit     (part_credit[6]),
        .brd_req_valid  (part_req_valid[6]),
        .brd_req_addr   (part_req_addr),
        .brd_req_sel    (part_req_sel),
        .brd_data       (part_rd_data[895:768]),
        .bank_done      (part_done[6]),
        .ring_in_valid  (part_ring_valid[2]),
        .ring_in_data   (part_ring_data[23:16]),
        .ring_out_valid (part_ring_valid[6]),
        .ring_out_data  (part_ring_data[55:48]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[53:45]),
        .scan_out       (scan_link[62:54])
    );

    dpe_part u_part7 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (part_rst_n[7]),
        .cfg_rst_n      (part_cfg_rst_n[7]),
        .ring_rst_n     (ring_side_rst_n),
        .din_valid      (bcast_valid[7]),
        .din_skip       (bcast_skip),
        .din_data       (bcast_data),
        .din_credit     (part_credit[7]),
        .brd_req_valid  (part_req_valid[7]),
        .brd_req_addr   (part_req_addr),
        .brd_req_sel    (part_req_sel),
        .brd_data       (part_rd_data[1023:896]),
        .bank_done      (part_done[7]),
        .ring_in_valid  (part_ring_valid[6]),
        .ring_in_data   (part_ring_data[55:48]),
        .ring_out_valid (part_ring_valid[7]),
        .ring_out_data  (part_ring_data[63:56]),
        .scan_en        (scan_en),
        .scan_in        (scan_link[62:54]),
        .scan_out       (scan_link[71:63])
    );

    assign scan_out = scan_link[80:72];

    // Ring output, east end
    dpe_station #(
        .WIDTH       (9),
        .RESET_WIDTH (1)
    ) u_ring_out_station (
        .clk   (ring_clk),
        .rst_n (ring_side_rst_n),
        .d     ({part_ring_data[31:24], part_ring_valid[3]}),
        .q     ({ring_out_data, ring_out_valid})
    );

endmodule
