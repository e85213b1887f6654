// Top ring registers: noise settings, calibration offsets and status
module dpe_top_regs (
    input  wire        clk,
    input  wire        cfg_rst_n,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [7:0]  reg_wdata,
    output reg  [7:0]  reg_rdata,
    input  wire        misaligned_event,
    output wire [31:0] noise_h1,
    output wire [31:0] noise_v1,
    output wire [31:0] noise_h2,
    output wire [31:0] noise_v2,
    output wire [15:0] z_offset,
    output wire [15:0] zdr_offset,
    output wire [15:0] phidp_offset
);

    localparam SETTING_BYTES = 22;
    localparam STATUS_ADDR = 8'h20;

    integer index;

    reg [7:0] setting [0:SETTING_BYTES-1];
    reg       misaligned;

    wire setting_addr = reg_addr < SETTING_BYTES;
    wire status_addr = reg_addr == STATUS_ADDR;

    // Writes
    always @(posedge clk) begin
        if (!cfg_rst_n) begin
            misaligned <= 1'b0;
            for (index = 0; index < SETTING_BYTES; index = index + 1) begin
                setting[index] <= 8'd0;
            end
        end else begin
            if (reg_write && setting_addr) begin
                setting[reg_addr[4:0]] <= reg_wdata;
            end

            if (misaligned_event) begin
                misaligned <= 1'b1;
            end else if (reg_write && status_addr) begin
                misaligned <= 1'b0;
            end
        end
    end

    // Reads
    always @(*) begin
        if (setting_addr) begin
            reg_rdata = setting[reg_addr[4:0]];
        end else if (status_addr) begin
            reg_rdata = {7'd0, misaligned};
        end else begin
            reg_rdata = 8'd0;
        end
    end

    // Little-endian fields
    assign noise_h1 = {setting[3], setting[2], setting[1], setting[0]};
    assign noise_v1 = {setting[7], setting[6], setting[5], setting[4]};
    assign noise_h2 = {setting[11], setting[10], setting[9], setting[8]};
    assign noise_v2 = {setting[15], setting[14], setting[13], setting[12]};
    assign z_offset = {setting[17], setting[16]};
    assign zdr_offset = {setting[19], setting[18]};
    assign phidp_offset = {setting[21], setting[20]};

endmodule
