// Partition settings on the ring node's core side: code table, notch taps and
// status. Each code entry has its own clock gate, opened by a write to it or by
// the ring reset. Settings writes and the ring reset mark the gates in flight.
module dpe_settings (
    input  wire       clk,
    input  wire       cfg_rst_n,
    input  wire       scan_en,
    input  wire       reg_write,
    input  wire [7:0] reg_addr,
    input  wire [7:0] reg_wdata,
    output reg  [7:0] reg_rdata,
    input  wire       orphan,
    input  wire [6:0] code_addr,
    output wire [7:0] code_data,
    output reg  [2:0] tap0,
    output reg  [2:0] tap1,
    output reg  [2:0] tap2,
    output wire       settings_mark
);

    localparam ADDR_TAP0 = 8'h80;
    localparam ADDR_TAP1 = 8'h81;
    localparam ADDR_TAP2 = 8'h82;
    localparam ADDR_STATUS = 8'h88;

    wire code_write = reg_write & ~reg_addr[7];
    wire tap_write = reg_write & (reg_addr == ADDR_TAP0 || reg_addr == ADDR_TAP1 || reg_addr == ADDR_TAP2);

    assign settings_mark = code_write | tap_write | ~cfg_rst_n;

    // Code table. The gated entries take zero from a copy of the reset that
    // ends one cycle late, so that the last gated edge of a reset never races
    // the reset register in simulation.
    reg clearing;

    always @(posedge clk) begin
        clearing <= ~cfg_rst_n;
    end

    wire [7:0]    entry_data = clearing ? 8'd0 : reg_wdata;
    wire [1023:0] table_flat;

    genvar i;
    generate
        for (i = 0; i < 128; i = i + 1) begin : entry
            wire       gated_clk;
            reg  [7:0] phase;

            dpe_clock_gate u_gate (
                .clk         (clk),
                .enable      ((code_write && reg_addr[6:0] == i) || !cfg_rst_n),
                .test_enable (scan_en),
                .gclk        (gated_clk)
            );

            always @(posedge gated_clk) begin
                phase <= entry_data;
            end

            assign table_flat[8*i +: 8] = phase;
        end
    endgenerate

    assign code_data = table_flat[8*code_addr +: 8];

    // Notch taps, bypass after reset
    always @(posedge clk) begin
        if (!cfg_rst_n) begin
            tap0 <= 3'b010;
            tap1 <= 3'b000;
            tap2 <= 3'b000;
        end else if (reg_write) begin
            if (reg_addr == ADDR_TAP0) begin
                tap0 <= reg_wdata[2:0];
            end
            if (reg_addr == ADDR_TAP1) begin
                tap1 <= reg_wdata[2:0];
            end
            if (reg_addr == ADDR_TAP2) begin
                tap2 <= reg_wdata[2:0];
            end
        end
    end

    // Status: a new orphan wins over a clearing write
    reg orphan_seen;

    always @(posedge clk) begin
        if (!cfg_rst_n) begin
            orphan_seen <= 1'b0;
        end else if (orphan) begin
            orphan_seen <= 1'b1;
        end else if (reg_write && reg_addr == ADDR_STATUS) begin
            orphan_seen <= 1'b0;
        end
    end

    // Read back
    always @(*) begin
        case (reg_addr)
            ADDR_TAP0:   reg_rdata = {5'd0, tap0};
            ADDR_TAP1:   reg_rdata = {5'd0, tap1};
            ADDR_TAP2:   reg_rdata = {5'd0, tap2};
            ADDR_STATUS: reg_rdata = {7'd0, orphan_seen};
            default:     reg_rdata = reg_addr[7] ? 8'd0 : table_flat[8*reg_addr[6:0] +: 8];
        endcase
    end

endmodule
