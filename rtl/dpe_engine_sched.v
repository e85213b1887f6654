// Engine read scheduler.
// Gate k is read from partition k mod 8 at entry (k / 8) mod 256 as four beats on
// consecutive cycles, once that partition's count of bank_done pulses shows the gate
// stored. One gate is in the engine at a time, and the next is read only after the last
// result beat of the previous one has left, so the result stage never overflows.
module dpe_engine_sched (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  done,
    input  wire        gate_finish,
    output reg  [7:0]  req_valid,
    output reg  [7:0]  req_addr,
    output reg  [1:0]  req_sel,
    output reg         gate_start,
    output reg  [15:0] gate_seq
);

    // Stored gates per partition
    reg  [7:0]  done_q;
    wire [71:0] done_counts;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_q <= 8'd0;
        end else begin
            done_q <= done;
        end
    end

    genvar partition;
    generate
        for (partition = 0; partition < 8; partition = partition + 1) begin : stored_gates
            reg [8:0] count;

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 9'd0;
                end else if (done_q[partition]) begin
                    count <= count + 9'd1;
                end
            end

            assign done_counts[partition*9 +: 9] = count;
        end
    endgenerate

    // Next gate
    // The counts wrap at 512 gates a partition, which is safe because no partition holds
    // more than 256 gates that the engine has not read.
    wire [2:0] next_partition = gate_seq[2:0];
    wire [8:0] partition_reads = gate_seq[11:3];
    wire       stored = done_counts[next_partition*9 +: 9] != partition_reads;

    reg        busy;
    wire       issue = !busy && stored;

    // Requests
    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= 8'd0;
            req_addr <= 8'd0;
            req_sel <= 2'd0;
            gate_start <= 1'b0;
            busy <= 1'b0;
            gate_seq <= 16'd0;
        end else begin
            gate_start <= issue;

            if (issue) begin
                req_valid <= 8'd1 << next_partition;
                req_addr <= gate_seq[10:3];
                req_sel <= 2'd0;
                busy <= 1'b1;
            end else if (req_sel == 2'd3) begin
                req_valid <= 8'd0;
            end else if (|req_valid) begin
                req_sel <= req_sel + 2'd1;
            end

            if (gate_finish) begin
                busy <= 1'b0;
                gate_seq <= gate_seq + 16'd1;
            end
        end
    end

endmodule
