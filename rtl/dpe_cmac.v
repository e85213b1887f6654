// Complex multiply-accumulate front end: the rotated samples of both passes,
// the lag-1 history, and the products for one accumulation a cycle. With four
// multipliers an operation is one complex product or both powers. With three,
// complex products use the three-multiply form and the powers take two cycles.
module dpe_cmac #(
    parameter MULTIPLIERS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        capture_h1,
    input  wire        capture_v1,
    input  wire        capture_h2,
    input  wire        capture_v2,
    input  wire [19:0] rotated_x,
    input  wire [19:0] rotated_y,
    input  wire        op_valid,
    input  wire        op_pass,
    input  wire [2:0]  op_index,
    input  wire        op_first,
    output reg         acc_valid,
    output reg         acc_pass,
    output reg  [1:0]  acc_pair,
    output wire        next_pass,
    output wire [1:0]  next_pair,
    output wire        next_first,
    output reg  [41:0] acc_value0,
    output reg  [41:0] acc_value1
);

    // Samples as {im, re}
    reg [39:0] current_h1;
    reg [39:0] current_v1;
    reg [39:0] previous_h1;
    reg [39:0] previous_v1;
    reg [39:0] current_h2;
    reg [39:0] current_v2;
    reg [39:0] previous_h2;
    reg [39:0] previous_v2;

    wire [39:0] rotated = {rotated_y, rotated_x};

    always @(posedge clk) begin
        if (capture_h1) begin
            current_h1 <= rotated;
            previous_h1 <= current_h1;
        end
        if (capture_v1) begin
            current_v1 <= rotated;
            previous_v1 <= current_v1;
        end
        if (capture_h2) begin
            current_h2 <= rotated;
            previous_h2 <= current_h2;
        end
        if (capture_v2) begin
            current_v2 <= rotated;
            previous_v2 <= current_v2;
        end
    end

    // Operation table
    localparam POWER_SPLIT = MULTIPLIERS == 3;

    wire [2:0] lag_h_index = POWER_SPLIT ? 3'd2 : 3'd1;
    wire [2:0] lag_v_index = POWER_SPLIT ? 3'd3 : 3'd2;
    wire       is_power = POWER_SPLIT ? (op_index <= 3'd1) : (op_index == 3'd0);
    wire       is_power_second = POWER_SPLIT & (op_index == 3'd1);
    wire       is_lag_h = op_index == lag_h_index;
    wire       is_lag_v = op_index == lag_v_index;
    wire [1:0] pair = POWER_SPLIT ? (is_power ? 2'd0 : op_index[1:0] - 2'd1) : op_index[1:0];
    wire       first = op_first & ~is_power_second;

    // The first lag product of a gate has no earlier sample. It is cleared at
    // the operands, which keeps a wide gate out of the accumulation cycle.
    // Both operands are cleared, because the earlier sample's registers have
    // no reset and an unknown times zero stays unknown in simulation.
    wire       zero = first & (is_lag_h | is_lag_v);

    wire [39:0] current_h = op_pass ? current_h2 : current_h1;
    wire [39:0] current_v = op_pass ? current_v2 : current_v1;
    wire [39:0] previous_h = op_pass ? previous_h2 : previous_h1;
    wire [39:0] previous_v = op_pass ? previous_v2 : previous_v1;

    // u * conj(w), or the powers of u and w
    wire [39:0] u = is_lag_v ? current_v : current_h;
    wire [39:0] w = is_lag_h ? previous_h : (is_lag_v ? previous_v : current_v);
    wire [19:0] u_re = u[19:0];
    wire [19:0] u_im = u[39:20];
    wire [19:0] w_re = w[19:0];
    wire [19:0] w_im = w[39:20];

    // Control pipeline, aligned with the products
    reg       stage0_valid;
    reg       stage0_pass;
    reg [1:0] stage0_pair;
    reg       stage0_first;
    reg       stage0_power;
    reg       stage1_valid;
    reg       stage1_pass;
    reg [1:0] stage1_pair;
    reg       stage1_first;
    reg       stage1_power;
    reg       stage2_valid;
    reg       stage2_pass;
    reg [1:0] stage2_pair;
    reg       stage2_first;
    reg       stage2_power;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            acc_valid <= 1'b0;
        end else begin
            stage0_valid <= op_valid;
            stage1_valid <= stage0_valid;
            stage2_valid <= stage1_valid;
            acc_valid <= stage2_valid;
        end
    end

    always @(posedge clk) begin
        stage0_pass <= op_pass;
        stage0_pair <= pair;
        stage0_first <= first;
        stage0_power <= is_power;
        stage1_pass <= stage0_pass;
        stage1_pair <= stage0_pair;
        stage1_first <= stage0_first;
        stage1_power <= stage0_power;
        stage2_pass <= stage1_pass;
        stage2_pair <= stage1_pair;
        stage2_first <= stage1_first;
        stage2_power <= stage1_power;
        acc_pass <= stage2_pass;
        acc_pair <= stage2_pair;
    end

    assign next_pass = stage2_pass;
    assign next_pair = stage2_pair;
    assign next_first = stage2_first;

    generate
        if (POWER_SPLIT) begin : three_multipliers
            wire [21:0] u_re_wide = {{2{u_re[19]}}, u_re};
            wire [21:0] u_im_wide = {{2{u_im[19]}}, u_im};
            wire [21:0] w_re_wide = {{2{w_re[19]}}, w_re};
            wire [21:0] w_im_wide = {{2{w_im[19]}}, w_im};

            // Operands
            reg [19:0] operand_a0;
            reg [21:0] operand_b0;
            reg [19:0] operand_a1;
            reg [21:0] operand_b1;
            reg [19:0] operand_a2;
            reg [21:0] operand_b2;

            always @(posedge clk) begin
                if (is_power_second) begin
                    operand_a0 <= 20'd0;
                    operand_b0 <= 22'd0;
                    operand_a1 <= w_im;
                    operand_b1 <= w_im_wide;
                    operand_a2 <= 20'd0;
                    operand_b2 <= 22'd0;
                end else if (is_power) begin
                    operand_a0 <= u_re;
                    operand_b0 <= u_re_wide;
                    operand_a1 <= w_re;
                    operand_b1 <= w_re_wide;
                    operand_a2 <= u_im;
                    operand_b2 <= u_im_wide;
                end else begin
                    operand_a0 <= zero ? 20'd0 : w_re;
                    operand_b0 <= u_re_wide + u_im_wide;
                    operand_a1 <= zero ? 20'd0 : u_re;
                    operand_b1 <= zero ? 22'd0 : -(w_im_wide + w_re_wide);
                    operand_a2 <= zero ? 20'd0 : u_im;
                    operand_b2 <= zero ? 22'd0 : w_re_wide - w_im_wide;
                end
            end

            wire [41:0] product0;
            wire [41:0] product1;
            wire [41:0] product2;

            dpe_multiplier #(.A_WIDTH(20), .B_WIDTH(22)) u_multiplier0 (
                .clk (clk), .a (operand_a0), .b (operand_b0), .product (product0));
            dpe_multiplier #(.A_WIDTH(20), .B_WIDTH(22)) u_multiplier1 (
                .clk (clk), .a (operand_a1), .b (operand_b1), .product (product1));
            dpe_multiplier #(.A_WIDTH(20), .B_WIDTH(22)) u_multiplier2 (
                .clk (clk), .a (operand_a2), .b (operand_b2), .product (product2));

            // Real part m0 - m2 and imaginary part m0 + m1, or the powers
            always @(posedge clk) begin
                if (stage2_power) begin
                    acc_value0 <= product0 + product2;
                    acc_value1 <= product1;
                end else begin
                    acc_value0 <= product0 - product2;
                    acc_value1 <= product0 + product1;
                end
            end
        end else begin : four_multipliers
            // Operands
            reg [19:0] operand_a0;
            reg [19:0] operand_b0;
            reg [19:0] operand_a1;
            reg [19:0] operand_b1;
            reg [19:0] operand_a2;
            reg [19:0] operand_b2;
            reg [19:0] operand_a3;
            reg [19:0] operand_b3;

            always @(posedge clk) begin
                operand_a0 <= zero ? 20'd0 : u_re;
                operand_b0 <= zero ? 20'd0 : (is_power ? u_re : w_re);
                operand_a1 <= zero ? 20'd0 : u_im;
                operand_b1 <= zero ? 20'd0 : (is_power ? u_im : w_im);
                operand_a2 <= zero ? 20'd0 : (is_power ? w_re : u_im);
                operand_b2 <= zero ? 20'd0 : w_re;
                operand_a3 <= zero ? 20'd0 : (is_power ? w_im : u_re);
                operand_b3 <= zero ? 20'd0 : w_im;
            end

            wire [39:0] product0;
            wire [39:0] product1;
            wire [39:0] product2;
            wire [39:0] product3;

            dpe_multiplier #(.A_WIDTH(20), .B_WIDTH(20)) u_multiplier0 (
                .clk (clk), .a (operand_a0), .b (operand_b0), .product (product0));
            dpe_multiplier #(.A_WIDTH(20), .B_WIDTH(20)) u_multiplier1 (
                .clk (clk), .a (operand_a1), .b (operand_b1), .product (product1));
            dpe_multiplier #(.A_WIDTH(20), .B_WIDTH(20)) u_multiplier2 (
                .clk (clk), .a (operand_a2), .b (operand_b2), .product (product2));
            dpe_multiplier #(.A_WIDTH(20), .B_WIDTH(20)) u_multiplier3 (
                .clk (clk), .a (operand_a3), .b (operand_b3), .product (product3));

            wire [41:0] wide0 = {{2{product0[39]}}, product0};
            wire [41:0] wide1 = {{2{product1[39]}}, product1};
            wire [41:0] wide2 = {{2{product2[39]}}, product2};
            wire [41:0] wide3 = {{2{product3[39]}}, product3};

            always @(posedge clk) begin
                acc_value0 <= wide0 + wide1;
                acc_value1 <= stage2_power ? wide2 + wide3 : wide2 - wide3;
            end
        end
    endgenerate

endmodule
