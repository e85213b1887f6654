// One hop of the configuration ring. Every byte is registered and passed on,
// with the hop count decremented. A packet that arrives with hop count 0 while
// the node is free is taken: its taken bit is set, a read gets the value of the
// previous read, and the access is handed to clk through a four-phase request
// and acknowledge with the address and data held in ring_clk registers.
module dpe_ring_node (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire       ring_in_valid,
    input  wire [7:0] ring_in_data,
    output reg        ring_out_valid,
    output reg  [7:0] ring_out_data,
    input  wire       clk,
    input  wire       cfg_rst_n,
    output reg        reg_write,
    output reg        reg_read,
    output wire [7:0] reg_addr,
    output wire [7:0] reg_wdata,
    input  wire [7:0] reg_rdata
);

    reg  [1:0] byte_index;
    reg        taking;
    reg        request;
    reg        access_read;
    reg  [7:0] access_addr;
    reg  [7:0] access_data;
    reg  [7:0] read_value;
    reg  [7:0] core_read_value;
    reg        acknowledge;
    reg        armed;
    reg  [7:0] next_byte;
    wire       acknowledge_ring;
    wire       core_ready_ring;
    wire       request_core;

    // Crossings
    dpe_sync u_ack_sync (
        .clk (ring_clk),
        .d   (acknowledge),
        .q   (acknowledge_ring)
    );

    dpe_sync u_core_reset_sync (
        .clk (ring_clk),
        .d   (cfg_rst_n),
        .q   (core_ready_ring)
    );

    dpe_sync u_req_sync (
        .clk (clk),
        .d   (request),
        .q   (request_core)
    );

    // Take rule
    wire busy = taking | request | acknowledge_ring;
    wire hop_zero = ring_in_data == 8'd0;
    wire take = ring_in_valid & (byte_index == 2'd0) & hop_zero & ~busy & core_ready_ring;
    wire last_byte = ring_in_valid & (byte_index == 2'd3);

    // Outgoing byte
    always @(*) begin
        case (byte_index)
            2'd0: next_byte = ring_in_data - 8'd1;
            2'd1: next_byte = {ring_in_data[7] | taking, ring_in_data[6:0]};
            2'd2: next_byte = ring_in_data;
            default: next_byte = (taking & access_read) ? read_value : ring_in_data;
        endcase
    end

    // Ring side
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
            byte_index <= 2'd0;
            taking <= 1'b0;
            request <= 1'b0;
            read_value <= 8'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data <= next_byte;

            if (ring_in_valid) begin
                byte_index <= byte_index + 2'd1;
            end else begin
                byte_index <= 2'd0;
            end

            if (take) begin
                taking <= 1'b1;
            end else if (!ring_in_valid || last_byte) begin
                taking <= 1'b0;
            end

            if (taking && last_byte) begin
                request <= 1'b1;
            end else if (acknowledge_ring) begin
                request <= 1'b0;
            end

            if (request && acknowledge_ring && access_read) begin
                read_value <= core_read_value;
            end
        end
    end

    // Held access, stable from request to acknowledge
    always @(posedge ring_clk) begin
        if (taking && ring_in_valid) begin
            if (byte_index == 2'd1) begin
                access_read <= ring_in_data[0];
            end
            if (byte_index == 2'd2) begin
                access_addr <= ring_in_data;
            end
            if (byte_index == 2'd3) begin
                access_data <= ring_in_data;
            end
        end
    end

    assign reg_addr = access_addr;
    assign reg_wdata = access_data;

    // Core side. After a ring reset the core side can leave reset before the ring
    // side has dropped a request from before the reset, so we wait until the
    // request has been seen low once.
    wire start = request_core & armed & ~acknowledge & ~reg_write & ~reg_read;

    always @(posedge clk) begin
        if (!cfg_rst_n) begin
            armed <= 1'b0;
            reg_write <= 1'b0;
            reg_read <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (!request_core) begin
                armed <= 1'b1;
            end

            reg_write <= start & ~access_read;
            reg_read <= start & access_read;

            if (reg_write || reg_read) begin
                acknowledge <= 1'b1;
            end else if (!request_core) begin
                acknowledge <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (reg_read) begin
            core_read_value <= reg_rdata;
        end
    end

endmodule
