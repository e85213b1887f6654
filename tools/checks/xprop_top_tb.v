// Four-state start of the top: no control output unknown once the resets end
`timescale 1ns / 1ps

module xprop_top_tb;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n;
    reg          ring_rst_n;
    reg          smp_valid;
    reg  [71:0]  smp_data;
    wire         smp_ready;
    wire         res_valid;
    wire [127:0] res_data;
    reg          res_ready;
    reg  [519:0] pt_in;
    wire [519:0] pt_out;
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

    lovage_dpe dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .smp_valid      (smp_valid),
        .smp_data       (smp_data),
        .smp_ready      (smp_ready),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_ready      (res_ready),
        .pt_in          (pt_in),
        .pt_out         (pt_out),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Partition ports
    wire [7:0] part_credit = {dut.u_part7.din_credit, dut.u_part6.din_credit, dut.u_part5.din_credit,
                              dut.u_part4.din_credit, dut.u_part3.din_credit, dut.u_part2.din_credit,
                              dut.u_part1.din_credit, dut.u_part0.din_credit};
    wire [7:0] part_done = {dut.u_part7.bank_done, dut.u_part6.bank_done, dut.u_part5.bank_done,
                            dut.u_part4.bank_done, dut.u_part3.bank_done, dut.u_part2.bank_done,
                            dut.u_part1.bank_done, dut.u_part0.bank_done};
    wire [7:0] part_ring_valid = {dut.u_part7.ring_out_valid, dut.u_part6.ring_out_valid,
                                  dut.u_part5.ring_out_valid, dut.u_part4.ring_out_valid,
                                  dut.u_part3.ring_out_valid, dut.u_part2.ring_out_valid,
                                  dut.u_part1.ring_out_valid, dut.u_part0.ring_out_valid};
    wire [1023:0] part_brd_data = {dut.u_part7.brd_data, dut.u_part6.brd_data, dut.u_part5.brd_data,
                                   dut.u_part4.brd_data, dut.u_part3.brd_data, dut.u_part2.brd_data,
                                   dut.u_part1.brd_data, dut.u_part0.brd_data};

    wire [7:0] part_rst_n = {dut.u_part7.rst_n, dut.u_part6.rst_n, dut.u_part5.rst_n, dut.u_part4.rst_n,
                             dut.u_part3.rst_n, dut.u_part2.rst_n, dut.u_part1.rst_n, dut.u_part0.rst_n};
    wire [7:0] part_ring_rst_n = {dut.u_part7.ring_rst_n, dut.u_part6.ring_rst_n, dut.u_part5.ring_rst_n,
                                  dut.u_part4.ring_rst_n, dut.u_part3.ring_rst_n, dut.u_part2.ring_rst_n,
                                  dut.u_part1.ring_rst_n, dut.u_part0.ring_rst_n};

    // A partition's outputs are watched from the end of its own reset inputs,
    // which the top's synchronizers release a few cycles after the ports.
    reg       resets_applied = 1'b0;
    reg [7:0] part_core_low = 8'd0;
    reg [7:0] part_core_watch = 8'd0;
    reg [7:0] part_ring_low = 8'd0;
    reg [7:0] part_ring_watch = 8'd0;

    always @(negedge clk) begin
        if (resets_applied) begin
            part_core_low <= part_core_low | ~part_rst_n;
            part_core_watch <= part_core_watch | (part_core_low & part_rst_n);
        end
    end

    always @(negedge ring_clk) begin
        if (resets_applied) begin
            part_ring_low <= part_ring_low | ~part_ring_rst_n;
            part_ring_watch <= part_ring_watch | (part_ring_low & part_ring_rst_n);
        end
    end

    // Unknowns and activity
    reg     core_watch = 1'b0;
    reg     ring_watch = 1'b0;
    integer unknowns = 0;
    integer smp_ready_cycles = 0;
    integer res_valid_cycles = 0;
    integer credit_pulses = 0;
    integer done_pulses = 0;
    integer read_beats = 0;
    integer ring_out_cycles = 0;
    integer part_ring_cycles = 0;
    integer part;
    integer node;

    task report_unknown(input [8*16-1:0] name, input integer index);
        begin
            unknowns = unknowns + 1;
            if (unknowns <= 20 && index < 0) begin
                $display("xprop: %0s unknown at %0.3f ns", name, $realtime);
            end else if (unknowns <= 20) begin
                $display("xprop: u_part%0d.%0s unknown at %0.3f ns", index, name, $realtime);
            end
        end
    endtask

    always @(negedge clk) begin
        if (core_watch) begin
            if (smp_ready !== 1'b0 && smp_ready !== 1'b1) report_unknown("smp_ready", -1);
            if (res_valid !== 1'b0 && res_valid !== 1'b1) report_unknown("res_valid", -1);
            smp_ready_cycles = smp_ready_cycles + (smp_ready === 1'b1);
            res_valid_cycles = res_valid_cycles + (res_valid === 1'b1);
        end
        for (part = 0; part < 8; part = part + 1) begin
            if (part_core_watch[part]) begin
                if (part_credit[part] !== 1'b0 && part_credit[part] !== 1'b1) report_unknown("din_credit", part);
                if (part_done[part] !== 1'b0 && part_done[part] !== 1'b1) report_unknown("bank_done", part);
                if (^part_brd_data[part * 128 +: 128] === 1'bx) report_unknown("brd_data", part);
                if ((part_brd_data[part * 128 +: 128] != 128'd0) === 1'b1) read_beats = read_beats + 1;
                credit_pulses = credit_pulses + (part_credit[part] === 1'b1);
                done_pulses = done_pulses + (part_done[part] === 1'b1);
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_watch) begin
            if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) report_unknown("ring_out_valid", -1);
            ring_out_cycles = ring_out_cycles + (ring_out_valid === 1'b1);
        end
        for (node = 0; node < 8; node = node + 1) begin
            if (part_ring_watch[node]) begin
                if (part_ring_valid[node] !== 1'b0 && part_ring_valid[node] !== 1'b1) begin
                    report_unknown("ring_out_valid", node);
                end
                part_ring_cycles = part_ring_cycles + (part_ring_valid[node] === 1'b1);
            end
        end
    end

    // Stimulus
    integer seed = 7;
    integer cycles;
    integer count;
    integer gate;

    always @(negedge clk) begin
        pt_in <= {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                  $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                  $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
        if (core_watch) begin
            res_ready <= $random(seed);
        end
    end

    task send_sample(input start, input [6:0] pulse);
        begin
            @(negedge clk);
            smp_valid = 1'b1;
            smp_data = {start, pulse, $random(seed), $random(seed)};
            while (smp_ready !== 1'b1) @(negedge clk);
            @(negedge clk);
            smp_valid = 1'b0;
            smp_data = 72'bx;
            repeat ($unsigned($random(seed)) % 4) @(negedge clk);
        end
    endtask

    task ring_packet(input [7:0] hop, input read, input [7:0] address, input [7:0] data);
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = hop;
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
            cycles = 1500;
        end

        // Inputs unknown for three cycles, then both resets at their minimum lengths
        repeat (3) @(negedge clk);
        scan_en = 1'b0;
        scan_in = 9'd0;
        smp_valid = 1'b0;
        ring_in_valid = 1'b0;
        res_ready = 1'b0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        resets_applied = 1'b1;
        fork
            begin
                repeat (8) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
                core_watch = 1'b1;
            end
            begin
                repeat (4) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
                ring_watch = 1'b1;
            end
        join

        // Idle, then a few samples, ring packets and read-back
        repeat (200) @(negedge clk);
        fork
            begin
                for (gate = 0; gate < 8; gate = gate + 1) send_sample(1'b1, 7'd0);
                for (gate = 0; gate < 8; gate = gate + 1) send_sample(1'b0, 7'd1);
                for (gate = 0; gate < 8; gate = gate + 1) send_sample(1'b1, 7'd0);
            end
            begin
                ring_packet(8'd1, 1'b0, 8'h81, 8'h01);
                repeat (8) @(negedge ring_clk);
                ring_packet(8'd0, 1'b1, 8'h20, 8'h00);
                repeat (8) @(negedge ring_clk);
                ring_packet(8'd0, 1'b1, 8'h20, 8'h00);
            end
        join
        for (count = 0; count < cycles; count = count + 1) @(negedge clk);

        $display("xprop: smp_ready %0d, res_valid %0d, din_credit %0d, bank_done %0d, brd_data %0d cycles",
                 smp_ready_cycles, res_valid_cycles, credit_pulses, done_pulses, read_beats);
        $display("xprop: ring_out_valid %0d, partition ring_out_valid %0d ring cycles",
                 ring_out_cycles, part_ring_cycles);
        if (unknowns != 0) begin
            $display("XPROP FAIL: %0d unknown control outputs", unknowns);
        end else if (part_core_watch !== 8'hff || part_ring_watch !== 8'hff) begin
            $display("XPROP FAIL: the resets did not reach every partition (core %b, ring %b)",
                     part_core_watch, part_ring_watch);
        end else if (smp_ready_cycles == 0 || res_valid_cycles == 0 || credit_pulses == 0 || done_pulses == 0
                     || read_beats == 0 || ring_out_cycles == 0 || part_ring_cycles == 0) begin
            $display("XPROP FAIL: the traffic did not reach every control output");
        end else begin
            $display("XPROP PASS");
        end
        $finish;
    end

endmodule
