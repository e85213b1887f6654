// Trip banks: four single-port SRAMs shared by the gate writes and the engine's
// reads. A read always takes its SRAM in the cycle it arrives, and a write waits
// in its SRAM's holding register for a cycle without a read. bank_done follows
// each trip-2 entry once both of its halves are in the SRAMs.
module dpe_banks (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         brd_req_valid,
    input  wire [7:0]   brd_req_addr,
    input  wire [1:0]   brd_req_sel,
    output reg  [127:0] brd_data,
    output reg          bank_done,
    output wire         entry_release,
    input  wire         trip1_store,
    input  wire [255:0] trip1_words,
    input  wire         trip2_store,
    input  wire [255:0] trip2_words
);

    // Request input register
    reg       request_valid;
    reg [7:0] request_addr;
    reg [1:0] request_sel;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= brd_req_valid;
        end
        request_addr <= brd_req_addr;
        request_sel <= brd_req_sel;
    end

    assign entry_release = request_valid & (request_sel == 2'd3);

    // Entry addresses, one gate at a time in each trip
    reg [7:0] trip1_entry;
    reg [7:0] trip2_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            trip1_entry <= 8'd0;
            trip2_entry <= 8'd0;
        end else begin
            if (trip1_store) begin
                trip1_entry <= trip1_entry + 8'd1;
            end
            if (trip2_store) begin
                trip2_entry <= trip2_entry + 8'd1;
            end
        end
    end

    // Holding registers, banks 0 to 3 in brd_req_sel order
    wire [3:0]   store = {trip2_store, trip2_store, trip1_store, trip1_store};
    wire [511:0] store_words = {trip2_words, trip1_words};
    wire [31:0]  store_entry = {trip2_entry, trip2_entry, trip1_entry, trip1_entry};

    wire [3:0]   read;
    reg  [3:0]   read_done;
    wire [3:0]   hold_valid;
    wire [3:0]   bank_ce;
    wire [3:0]   bank_we;
    wire [31:0]  bank_addr;
    wire [511:0] bank_wdata;
    wire [511:0] bank_rdata;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : port
            reg         hold_full;
            reg [7:0]   hold_addr;
            reg [127:0] hold_data;

            assign hold_valid[k] = hold_full;

            assign read[k] = request_valid & (request_sel == k);
            assign bank_ce[k] = read[k] | hold_valid[k];
            assign bank_we[k] = ~read[k] & hold_valid[k];
            assign bank_addr[8*k +: 8] = read[k] ? request_addr : hold_addr;
            assign bank_wdata[128*k +: 128] = hold_data;

            always @(posedge clk) begin
                if (!rst_n) begin
                    hold_full <= 1'b0;
                end else if (store[k]) begin
                    hold_full <= 1'b1;
                end else if (bank_we[k]) begin
                    hold_full <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (store[k]) begin
                    hold_addr <= store_entry[8*k +: 8];
                    hold_data <= store_words[128*k +: 128];
                end
            end
        end
    endgenerate

    dpe_sram_bank u_bank_t1_lo (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[7:0]),
        .wdata (bank_wdata[127:0]),
        .rdata (bank_rdata[127:0])
    );

    dpe_sram_bank u_bank_t1_hi (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[15:8]),
        .wdata (bank_wdata[255:128]),
        .rdata (bank_rdata[255:128])
    );

    dpe_sram_bank u_bank_t2_lo (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[23:16]),
        .wdata (bank_wdata[383:256]),
        .rdata (bank_rdata[383:256])
    );

    dpe_sram_bank u_bank_t2_hi (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[31:24]),
        .wdata (bank_wdata[511:384]),
        .rdata (bank_rdata[511:384])
    );

    // Returned beat, zero when nothing was read
    always @(posedge clk) begin
        if (!rst_n) begin
            read_done <= 4'd0;
        end else begin
            read_done <= read;
        end
    end

    always @(posedge clk) begin
        brd_data <= ({128{read_done[0]}} & bank_rdata[127:0])
                  | ({128{read_done[1]}} & bank_rdata[255:128])
                  | ({128{read_done[2]}} & bank_rdata[383:256])
                  | ({128{read_done[3]}} & bank_rdata[511:384]);
    end

    // Gate done once both trip-2 halves are written
    reg trip2_waiting;

    always @(posedge clk) begin
        if (!rst_n) begin
            trip2_waiting <= 1'b0;
            bank_done <= 1'b0;
        end else begin
            bank_done <= trip2_waiting & ~hold_valid[2] & ~hold_valid[3];
            if (trip2_store) begin
                trip2_waiting <= 1'b1;
            end else if (!hold_valid[2] && !hold_valid[3]) begin
                trip2_waiting <= 1'b0;
            end
        end
    end

endmodule
