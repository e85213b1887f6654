// Sample distributor. Accepted samples wait in a four-entry buffer and are sent
// in stream order to partition next, against that partition's credits. A sample
// with start that begins a new group first sends empty gates (din_skip) to the
// partitions that have had no start in the current group, then goes to
// partition 0. After a core reset, samples are dropped until the first group start.
module dpe_distributor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp_valid,
    input  wire [71:0] smp_data,
    output reg         smp_ready,
    input  wire [7:0]  credit_return,
    output reg  [7:0]  din_valid,
    output reg         din_skip,
    output reg  [71:0] din_data,
    output reg         misaligned_event
);

    // Input registers
    reg        in_valid;
    reg [71:0] in_data;
    reg        ready_seen;

    always @(posedge clk) begin
        in_valid <= smp_valid;
        in_data <= smp_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= smp_ready;
        end
    end

    wire accepted = in_valid & ready_seen;

    // Sample buffer
    reg [71:0] entry [0:3];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  count;

    wire        has_head = count != 3'd0;
    wire [71:0] head = entry[read_pointer];
    wire        head_start = head[71];

    // smp_ready counts the sample in the input register and one that may arrive
    // in this cycle, because smp_valid reaches the buffer two edges after it is offered.
    wire [2:0] committed = count + {2'd0, accepted} + {2'd0, smp_ready};

    always @(posedge clk) begin
        if (accepted) begin
            entry[write_pointer] <= in_data;
        end
    end

    // Group and credit state
    reg [2:0] next;
    reg [7:0] started;
    reg       previous_start;
    reg       aligned;
    reg       skipped;
    wire [7:0] has_credit;

    // Dispatch decision
    wire       group_start = head_start & (~previous_start | started[next] | ~aligned);
    wire       need_skips = (started != 8'd0) & (started != 8'hFF);
    wire       skipping = has_head & group_start & need_skips;
    wire [7:0] skip_send = skipping ? (~started & has_credit) : 8'd0;
    wire       drop = ~head_start & ~aligned;
    wire [2:0] target = group_start ? 3'd0 : next;
    wire       target_credit = group_start ? has_credit[0] : has_credit[next];
    wire       send = has_head & ~drop & ~skipping & target_credit;
    wire       pop = has_head & (drop | send);
    wire [7:0] sample_send = send ? (8'd1 << target) : 8'd0;
    wire [7:0] sent = skip_send | sample_send;

    // Both outcomes of the late pop and send decisions are formed ahead of them
    wire [2:0] count_if_kept = count + {2'd0, accepted};
    wire [2:0] count_if_pop = count_if_kept - 3'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            smp_ready <= 1'b0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            next <= 3'd0;
            started <= 8'd0;
            previous_start <= 1'b0;
            aligned <= 1'b0;
            skipped <= 1'b0;
            din_valid <= 8'd0;
            din_skip <= 1'b0;
            misaligned_event <= 1'b0;
        end else begin
            smp_ready <= committed < 3'd4;

            if (accepted) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
                previous_start <= head_start;
            end
            count <= pop ? count_if_pop : count_if_kept;

            if (skipping) begin
                started <= started | skip_send;
                skipped <= skipped | (skip_send != 8'd0);
            end else if (send && group_start) begin
                started <= 8'd1;
                next <= 3'd1;
                aligned <= 1'b1;
                skipped <= 1'b0;
            end else if (send) begin
                started[next] <= started[next] | head_start;
                next <= next + 3'd1;
            end

            misaligned_event <= send & group_start & ((next != 3'd0) | skipped);

            din_valid <= sent;
            din_skip <= skipping;
        end
    end

    // Credits, four a partition
    genvar part;

    generate
        for (part = 0; part < 8; part = part + 1) begin : g_credit
            reg  [2:0] credit;
            wire [2:0] credit_if_kept = credit + {2'd0, credit_return[part]};
            wire [2:0] credit_if_sent = credit_if_kept - 3'd1;

            always @(posedge clk) begin
                if (!rst_n) begin
                    credit <= 3'd4;
                end else begin
                    credit <= sent[part] ? credit_if_sent : credit_if_kept;
                end
            end

            assign has_credit[part] = credit != 3'd0;
        end
    endgenerate

    always @(posedge clk) begin
        din_data <= head;
    end

endmodule
