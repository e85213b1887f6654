// Four-state start of one partition: no control output unknown once its resets end
`timescale 1ns / 1ps

module xprop_part_tb;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n;
    reg          cfg_rst_n;
    reg          ring_rst_n;
    reg          din_valid;
    reg          din_skip;
    reg  [71:0]  din_data;
    wire         din_credit;
    reg          brd_req_valid;
    reg  [7:0]   brd_req_addr;
    reg  [1:0]   brd_req_sel;
    wire [127:0] brd_data;
    wire         bank_done;
    reg          ring_in_valid;
    reg  [7:0]   ring_in_data;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    reg          scan_en;
    reg  [8:0]   scan_in;
    wire [8:0]   scan_out;

    // Clocks, 941 ps and 10 ns, unrelated
    always begin
        #0.470 clk = 1'b1;
        #0.471 clk = 1'b0;
    end

    initial begin
        #0.3;
        forever #5 ring_clk = ~ring_clk;
    end

    dpe_part dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .ring_rst_n     (ring_rst_n),
        .din_valid      (din_valid),
        .din_skip       (din_skip),
        .din_data       (din_data),
        .din_credit     (din_credit),
        .brd_req_valid  (brd_req_valid),
        .brd_req_addr   (brd_req_addr),
        .brd_req_sel    (brd_req_sel),
        .brd_data       (brd_data),
        .bank_done      (bank_done),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Unknowns and activity
    reg     core_watch = 1'b0;
    reg     ring_watch = 1'b0;
    integer unknowns = 0;
    integer credit_pulses = 0;
    integer done_pulses = 0;
    integer read_beats = 0;
    integer ring_out_cycles = 0;

    task report_unknown(input [8*16-1:0] name);
        begin
            unknowns = unknowns + 1;
            if (unknowns <= 20) begin
                $display("xprop: %0s unknown at %0.3f ns", name, $realtime);
            end
        end
    endtask

    always @(negedge clk) begin
        if (core_watch) begin
            if (din_credit !== 1'b0 && din_credit !== 1'b1) report_unknown("din_credit");
            if (bank_done !== 1'b0 && bank_done !== 1'b1) report_unknown("bank_done");
            if (^brd_data === 1'bx) report_unknown("brd_data");
            credit_pulses = credit_pulses + (din_credit === 1'b1);
            done_pulses = done_pulses + (bank_done === 1'b1);
            read_beats = read_beats + ((brd_data != 128'd0) === 1'b1);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_watch) begin
            if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) report_unknown("ring_out_valid");
            ring_out_cycles = ring_out_cycles + (ring_out_valid === 1'b1);
        end
    end

    // Transfers against four credits, as the distributor sends them
    integer seed = 11;
    integer credits = 0;
    integer cycles;
    integer count;
    integer sample;
    integer beat;
    integer gates_done = 0;

    always @(negedge clk) begin
        if (core_watch && din_credit === 1'b1) begin
            credits = credits + 1;
        end
        if (core_watch && bank_done === 1'b1) begin
            gates_done = gates_done + 1;
        end
    end

    task send_sample(input start, input [6:0] pulse);
        begin
            @(negedge clk);
            while (credits == 0) @(negedge clk);
            credits = credits - 1;
            din_valid = 1'b1;
            din_skip = 1'b0;
            din_data = {start, pulse, $random(seed), $random(seed)};
            @(negedge clk);
            din_valid = 1'b0;
            din_skip = 1'bx;
            din_data = 72'bx;
            repeat ($unsigned($random(seed)) % 4) @(negedge clk);
        end
    endtask

    task ring_packet(input read, input [7:0] address, input [7:0] data);
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = 8'd0;
            @(negedge ring_clk);
            ring_in_data = {7'd0, read};
            @(negedge ring_clk);
            ring_in_data = address;
            @(negedge ring_clk);
            ring_in_data = data;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = 8'bx;
        end
    endtask

    // Watchdog
    initial begin
        #20000;
        $display("XPROP FAIL: the run did not finish within 20000 ns");
        $finish;
    end

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 1000;
        end

        // Inputs unknown for three cycles, then every reset at its minimum length
        repeat (3) @(negedge clk);
        scan_en = 1'b0;
        scan_in = 9'd0;
        din_valid = 1'b0;
        brd_req_valid = 1'b0;
        ring_in_valid = 1'b0;
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
            begin
                repeat (8) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
                credits = 4;
                core_watch = 1'b1;
            end
            begin
                repeat (38) @(posedge clk);
                @(negedge clk);
                cfg_rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
                ring_watch = 1'b1;
            end
        join

        // Idle, then two short gates, a settings write and the engine's reads
        repeat (200) @(negedge clk);
        fork
            begin
                send_sample(1'b1, 7'd0);
                for (sample = 1; sample < 4; sample = sample + 1) send_sample(1'b0, sample[6:0]);
                send_sample(1'b1, 7'd0);
                send_sample(1'b0, 7'd1);
                send_sample(1'b1, 7'd0);
            end
            begin
                ring_packet(1'b0, 8'h81, 8'h01);
                repeat (8) @(negedge ring_clk);
                ring_packet(1'b1, 8'h88, 8'h00);
            end
        join
        while (gates_done < 2) @(negedge clk);
        for (count = 0; count < 2; count = count + 1) begin
            for (beat = 0; beat < 4; beat = beat + 1) begin
                @(negedge clk);
                brd_req_valid = 1'b1;
                brd_req_addr = count;
                brd_req_sel = beat;
            end
            @(negedge clk);
            brd_req_valid = 1'b0;
            brd_req_addr = 8'bx;
            brd_req_sel = 2'bx;
        end
        for (count = 0; count < cycles; count = count + 1) @(negedge clk);

        $display("xprop: din_credit %0d, bank_done %0d, brd_data %0d cycles, ring_out_valid %0d ring cycles",
                 credit_pulses, done_pulses, read_beats, ring_out_cycles);
        if (unknowns != 0) begin
            $display("XPROP FAIL: %0d unknown control outputs", unknowns);
        end else if (credit_pulses == 0 || done_pulses == 0 || read_beats == 0 || ring_out_cycles == 0) begin
            $display("XPROP FAIL: the traffic did not reach every control output");
        end else begin
            $display("XPROP PASS");
        end
        $finish;
    end

endmodule
