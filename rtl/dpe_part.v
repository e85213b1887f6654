// Hardened partition of LOVAGE-DPE. It takes one gate's samples at a time, one
// per slot of SAMPLE_CYCLES cycles, and in the same slot runs the second pass of
// the previous gate on the shared rotator and CMAC. Each finished pass leaves
// eight sums in its trip bank, which the engine reads over the bank read port.
module dpe_part #(
    parameter SAMPLE_CYCLES = 8
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         cfg_rst_n,
    input  wire         ring_rst_n,
    input  wire         din_valid,
    input  wire         din_skip,
    input  wire [71:0]  din_data,
    output wire         din_credit,
    input  wire         brd_req_valid,
    input  wire [7:0]   brd_req_addr,
    input  wire [1:0]   brd_req_sel,
    output wire [127:0] brd_data,
    output wire         bank_done,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,
    input  wire         scan_en,
    input  wire [8:0]   scan_in,
    output wire [8:0]   scan_out
);

    localparam MULTIPLIERS = (SAMPLE_CYCLES >= 11) ? 3 : 4;

    // Chains are stitched in at scan insertion
    assign scan_out = 9'd0;

    // Reset registers
    reg core_rst_n;
    reg settings_rst_n;
    reg ring_side_rst_n;

    always @(posedge clk) begin
        core_rst_n <= rst_n;
        settings_rst_n <= cfg_rst_n;
    end

    always @(posedge ring_clk) begin
        ring_side_rst_n <= ring_rst_n;
    end

    // Ring node and settings
    wire       reg_write;
    wire [7:0] reg_addr;
    wire [7:0] reg_wdata;
    wire [7:0] reg_rdata;
    wire       orphan;
    wire [6:0] code_addr;
    wire [7:0] code_data;
    wire [2:0] tap0;
    wire [2:0] tap1;
    wire [2:0] tap2;
    // Step 4 recoheres at the notch's centre tap once tap 1 or tap 2 has a
    // non-zero magnitude code
    wire       recohere_centre = (tap1[1:0] != 2'd0) || (tap2[1:0] != 2'd0);
    wire       settings_mark;

    dpe_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_side_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk),
        .cfg_rst_n      (settings_rst_n),
        .reg_write      (reg_write),
        .reg_read       (),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata)
    );

    dpe_settings u_settings (
        .clk           (clk),
        .cfg_rst_n     (settings_rst_n),
        .scan_en       (scan_en),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .orphan        (orphan),
        .code_addr     (code_addr),
        .code_data     (code_data),
        .tap0          (tap0),
        .tap1          (tap1),
        .tap2          (tap2),
        .settings_mark (settings_mark)
    );

    // Sample link
    wire        head_valid;
    wire        head_skip;
    wire [71:0] head_data;
    wire        head_pop;
    wire        gate_opened;
    wire        entry_release;

    dpe_part_link u_link (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .din_valid     (din_valid),
        .din_skip      (din_skip),
        .din_data      (din_data),
        .din_credit    (din_credit),
        .head_valid    (head_valid),
        .head_skip     (head_skip),
        .head_data     (head_data),
        .head_pop      (head_pop),
        .gate_opened   (gate_opened),
        .entry_release (entry_release)
    );

    // Sequencer
    wire        dwell_write;
    wire [6:0]  dwell_write_addr;
    wire [63:0] pass1_sample;
    wire        dwell_read;
    wire [6:0]  dwell_read_addr;
    wire [63:0] dwell_sample;
    wire [2:0]  rotate_source;
    wire [7:0]  pass1_code;
    wire [7:0]  pass2_code;
    wire [15:0] pass2_theta;
    wire [15:0] step4_angle;
    wire        vector_pending;
    wire        vector_half;
    wire        vector_issue;
    wire [17:0] vector_x;
    wire [17:0] vector_y;
    wire        angle_valid;
    wire        angle_half;
    wire [15:0] angle;
    wire        notch_h;
    wire        notch_v;
    wire        notch_first;
    wire [39:0] notched_h;
    wire [39:0] notched_v;
    wire [19:0] rotated_x;
    wire [19:0] rotated_y;
    wire        capture_h1;
    wire        capture_v1;
    wire        capture_h2;
    wire        capture_v2;
    wire        op_valid;
    wire        op_pass;
    wire [2:0]  op_index;
    wire        op_first;
    wire        trip1_store;
    wire        trip1_empty;
    wire        trip1_seq_error;
    wire        trip1_short;
    wire        trip1_half;
    wire        trip2_store;
    wire        trip2_empty;
    wire        trip2_settings;

    dpe_part_sequencer #(.SAMPLE_CYCLES(SAMPLE_CYCLES)) u_sequencer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .settings_mark    (settings_mark),
        .head_valid       (head_valid),
        .head_skip        (head_skip),
        .head_data        (head_data),
        .head_pop         (head_pop),
        .gate_opened      (gate_opened),
        .orphan           (orphan),
        .code_addr        (code_addr),
        .code_data        (code_data),
        .dwell_write      (dwell_write),
        .dwell_write_addr (dwell_write_addr),
        .pass1_sample     (pass1_sample),
        .dwell_read       (dwell_read),
        .dwell_read_addr  (dwell_read_addr),
        .rotate_source    (rotate_source),
        .pass1_code       (pass1_code),
        .pass2_code       (pass2_code),
        .pass2_theta      (pass2_theta),
        .step4_angle      (step4_angle),
        .recohere_centre  (recohere_centre),
        .vector_pending   (vector_pending),
        .vector_issue     (vector_issue),
        .angle_valid      (angle_valid),
        .angle_half       (angle_half),
        .angle            (angle),
        .notch_h          (notch_h),
        .notch_v          (notch_v),
        .notch_first      (notch_first),
        .capture_h1       (capture_h1),
        .capture_v1       (capture_v1),
        .capture_h2       (capture_h2),
        .capture_v2       (capture_v2),
        .op_valid         (op_valid),
        .op_pass          (op_pass),
        .op_index         (op_index),
        .op_first         (op_first),
        .trip1_store      (trip1_store),
        .trip1_empty      (trip1_empty),
        .trip1_seq_error  (trip1_seq_error),
        .trip1_short      (trip1_short),
        .trip1_half       (trip1_half),
        .trip2_store      (trip2_store),
        .trip2_empty      (trip2_empty),
        .trip2_settings   (trip2_settings)
    );

    // Dwell store
    dpe_dwell u_dwell_store (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .write      (dwell_write),
        .write_addr (dwell_write_addr),
        .write_data (pass1_sample),
        .read       (dwell_read),
        .read_addr  (dwell_read_addr),
        .read_data  (dwell_sample)
    );

    // Rotator, notch and Doppler normalization
    dpe_rotator u_rotator (
        .clk          (clk),
        .source       (rotate_source),
        .pass1_sample (pass1_sample),
        .pass1_code   (pass1_code),
        .dwell_sample (dwell_sample),
        .pass2_code   (pass2_code),
        .pass2_theta  (pass2_theta),
        .step4_angle  (step4_angle),
        .notch_h      (notched_h),
        .notch_v      (notched_v),
        .vector_x     (vector_x),
        .vector_y     (vector_y),
        .vector_half  (vector_half),
        .rotated_x    (rotated_x),
        .rotated_y    (rotated_y),
        .angle_valid  (angle_valid),
        .angle_half   (angle_half),
        .angle        (angle)
    );

    dpe_notch u_notch (
        .clk      (clk),
        .strobe_h (notch_h),
        .strobe_v (notch_v),
        .first    (notch_first),
        .tap0     (tap0),
        .tap1     (tap1),
        .tap2     (tap2),
        .in_x     (rotated_x[17:0]),
        .in_y     (rotated_y[17:0]),
        .out_h    (notched_h),
        .out_v    (notched_v)
    );

    wire [42:0] lag1_re;
    wire [42:0] lag1_im;

    dpe_doppler u_doppler (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .load         (trip1_store & ~trip1_empty),
        .load_half    (trip1_half),
        .lag1_re      (lag1_re),
        .lag1_im      (lag1_im),
        .issue        (vector_issue),
        .pending      (vector_pending),
        .pending_half (vector_half),
        .vector_x     (vector_x),
        .vector_y     (vector_y)
    );

    // CMAC and sums
    wire        acc_valid;
    wire        acc_pass;
    wire [1:0]  acc_pair;
    wire        next_pass;
    wire [1:0]  next_pair;
    wire        next_first;
    wire [41:0] acc_value0;
    wire [41:0] acc_value1;
    wire [255:0] trip1_words;
    wire [255:0] trip2_words;

    dpe_cmac #(.MULTIPLIERS(MULTIPLIERS)) u_cmac (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .capture_h1 (capture_h1),
        .capture_v1 (capture_v1),
        .capture_h2 (capture_h2),
        .capture_v2 (capture_v2),
        .rotated_x  (rotated_x),
        .rotated_y  (rotated_y),
        .op_valid   (op_valid),
        .op_pass    (op_pass),
        .op_index   (op_index),
        .op_first   (op_first),
        .acc_valid  (acc_valid),
        .acc_pass   (acc_pass),
        .acc_pair   (acc_pair),
        .next_pass  (next_pass),
        .next_pair  (next_pair),
        .next_first (next_first),
        .acc_value0 (acc_value0),
        .acc_value1 (acc_value1)
    );

    dpe_accumulators u_accumulators (
        .clk             (clk),
        .acc_valid       (acc_valid),
        .acc_pass        (acc_pass),
        .acc_pair        (acc_pair),
        .next_pass       (next_pass),
        .next_pair       (next_pair),
        .next_first      (next_first),
        .acc_value0      (acc_value0),
        .acc_value1      (acc_value1),
        .trip1_empty     (trip1_empty),
        .trip1_seq_error (trip1_seq_error),
        .trip1_short     (trip1_short),
        .trip2_empty     (trip2_empty),
        .trip2_settings  (trip2_settings),
        .trip1_words     (trip1_words),
        .trip2_words     (trip2_words),
        .lag1_re         (lag1_re),
        .lag1_im         (lag1_im)
    );

    // Trip banks and the engine's read port
    dpe_banks u_banks (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .brd_req_valid (brd_req_valid),
        .brd_req_addr  (brd_req_addr),
        .brd_req_sel   (brd_req_sel),
        .brd_data      (brd_data),
        .bank_done     (bank_done),
        .entry_release (entry_release),
        .trip1_store   (trip1_store),
        .trip1_words   (trip1_words),
        .trip2_store   (trip2_store),
        .trip2_words   (trip2_words)
    );

endmodule
