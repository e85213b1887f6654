// Dwell store port: one pass-1 write and one pass-2 read a slot, read data registered
module dpe_dwell (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        write,
    input  wire [6:0]  write_addr,
    input  wire [63:0] write_data,
    input  wire        read,
    input  wire [6:0]  read_addr,
    output reg  [63:0] read_data
);

    wire [63:0] ram_rdata;

    dpe_sram_dwell u_dwell (
        .clk   (clk),
        .ce    (write | read),
        .we    (write),
        .addr  (write ? write_addr : read_addr),
        .wdata (write_data),
        .rdata (ram_rdata)
    );

    reg read_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read;
        end
    end

    always @(posedge clk) begin
        if (read_done) begin
            read_data <= ram_rdata;
        end
    end

endmodule
