// Moments of one gate's two trips from its four stored beats, and the result beats.
// The beats come back on consecutive cycles, and a step register started by the gate's
// first request runs a fixed schedule that shares one vectoring CORDIC, one log2 and one
// exp2 unit between both trips. The per-trip result registers are the result stage, and a
// trip's beat is offered once its width is known.
module dpe_moments (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         gate_start,
    input  wire [15:0]  gate_seq,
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
    input  wire         out_ready,
    output wire         gate_finish
);

    // Schedule
    // Bit n of step is high n + 1 cycles after the first request. The beats are in the
    // beat register at steps 7 to 10, since every partition answers 8 cycles after a request.
    reg  [41:0] step;
    reg  [1:0]  ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            step <= 42'd0;
        end else begin
            step <= {step[40:0], gate_start};
        end
    end

    // Beat register
    reg  [127:0] beat;

    always @(posedge clk) begin
        beat <= rd_data;
    end

    // Noise and flags from the low beat
    // The trip's noise is selected a cycle ahead to keep the select off the subtraction.
    reg  [31:0] noise_h;
    reg  [31:0] noise_v;

    always @(posedge clk) begin
        noise_h <= step[8] ? noise_h2 : noise_h1;
        noise_v <= step[8] ? noise_v2 : noise_v1;
    end

    wire        low_beat = step[7] | step[9];
    wire        high_beat = step[8] | step[10];
    wire        h_floor = {1'b0, beat[30:0]} <= noise_h;
    wire        v_floor = {1'b0, beat[62:32]} <= noise_v;
    wire [30:0] excess_h = beat[30:0] - noise_h[30:0];
    wire [30:0] excess_v = beat[62:32] - noise_v[30:0];

    reg  [30:0] signal_h;
    reg  [30:0] signal_v;
    reg  [31:0] lag_h_re;
    reg  [31:0] lag_h_im;
    reg  [1:0]  floor_trip1;
    reg  [1:0]  floor_trip2;
    reg  [3:0]  gate_flags;

    always @(posedge clk) begin
        if (low_beat) begin
            signal_h <= h_floor ? 31'd1 : excess_h;
            signal_v <= v_floor ? 31'd1 : excess_v;
            lag_h_re <= beat[95:64];
            lag_h_im <= beat[127:96];
        end
        if (step[7]) begin
            floor_trip1 <= {v_floor, h_floor};
            gate_flags[1:0] <= {beat[63], beat[31]};
        end
        if (step[9]) begin
            floor_trip2 <= {v_floor, h_floor};
            gate_flags[3:2] <= {beat[63], beat[31]};
        end
    end

    // Vectoring inputs and total power from the high beat
    // The CORDIC takes the lag-1 sum at steps 9 and 11 and the H-V sum at steps 10 and 12.
    reg  [32:0] vector_x;
    reg  [32:0] vector_y;
    reg  [31:0] cross_re;
    reg  [31:0] cross_im;
    reg  [31:0] signal_sum;

    always @(posedge clk) begin
        if (high_beat) begin
            vector_x <= {lag_h_re[31], lag_h_re} + {beat[31], beat[31:0]};
            vector_y <= {lag_h_im[31], lag_h_im} + {beat[63], beat[63:32]};
            cross_re <= beat[95:64];
            cross_im <= beat[127:96];
            signal_sum <= {1'b0, signal_h} + {1'b0, signal_v};
        end else begin
            vector_x <= {cross_re[31], cross_re};
            vector_y <= {cross_im[31], cross_im};
        end
    end

    wire [15:0] angle;
    wire [19:0] magnitude;
    wire [4:0]  shift;

    dpe_vector_cordic u_cordic (
        .clk       (clk),
        .x_in      (vector_x),
        .y_in      (vector_y),
        .angle     (angle),
        .magnitude (magnitude),
        .shift     (shift)
    );

    // Logarithms
    // Powers go in at steps 8 to 13, magnitudes at 28 to 31 and spreads at 33 and 35.
    wire        log_h = step[8] | step[11];
    wire        log_v = step[9] | step[12];
    wire        log_sum = step[10] | step[13];
    wire        log_magnitude = |step[31:28];
    wire        log_spread = step[33] | step[35];
    wire [19:0] magnitude_or_one = (|magnitude) ? magnitude : 20'd1;
    reg  [16:0] spread;

    wire [31:0] log_operand = ({32{log_h}} & {1'b0, signal_h})
                            | ({32{log_v}} & {1'b0, signal_v})
                            | ({32{log_sum}} & signal_sum)
                            | ({32{log_magnitude}} & {12'd0, magnitude_or_one})
                            | ({32{log_spread}} & {15'd0, spread});
    wire [16:0] log_result;

    dpe_log2 u_log2 (
        .clk     (clk),
        .operand (log_operand),
        .result  (log_result)
    );

    // Power logarithms
    // half_sum holds ((lh + lv) >> 1) - 30720, taken as (lh + lv - 61440) >> 1.
    reg  [16:0] log_power_h;
    reg  [16:0] log_total1;
    reg  [16:0] log_total2;
    reg  [16:0] half_sum1;
    reg  [16:0] half_sum2;
    wire [17:0] pair_sum = {1'b0, log_power_h} + {1'b0, log_result} - 18'd61440;

    // Trip 2 moves into the trip-1 registers once trip 1 has used them (steps 33 and 34), so
    // the spread and the correlation exponent need no select.
    always @(posedge clk) begin
        if (step[11] | step[14]) begin
            log_power_h <= log_result;
        end
        if (step[12]) begin
            half_sum1 <= pair_sum[17:1];
        end else if (step[34]) begin
            half_sum1 <= half_sum2;
        end
        if (step[13]) begin
            log_total1 <= log_result;
        end else if (step[33]) begin
            log_total1 <= log_total2;
        end
        if (step[15]) begin
            half_sum2 <= pair_sum[17:1];
        end
        if (step[16]) begin
            log_total2 <= log_result;
        end
    end

    // Power and ratio in 1/32 dB
    // The operand is lh + e at steps 11 and 14 and lh - lv at 12 and 15. We form x * 3083 as
    // 1025 * 3x + 8x, one addition a stage, and write the result four cycles later.
    wire        scale_ratio = step[12] | step[15];
    wire [17:0] trip_bias = step[14] ? 18'd8192 : 18'd0;
    reg  [17:0] scale_operand;

    always @(posedge clk) begin
        if (scale_ratio) begin
            scale_operand <= {1'b0, log_power_h} - {1'b0, log_result};
        end else begin
            scale_operand <= {1'b0, log_result} + trip_bias;
        end
    end

    wire [29:0] scale_wide = {{12{scale_operand[17]}}, scale_operand};
    reg  [29:0] scale_triple;
    reg  [29:0] scale_single;
    reg  [29:0] scale_high;
    reg  [29:0] scale_low;
    reg  [13:0] scaled;

    always @(posedge clk) begin
        scale_triple <= scale_wide + (scale_wide << 1);
        scale_single <= scale_wide;
        scale_high <= scale_triple + (scale_triple << 10);
        scale_low <= scale_single << 3;
    end

    wire [29:0] scale_product = scale_high + scale_low;

    always @(posedge clk) begin
        scaled <= scale_product[29:16];
    end

    reg  [15:0] decibel_offset;

    always @(posedge clk) begin
        decibel_offset <= (step[15] | step[18]) ? zdr_offset : z_offset;
    end

    wire [16:0] decibel_sum = {{3{scaled[13]}}, scaled} + {decibel_offset[15], decibel_offset};
    wire [15:0] decibel = (decibel_sum[16] == decibel_sum[15]) ? decibel_sum[15:0]
                        : {decibel_sum[16], {15{~decibel_sum[16]}}};

    reg  [15:0] z_trip1;
    reg  [15:0] z_trip2;
    reg  [15:0] zdr_trip1;
    reg  [15:0] zdr_trip2;

    always @(posedge clk) begin
        if (step[15]) begin
            z_trip1 <= decibel;
        end
        if (step[16]) begin
            zdr_trip1 <= decibel;
        end
        if (step[18]) begin
            z_trip2 <= decibel;
        end
        if (step[19]) begin
            zdr_trip2 <= decibel;
        end
    end

    // Velocity and differential phase
    reg  [15:0] vel_trip1;
    reg  [15:0] vel_trip2;
    reg  [15:0] phidp_trip1;
    reg  [15:0] phidp_trip2;

    always @(posedge clk) begin
        if (step[28]) begin
            vel_trip1 <= 16'd0 - angle;
        end
        if (step[29]) begin
            phidp_trip1 <= angle + phidp_offset;
        end
        if (step[30]) begin
            vel_trip2 <= 16'd0 - angle;
        end
        if (step[31]) begin
            phidp_trip2 <= angle + phidp_offset;
        end
    end

    // Magnitude logarithms
    // The CORDIC gives the shift with its magnitude, three cycles before the logarithm.
    // log_lag1_total is the same logarithm plus 47, round(2048 * log2(64 / 63)): the lag-1
    // sum of a complete gate has 63 products where the power sum has 64 samples.
    reg  [14:0] shift_delay;
    reg  [17:0] log_magnitude_total;
    reg  [17:0] log_lag1_total;

    always @(posedge clk) begin
        shift_delay <= {shift_delay[9:0], shift};
        log_magnitude_total <= {1'b0, log_result} + {2'b00, shift_delay[14:10], 11'd0} - 18'd1474;
        log_lag1_total <= {1'b0, log_result} + {2'b00, shift_delay[14:10], 11'd0} - 18'd1427;
    end

    // Spread of the lag-1 estimate, at steps 32 and 34
    wire signed [18:0] total_wide = {2'b00, log_total1};
    wire signed [18:0] lag1_wide = {log_lag1_total[17], log_lag1_total};
    wire               spread_none = total_wide <= lag1_wide;
    wire [16:0] spread_diff = log_total1 - log_lag1_total[16:0];
    reg         spread_none1;
    reg         spread_none2;

    always @(posedge clk) begin
        spread <= spread_none ? 17'd0 : spread_diff;
        if (step[32]) begin
            spread_none1 <= spread_none;
        end
        if (step[34]) begin
            spread_none2 <= spread_none;
        end
    end

    // Correlation and width exponentials
    wire        exp_width = step[36] | step[38];
    wire [17:0] exp_operand = exp_width ? {2'b00, log_result[16:1]} + 18'd16556
                                        : log_magnitude_total - {half_sum1[16], half_sum1};
    wire [15:0] exp_result;

    dpe_exp2 u_exp2 (
        .clk     (clk),
        .operand (exp_operand),
        .result  (exp_result)
    );

    reg  [15:0] rho_trip1;
    reg  [15:0] rho_trip2;
    reg  [15:0] width_trip1;
    reg  [15:0] width_trip2;

    always @(posedge clk) begin
        if (step[36]) begin
            rho_trip1 <= exp_result;
        end
        if (step[38]) begin
            rho_trip2 <= exp_result;
        end
        if (step[39]) begin
            width_trip1 <= spread_none1 ? 16'd0 : exp_result;
        end
        if (step[41]) begin
            width_trip2 <= spread_none2 ? 16'd0 : exp_result;
        end
    end

    // Result beats, trip 1 first
    wire second_trip = ~ready[0];
    wire transfer = out_valid & out_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 2'b00;
        end else begin
            if (step[39]) begin
                ready[0] <= 1'b1;
            end else if (transfer & ready[0]) begin
                ready[0] <= 1'b0;
            end
            if (step[41]) begin
                ready[1] <= 1'b1;
            end else if (transfer & second_trip) begin
                ready[1] <= 1'b0;
            end
        end
    end

    assign out_valid = |ready;
    assign gate_finish = transfer & second_trip;

    assign out_data[15:0] = second_trip ? z_trip2 : z_trip1;
    assign out_data[31:16] = second_trip ? zdr_trip2 : zdr_trip1;
    assign out_data[47:32] = second_trip ? vel_trip2 : vel_trip1;
    assign out_data[63:48] = second_trip ? width_trip2 : width_trip1;
    assign out_data[79:64] = second_trip ? rho_trip2 : rho_trip1;
    assign out_data[95:80] = second_trip ? phidp_trip2 : phidp_trip1;
    assign out_data[99:96] = gate_flags;
    assign out_data[101:100] = second_trip ? floor_trip2 : floor_trip1;
    assign out_data[110:102] = 9'd0;
    assign out_data[111] = second_trip;
    assign out_data[127:112] = gate_seq;

endmodule
