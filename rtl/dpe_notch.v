// Pulse-domain notch on the pass-2 samples, H and V on alternate cycles
module dpe_notch (
    input  wire        clk,
    input  wire        strobe_h,
    input  wire        strobe_v,
    input  wire        first,
    input  wire [2:0]  tap0,
    input  wire [2:0]  tap1,
    input  wire [2:0]  tap2,
    input  wire [17:0] in_x,
    input  wire [17:0] in_y,
    output reg  [39:0] out_h,
    output reg  [39:0] out_v
);

    // Tap weight times a sample: code 3 is 4 on the centre tap and 2 elsewhere
    function [20:0] weighted;
        input [17:0] value;
        input [2:0]  tap;
        input        centre;
        reg   [20:0] extended;
        reg   [20:0] magnitude;
        begin
            extended = {{3{value[17]}}, value};
            case (tap[1:0])
                2'd0:    magnitude = 21'd0;
                2'd1:    magnitude = extended;
                2'd2:    magnitude = extended << 1;
                default: magnitude = centre ? extended << 2 : extended << 1;
            endcase
            weighted = tap[2] ? -magnitude : magnitude;
        end
    endfunction

    function [19:0] filter;
        input [17:0] current;
        input [17:0] previous;
        input [17:0] older;
        input [2:0]  weight0;
        input [2:0]  weight1;
        input [2:0]  weight2;
        reg   [20:0] term0;
        reg   [20:0] term1;
        reg   [20:0] term2;
        reg   [21:0] sum;
        begin
            term0 = weighted(current, weight0, 1'b0);
            term1 = weighted(previous, weight1, 1'b1);
            term2 = weighted(older, weight2, 1'b0);
            sum = {term0[20], term0} + {term1[20], term1} + {term2[20], term2};
            filter = sum[20:1];
        end
    endfunction

    // History per polarization, seeded with the first sample
    reg  [35:0] history1_h;
    reg  [35:0] history2_h;
    reg  [35:0] history1_v;
    reg  [35:0] history2_v;

    wire [35:0] sample = {in_y, in_x};
    wire [35:0] previous = first ? sample : (strobe_h ? history1_h : history1_v);
    wire [35:0] older = first ? sample : (strobe_h ? history2_h : history2_v);

    wire [19:0] filtered_x = filter(sample[17:0], previous[17:0], older[17:0], tap0, tap1, tap2);
    wire [19:0] filtered_y = filter(sample[35:18], previous[35:18], older[35:18], tap0, tap1, tap2);

    always @(posedge clk) begin
        if (strobe_h) begin
            out_h <= {filtered_y, filtered_x};
            history1_h <= sample;
            history2_h <= previous;
        end
        if (strobe_v) begin
            out_v <= {filtered_y, filtered_x};
            history1_v <= sample;
            history2_v <= previous;
        end
    end

endmodule
