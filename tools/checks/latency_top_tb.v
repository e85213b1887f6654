// Pass-through and bank read latency in the top's netlist
`timescale 1ns / 1ps

module latency_top_tb;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n;
    reg          ring_rst_n;
    reg          smp_valid;
    reg  [71:0]  smp_data;
    wire         smp_ready;
    wire         res_valid;
    wire [127:0] res_data;
    reg  [519:0] pt_in;
    wire [519:0] pt_out;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire [8:0]   scan_out;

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
        .res_ready      (1'b1),
        .pt_in          (pt_in),
        .pt_out         (pt_out),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    // Partition pins
    wire [7:0] pin_request = {dut.u_part7.brd_req_valid, dut.u_part6.brd_req_valid, dut.u_part5.brd_req_valid,
                              dut.u_part4.brd_req_valid, dut.u_part3.brd_req_valid, dut.u_part2.brd_req_valid,
                              dut.u_part1.brd_req_valid, dut.u_part0.brd_req_valid};
    wire [1023:0] pin_data = {dut.u_part7.brd_data, dut.u_part6.brd_data, dut.u_part5.brd_data,
                              dut.u_part4.brd_data, dut.u_part3.brd_data, dut.u_part2.brd_data,
                              dut.u_part1.brd_data, dut.u_part0.brd_data};

    integer cycle = 0;

    always @(negedge clk) begin
        cycle <= cycle + 1;
    end

    // Pass-through: pt_out must equal pt_in of three cycles before, bit for bit
    reg  [519:0] sent [0:3];
    reg          pt_watch = 1'b0;
    reg          pt_sending = 1'b0;
    integer      pt_cycles = 0;
    integer      pt_errors = 0;
    integer      pt_step = 0;
    integer      bit_index;
    integer      seed = 5;

    always @(negedge clk) begin
        if (pt_watch && pt_sending) begin
            pt_cycles = pt_cycles + 1;
            if (pt_out !== sent[(pt_step + 1) % 4]) begin
                pt_errors = pt_errors + 1;
                if (pt_errors <= 10) begin
                    for (bit_index = 0; bit_index < 520; bit_index = bit_index + 1) begin
                        if (pt_out[bit_index] !== sent[(pt_step + 1) % 4][bit_index]) begin
                            $display("latency: pt_out[%0d] is %b in cycle %0d, pt_in[%0d] was %b three cycles before",
                                     bit_index, pt_out[bit_index], cycle, bit_index, sent[(pt_step + 1) % 4][bit_index]);
                        end
                    end
                end
            end
        end
        if (pt_sending) begin
            if (pt_step < 520) begin
                pt_in = 520'd1 << pt_step;
            end else begin
                pt_in = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                         $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                         $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
            end
            sent[pt_step % 4] = pt_in;
            pt_step = pt_step + 1;
            pt_watch = pt_step >= 3;
        end
    end

    // Bank reads: the first request of each partition from the engine's register,
    // at the partition's pins and back in the engine's beat register
    integer request_cycle [0:7];
    integer pin_request_cycle [0:7];
    integer pin_data_cycle [0:7];
    integer beat_cycle [0:7];
    reg [127:0] returned [0:7];
    integer part;
    integer measured = 0;

    initial begin
        for (part = 0; part < 8; part = part + 1) begin
            request_cycle[part] = -1;
            pin_request_cycle[part] = -1;
            pin_data_cycle[part] = -1;
            beat_cycle[part] = -1;
        end
    end

    always @(negedge clk) begin
        for (part = 0; part < 8; part = part + 1) begin
            if (request_cycle[part] < 0 && latency_probes.request[part] === 1'b1) begin
                request_cycle[part] = cycle;
            end
            if (request_cycle[part] >= 0 && pin_request_cycle[part] < 0 && pin_request[part] === 1'b1) begin
                pin_request_cycle[part] = cycle;
            end
            if (pin_request_cycle[part] >= 0 && pin_data_cycle[part] < 0 && (|pin_data[part * 128 +: 128]) === 1'b1) begin
                pin_data_cycle[part] = cycle;
                returned[part] = pin_data[part * 128 +: 128];
            end
            if (pin_data_cycle[part] >= 0 && beat_cycle[part] < 0 && (|latency_probes.beat) === 1'b1) begin
                beat_cycle[part] = cycle;
                measured = measured + 1;
                if (latency_probes.beat !== returned[part]) begin
                    $display("latency: u_part%0d returned %h at its pins, the engine registered %h",
                             part, returned[part], latency_probes.beat);
                    beat_cycle[part] = -2;
                end
            end
        end
    end

    // Samples: one group of short gates, closed by the next group's starts
    integer gate;

    task send_sample(input start, input [6:0] pulse);
        begin
            @(negedge clk);
            smp_valid = 1'b1;
            smp_data = {start, pulse, $random(seed), $random(seed)};
            while (smp_ready !== 1'b1) @(negedge clk);
            @(negedge clk);
            smp_valid = 1'b0;
        end
    endtask

    initial begin
        #50000;
        $display("LATENCY FAIL: the run did not finish within 50 us");
        $finish;
    end

    integer failures = 0;

    initial begin
        smp_valid = 1'b0;
        smp_data = 72'd0;
        pt_in = 520'd0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        if (latency_probes.request !== 8'd0) begin
            $display("latency: the engine's request register reads %b after reset, not zero", latency_probes.request);
        end
        pt_sending = 1'b1;

        for (gate = 0; gate < 8; gate = gate + 1) send_sample(1'b1, 7'd0);
        for (gate = 0; gate < 8; gate = gate + 1) send_sample(1'b0, 7'd1);
        for (gate = 0; gate < 8; gate = gate + 1) send_sample(1'b1, 7'd0);
        while (measured < 8 || pt_step < 600) @(negedge clk);
        pt_sending = 1'b0;

        $display("latency: pass-through, %0d cycles checked (520 walking ones, then random words), %0d wrong",
                 pt_cycles, pt_errors);
        if (pt_errors != 0 || pt_cycles < 580) failures = failures + 1;
        for (part = 0; part < 8; part = part + 1) begin
            $display("latency: u_part%0d, request in cycle %0d, at its pins +%0d, data at its pins +%0d, in the engine +%0d",
                     part, request_cycle[part], pin_request_cycle[part] - request_cycle[part],
                     pin_data_cycle[part] - request_cycle[part], beat_cycle[part] - request_cycle[part]);
            if (request_cycle[part] < 0 || beat_cycle[part] < 0
                || pin_data_cycle[part] - pin_request_cycle[part] != 3
                || beat_cycle[part] - request_cycle[part] != 8) begin
                failures = failures + 1;
            end
        end
        if (failures == 0) begin
            $display("LATENCY PASS");
        end else begin
            $display("LATENCY FAIL: %0d of 9 measurements off", failures);
        end
        $finish;
    end

endmodule
