// Normalization of the first-trip lag-1 sum for the Doppler vectoring
module dpe_doppler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire        load_half,
    input  wire [42:0] lag1_re,
    input  wire [42:0] lag1_im,
    input  wire        issue,
    output reg         pending,
    output reg         pending_half,
    output reg  [17:0] vector_x,
    output reg  [17:0] vector_y
);

    reg        loaded;
    reg        measured;
    reg        shifted;
    reg        half;
    reg [42:0] sum_re;
    reg [42:0] sum_im;
    reg [4:0]  shift;

    always @(posedge clk) begin
        if (!rst_n) begin
            loaded <= 1'b0;
            measured <= 1'b0;
            shifted <= 1'b0;
            pending <= 1'b0;
        end else begin
            loaded <= load;
            measured <= loaded;
            shifted <= measured;
            if (shifted) begin
                pending <= 1'b1;
            end else if (issue) begin
                pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (load) begin
            sum_re <= lag1_re;
            sum_im <= lag1_im;
            half <= load_half;
        end
    end

    // Smallest shift that brings the larger magnitude under 2^17. The
    // magnitudes are registered before the leading-one search.
    wire [42:0] magnitude_re = sum_re[42] ? -sum_re : sum_re;
    wire [42:0] magnitude_im = sum_im[42] ? -sum_im : sum_im;

    wire [42:0] larger_bits = magnitude_re | magnitude_im;

    reg [42:17] magnitude;

    always @(posedge clk) begin
        if (loaded) begin
            magnitude <= larger_bits[42:17];
        end
    end

    reg [4:0] needed;
    integer bit_index;

    always @(*) begin
        needed = 5'd0;
        for (bit_index = 17; bit_index < 43; bit_index = bit_index + 1) begin
            if (magnitude[bit_index]) begin
                needed = bit_index[4:0] - 5'd16;
            end
        end
    end

    always @(posedge clk) begin
        if (measured) begin
            shift <= needed;
        end
    end

    wire signed [42:0] signed_re = sum_re;
    wire signed [42:0] signed_im = sum_im;
    wire        [42:0] scaled_re = signed_re >>> shift;
    wire        [42:0] scaled_im = signed_im >>> shift;

    always @(posedge clk) begin
        if (shifted) begin
            vector_x <= scaled_re[17:0];
            vector_y <= scaled_im[17:0];
            pending_half <= half;
        end
    end

endmodule
