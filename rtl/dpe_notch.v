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

    // Sum of the weighted taps, halved
    function [19:0] total;
        input [62:0] terms;
        reg   [21:0] sum;
        begin
            sum = {terms[20], terms[20:0]} + {terms[41], terms[41:21]} + {terms[62], terms[62:42]};
            total = sum[20:1];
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

    always @(posedge clk) begin
        if (strobe_h) begin
            history1_h <= sample;
            history2_h <= previous;
        end
        if (strobe_v) begin
            history1_v <= sample;
            history2_v <= previous;
        end
    end

    // Weighted taps, then their sum a cycle later
    reg [62:0] terms_x;
    reg [62:0] terms_y;
    reg        sum_h;
    reg        sum_v;

    always @(posedge clk) begin
        sum_h <= strobe_h;
        sum_v <= strobe_v;
        if (strobe_h || strobe_v) begin
            terms_x <= {weighted(older[17:0], tap2, 1'b0), weighted(previous[17:0], tap1, 1'b1), weighted(sample[17:0], tap0, 1'b0)};
            terms_y <= {weighted(older[35:18], tap2, 1'b0), weighted(previous[35:18], tap1, 1'b1), weighted(sample[35:18], tap0, 1'b0)};
        end
    end

    always @(posedge clk) begin
        if (sum_h) begin
            out_h <= {total(terms_y), total(terms_x)};
        end
        if (sum_v) begin
            out_v <= {total(terms_y), total(terms_x)};
        end
    end

endmodule
