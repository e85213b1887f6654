// Sample input register, FIFO, credit return and reserved-entry count
module dpe_part_link (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        din_valid,
    input  wire        din_skip,
    input  wire [71:0] din_data,
    output reg         din_credit,
    output reg         head_valid,
    output wire        head_skip,
    output wire [71:0] head_data,
    input  wire        head_pop,
    input  wire        gate_opened,
    input  wire        entry_release
);

    localparam RESERVE_LIMIT = 9'd252;

    // Input register
    reg        arrival_valid;
    reg        arrival_skip;
    reg [71:0] arrival_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= din_valid;
        end
        arrival_skip <= din_skip;
        arrival_data <= din_data;
    end

    // FIFO
    reg [72:0] entry0;
    reg [72:0] entry1;
    reg [72:0] entry2;
    reg [72:0] entry3;
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  count;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (arrival_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (head_pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + {2'd0, arrival_valid} - {2'd0, head_pop};
        end
    end

    always @(posedge clk) begin
        if (arrival_valid) begin
            case (write_pointer)
                2'd0:    entry0 <= {arrival_skip, arrival_data};
                2'd1:    entry1 <= {arrival_skip, arrival_data};
                2'd2:    entry2 <= {arrival_skip, arrival_data};
                default: entry3 <= {arrival_skip, arrival_data};
            endcase
        end
    end

    // Head register. The slot decision sees the FIFO a cycle late, which is
    // harmless because it decides once a slot and pops take effect next cycle.
    reg [72:0] head;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= count != 3'd0;
        end
        case (read_pointer)
            2'd0:    head <= entry0;
            2'd1:    head <= entry1;
            2'd2:    head <= entry2;
            default: head <= entry3;
        endcase
    end

    assign head_skip = head[72];
    assign head_data = head[71:0];

    // Reserved entries, from a gate's opening to the engine's last beat of it
    reg [8:0] reserved;

    always @(posedge clk) begin
        if (!rst_n) begin
            reserved <= 9'd0;
        end else if (gate_opened && !entry_release) begin
            reserved <= reserved + 9'd1;
        end else if (entry_release && !gate_opened && reserved != 9'd0) begin
            reserved <= reserved - 9'd1;
        end
    end

    // Credits owed for consumed transfers, held back near a full bank
    reg [2:0] owed;
    wire      credit = owed != 3'd0 && reserved < RESERVE_LIMIT;

    always @(posedge clk) begin
        if (!rst_n) begin
            owed <= 3'd0;
            din_credit <= 1'b0;
        end else begin
            owed <= owed + {2'd0, head_pop} - {2'd0, credit};
            din_credit <= credit;
        end
    end

endmodule
