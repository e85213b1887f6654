// Slot sequencer of the partition. Every SAMPLE_CYCLES cycles it takes one
// transfer from the FIFO for pass 1 and one dwell sample of an earlier gate for
// pass 2, and records each decision as a slot token. Tokens shift once a slot,
// and every later step of the datapath fires at a fixed slot and phase after
// the decision, read from the token that has reached that stage.
module dpe_part_sequencer #(
    parameter SAMPLE_CYCLES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        settings_mark,

    input  wire        head_valid,
    input  wire        head_skip,
    input  wire [71:0] head_data,
    output reg         head_pop,
    output reg         gate_opened,
    output reg         orphan,

    output reg  [6:0]  code_addr,
    input  wire [7:0]  code_data,

    output reg         dwell_write,
    output wire [6:0]  dwell_write_addr,
    output reg  [63:0] pass1_sample,
    output reg         dwell_read,
    output wire [6:0]  dwell_read_addr,

    output reg  [2:0]  rotate_source,
    output reg  [7:0]  pass1_code,
    output reg  [7:0]  pass2_code,
    output reg  [15:0] pass2_theta,
    output wire [15:0] step4_angle,
    input  wire        recohere_centre,
    input  wire        vector_pending,
    output wire        vector_issue,
    input  wire        angle_valid,
    input  wire        angle_half,
    input  wire [15:0] angle,

    output reg         notch_h,
    output reg         notch_v,
    output reg         notch_first,

    output reg         capture_h1,
    output reg         capture_v1,
    output reg         capture_h2,
    output reg         capture_v2,
    output reg         op_valid,
    output reg         op_pass,
    output reg  [2:0]  op_index,
    output reg         op_first,

    output reg         trip1_store,
    output wire        trip1_empty,
    output wire        trip1_seq_error,
    output wire        trip1_short,
    output wire        trip1_half,
    output reg         trip2_store,
    output wire        trip2_empty,
    output wire        trip2_settings
);

    localparam S = SAMPLE_CYCLES;
    localparam integer LAST = SAMPLE_CYCLES - 1;
    localparam [3:0] LAST_PHASE = LAST[3:0];

    // Unit latencies, from the cycle an operand is presented. They must be
    // changed together with the pipelines of dpe_cordic, dpe_notch and dpe_cmac.
    localparam CORDIC_LATENCY = 21;
    localparam NOTCH_LATENCY = 2;
    localparam MAC_LATENCY = 5;
    localparam OPS = (S >= 11) ? 5 : 4;

    // Phases within a slot
    localparam [3:0] PHASE_VECTOR = 0;
    localparam [3:0] PHASE_PASS1 = 1;
    localparam [3:0] PHASE_STEP2 = 3;
    localparam integer STEP4 = (OPS == 5) ? 6 : 5;
    localparam [3:0] PHASE_STEP4 = STEP4[3:0];

    // Rotator sources
    localparam [2:0] SOURCE_IDLE = 3'd0;
    localparam [2:0] SOURCE_PASS1_H = 3'd1;
    localparam [2:0] SOURCE_PASS1_V = 3'd2;
    localparam [2:0] SOURCE_STEP2_H = 3'd3;
    localparam [2:0] SOURCE_STEP2_V = 3'd4;
    localparam [2:0] SOURCE_STEP4_H = 3'd5;
    localparam [2:0] SOURCE_STEP4_V = 3'd6;
    localparam [2:0] SOURCE_VECTOR = 3'd7;

    // Events, in cycles after the start of the slot that a token was decided for
    localparam EVENT_PASS1_CAPTURE = PHASE_PASS1 + CORDIC_LATENCY;
    localparam EVENT_PASS1_OP = EVENT_PASS1_CAPTURE + 2;
    localparam EVENT_PASS1_STORE = EVENT_PASS1_OP + OPS - 1 + MAC_LATENCY;
    localparam EVENT_NOTCH = PHASE_STEP2 + CORDIC_LATENCY;
    localparam EVENT_STEP4 = EVENT_NOTCH + NOTCH_LATENCY + (STEP4 + S - (EVENT_NOTCH + NOTCH_LATENCY) % S) % S;
    localparam EVENT_PASS2_CAPTURE = EVENT_STEP4 + CORDIC_LATENCY;
    localparam EVENT_PASS2_OP = EVENT_PASS2_CAPTURE + 2;
    localparam EVENT_PASS2_STORE = EVENT_PASS2_OP + OPS - 1 + MAC_LATENCY;

    localparam DEPTH1 = EVENT_PASS1_STORE / S + 1;
    localparam DEPTH2 = EVENT_PASS2_STORE / S + 1;
    localparam STAGE_STEP4 = EVENT_STEP4 / S;

    // Slot timer
    reg  [3:0] phase;
    wire       decide = phase == LAST_PHASE;

    function on_phase;
        input [3:0]   current;
        input integer offset;
        integer       remainder;
        begin
            remainder = offset % S;
            on_phase = current == remainder[3:0];
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n || decide) begin
            phase <= 4'd0;
        end else begin
            phase <= phase + 4'd1;
        end
    end

    // Open gate of pass 1
    reg       gate_open;
    reg       gate_half;
    reg [6:0] gate_count;
    reg [6:0] gate_pulse;
    reg       gate_seq_error;
    reg       gate_settings;

    // Closed gates waiting for pass 2, one for each dwell half
    reg [1:0]  held_full;
    reg [1:0]  held_phi_ready;
    reg [1:0]  held_empty;
    reg [1:0]  held_settings;
    reg [13:0] held_first;
    reg [13:0] held_length;
    reg [31:0] held_phi;

    // Gate in pass 2
    reg        pass2_active;
    reg        pass2_next;
    reg        pass2_half;
    reg [6:0]  pass2_k;
    reg [6:0]  pass2_length;
    reg [6:0]  pass2_first;
    reg [15:0] pass2_phi;
    reg [15:0] theta_next;
    reg        pass2_settings;

    // Pass-1 choice
    wire       head_start = head_data[71];
    wire [6:0] head_pulse = head_data[70:64];
    wire       pulse_error = head_pulse != gate_pulse + 7'd1;
    wire       half_held = held_full[gate_half];
    wire       write_held = pass2_active && pass2_half == gate_half
                         && pass2_k <= gate_count && gate_count < pass2_length;

    wire take_close = head_valid & (head_skip | head_start) & gate_open;
    wire take_empty = head_valid & head_skip & ~gate_open & ~half_held;
    wire take_open = head_valid & ~head_skip & head_start & ~gate_open & ~half_held & ~write_held;
    wire take_sample = head_valid & ~head_skip & ~head_start & gate_open & ~write_held;
    wire take_orphan = head_valid & ~head_skip & ~head_start & ~gate_open;
    wire take_last = take_sample & (gate_count == 7'd63);
    wire gate_closes = take_close | take_empty | take_last;
    wire [6:0] closing_length = take_close ? gate_count : (take_empty ? 7'd0 : 7'd64);

    // Link bookkeeping follows the decision a cycle later
    always @(posedge clk) begin
        if (!rst_n) begin
            head_pop <= 1'b0;
            gate_opened <= 1'b0;
            orphan <= 1'b0;
        end else begin
            head_pop <= decide & (take_empty | take_open | take_sample | take_orphan);
            gate_opened <= decide & (take_open | take_empty);
            orphan <= decide & take_orphan;
        end
    end

    // Pass-2 choice
    wire        next_empty = held_empty[pass2_next];
    wire        pass2_start = ~pass2_active & held_full[pass2_next] & held_phi_ready[pass2_next];
    wire        pass2_run = pass2_active | (pass2_start & ~next_empty);
    wire [6:0]  run_k = pass2_active ? pass2_k : 7'd0;
    wire [6:0]  run_length = pass2_active ? pass2_length : held_length[7*pass2_next +: 7];
    wire [6:0]  run_first = pass2_active ? pass2_first : held_first[7*pass2_next +: 7];
    wire        run_half = pass2_active ? pass2_half : pass2_next;
    wire        run_last = pass2_run & (run_k + 7'd1 == run_length);
    wire        run_settings = (pass2_active ? pass2_settings : held_settings[pass2_next]) | settings_mark;
    wire [15:0] next_phi = held_phi[16*pass2_next +: 16];

    // Gate state. A pass-2 start and a pass-1 opening never meet on one half,
    // because an opening needs the half's record free and a start needs it full.
    always @(posedge clk) begin
        if (!rst_n) begin
            gate_open <= 1'b0;
            gate_half <= 1'b0;
            gate_count <= 7'd0;
            gate_settings <= 1'b0;
            held_full <= 2'b00;
            held_phi_ready <= 2'b00;
            held_settings <= 2'b00;
            pass2_active <= 1'b0;
            pass2_next <= 1'b0;
            pass2_settings <= 1'b0;
        end else begin
            if (settings_mark) begin
                gate_settings <= gate_settings | gate_open;
                held_settings <= held_settings | (held_full & ~held_empty);
                pass2_settings <= pass2_settings | pass2_active;
            end

            if (angle_valid) begin
                held_phi_ready[angle_half] <= 1'b1;
            end

            if (decide) begin
                if (take_open) begin
                    gate_open <= 1'b1;
                    gate_count <= 7'd1;
                    gate_settings <= settings_mark;
                end
                if (take_sample) begin
                    gate_count <= gate_count + 7'd1;
                end
                if (gate_closes) begin
                    gate_open <= 1'b0;
                    gate_count <= 7'd0;
                    gate_half <= ~gate_half;
                    held_full[gate_half] <= 1'b1;
                    held_phi_ready[gate_half] <= take_empty;
                    held_settings[gate_half] <= ~take_empty & (gate_settings | settings_mark);
                end

                if (pass2_start) begin
                    held_full[pass2_next] <= 1'b0;
                    pass2_next <= ~pass2_next;
                end
                if (pass2_run) begin
                    pass2_active <= ~run_last;
                    pass2_settings <= run_settings;
                end
            end
        end
    end

    // Each half is written through a fixed slice. Yosys reads an indexed
    // part-select target as a shift by a negative amount, and Verilator gets
    // that wrong in the netlist that Yosys writes back.
    always @(posedge clk) begin
        if (angle_valid) begin
            if (angle_half) begin
                held_phi[31:16] <= angle;
            end else begin
                held_phi[15:0] <= angle;
            end
        end

        if (decide) begin
            if (take_open) begin
                gate_pulse <= head_pulse;
                gate_seq_error <= 1'b0;
                if (gate_half) begin
                    held_first[13:7] <= head_pulse;
                end else begin
                    held_first[6:0] <= head_pulse;
                end
            end
            if (take_sample) begin
                gate_pulse <= head_pulse;
                gate_seq_error <= gate_seq_error | pulse_error;
            end
            if (gate_closes) begin
                held_empty[gate_half] <= take_empty;
                if (gate_half) begin
                    held_length[13:7] <= closing_length;
                end else begin
                    held_length[6:0] <= closing_length;
                end
            end

            if (pass2_run) begin
                pass2_half <= run_half;
                pass2_k <= run_k + 7'd1;
                pass2_length <= run_length;
                pass2_first <= run_first;
            end
            if (pass2_start) begin
                pass2_phi <= next_phi;
                theta_next <= next_phi;
            end else if (pass2_active) begin
                theta_next <= theta_next + pass2_phi;
            end
        end
    end

    // Slot tokens
    reg [DEPTH1-1:0] token1_sample;
    reg [DEPTH1-1:0] token1_first;
    reg [DEPTH1-1:0] token1_close;
    reg [DEPTH1-1:0] token1_empty;
    reg [DEPTH1-1:0] token1_seq_error;
    reg [DEPTH1-1:0] token1_short;
    reg [DEPTH1-1:0] token1_half;
    reg [DEPTH2-1:0] token2_sample;
    reg [DEPTH2-1:0] token2_first;
    reg [DEPTH2-1:0] token2_last;
    reg [DEPTH2-1:0] token2_empty;
    reg [DEPTH2-1:0] token2_settings;

    // Empty gates take no first sample, so a settings write never marks them
    wire [DEPTH2-1:0] marked_settings = token2_settings | ({DEPTH2{settings_mark}} & ~token2_empty);
    wire closing_seq_error = ~take_empty & (gate_seq_error | (take_last & pulse_error));

    always @(posedge clk) begin
        if (!rst_n) begin
            token1_sample <= {DEPTH1{1'b0}};
            token1_close <= {DEPTH1{1'b0}};
            token2_sample <= {DEPTH2{1'b0}};
            token2_last <= {DEPTH2{1'b0}};
            token2_empty <= {DEPTH2{1'b0}};
            token2_settings <= {DEPTH2{1'b0}};
        end else if (decide) begin
            token1_sample <= {token1_sample[DEPTH1-2:0], take_open | take_sample};
            token1_close <= {token1_close[DEPTH1-2:0], gate_closes};
            token2_sample <= {token2_sample[DEPTH2-2:0], pass2_run};
            token2_last <= {token2_last[DEPTH2-2:0], run_last | (pass2_start & next_empty)};
            token2_empty <= {token2_empty[DEPTH2-2:0], pass2_start & next_empty};
            token2_settings <= {marked_settings[DEPTH2-2:0], run_settings & pass2_run};
        end else begin
            token2_settings <= marked_settings;
        end
    end

    always @(posedge clk) begin
        if (decide) begin
            token1_first <= {token1_first[DEPTH1-2:0], take_open};
            token1_empty <= {token1_empty[DEPTH1-2:0], take_empty};
            token1_seq_error <= {token1_seq_error[DEPTH1-2:0], closing_seq_error};
            token1_short <= {token1_short[DEPTH1-2:0], take_close | take_empty};
            token1_half <= {token1_half[DEPTH1-2:0], gate_half};
            token2_first <= {token2_first[DEPTH2-2:0], run_k == 7'd0};
        end
    end

    // Slot operands: pass-1 sample and dwell addresses
    reg [6:0] write_addr;
    reg [6:0] read_addr;
    reg [6:0] pulse_now;
    reg [6:0] pulse_before;

    always @(posedge clk) begin
        if (decide) begin
            pass1_sample <= head_data[63:0];
            write_addr <= {gate_half, gate_count[5:0]};
            read_addr <= {run_half, run_k[5:0]};
            pulse_now <= run_first + run_k;
            pulse_before <= run_first + run_k - 7'd1;
            pass2_theta <= pass2_active ? theta_next : 16'd0;
        end
    end

    // Dwell write in phase 0 and read in phase 1, with registered enables
    always @(posedge clk) begin
        if (!rst_n) begin
            dwell_write <= 1'b0;
            dwell_read <= 1'b0;
        end else begin
            dwell_write <= decide & (take_open | take_sample);
            dwell_read <= phase == 4'd0 && token2_sample[0];
        end
    end

    assign dwell_write_addr = write_addr;
    assign dwell_read_addr = read_addr;

    // Code lookups in phases 0, 1 and 2. The address is registered a phase
    // ahead, because the table read is a 128-to-1 mux on its own.
    reg [7:0] code_before;

    always @(posedge clk) begin
        if (decide) begin
            code_addr <= head_pulse;
        end else if (phase == 4'd0) begin
            code_addr <= pulse_now;
        end else if (phase == 4'd1) begin
            code_addr <= pulse_before;
        end
    end

    always @(posedge clk) begin
        if (phase == 4'd0) begin
            pass1_code <= code_data;
        end
        if (phase == 4'd1) begin
            pass2_code <= code_data;
        end
        if (phase == 4'd2) begin
            code_before <= code_data;
        end
    end

    // Step-4 angle, carried until the notched sample comes back. With tap 1
    // or tap 2 in use we recohere at the notch's centre tap, so we take the
    // previous slot's angle. Pass 2 runs a gate in consecutive slots, so that
    // is the previous pulse of the same gate, and sample 0 keeps its own.
    wire [15:0] code_step = {pass2_code - code_before, 8'd0};
    wire [15:0] recohere_angle = code_step + pass2_theta;
    reg  [15:0] previous_angle;
    wire [15:0] step4_next = (recohere_centre && !token2_first[0]) ? previous_angle : recohere_angle;

    reg [16*STAGE_STEP4-1:0] step4_angles;

    always @(posedge clk) begin
        if (decide) begin
            previous_angle <= recohere_angle;
            step4_angles <= {step4_angles[16*STAGE_STEP4-17:0], step4_next};
        end
    end

    assign step4_angle = step4_angles[16*(STAGE_STEP4-1) +: 16];

    // Rotator schedule
    assign vector_issue = phase == PHASE_VECTOR && vector_pending;

    always @(*) begin
        if (phase == PHASE_PASS1) begin
            rotate_source = SOURCE_PASS1_H;
        end else if (phase == PHASE_PASS1 + 1) begin
            rotate_source = SOURCE_PASS1_V;
        end else if (phase == PHASE_STEP2) begin
            rotate_source = SOURCE_STEP2_H;
        end else if (phase == PHASE_STEP2 + 1) begin
            rotate_source = SOURCE_STEP2_V;
        end else if (phase == PHASE_STEP4) begin
            rotate_source = SOURCE_STEP4_H;
        end else if (phase == PHASE_STEP4 + 1) begin
            rotate_source = SOURCE_STEP4_V;
        end else if (vector_issue) begin
            rotate_source = SOURCE_VECTOR;
        end else begin
            rotate_source = SOURCE_IDLE;
        end
    end

    // Event strobes are decoded a cycle early and registered, to keep the
    // phase compare off the wide enables they drive. This is exact because
    // tokens only shift at a decision: token[(E - 1) / S] in cycle E - 1 is
    // the token that token[E / S] shows in cycle E.
    localparam STAGE_STORE1 = EVENT_PASS1_STORE / S;
    localparam STAGE_STORE2 = EVENT_PASS2_STORE / S;

    function early;
        input [3:0]      current;
        input integer    event_cycle;
        input [DEPTH2-1:0] tokens;
        begin
            early = on_phase(current, event_cycle - 1) && tokens[(event_cycle - 1) / S];
        end
    endfunction

    wire [DEPTH2-1:0] tokens1_sample = {{(DEPTH2-DEPTH1){1'b0}}, token1_sample};
    wire [DEPTH2-1:0] tokens1_first = {{(DEPTH2-DEPTH1){1'b0}}, token1_first};
    wire [DEPTH2-1:0] tokens1_close = {{(DEPTH2-DEPTH1){1'b0}}, token1_close};

    // CMAC operations
    wire [OPS-1:0] fire1;
    wire [OPS-1:0] fire2;
    wire [OPS-1:0] first1;
    wire [OPS-1:0] first2;

    genvar j;
    generate
        for (j = 0; j < OPS; j = j + 1) begin : operation
            assign fire1[j] = early(phase, EVENT_PASS1_OP + j, tokens1_sample);
            assign fire2[j] = early(phase, EVENT_PASS2_OP + j, token2_sample);
            assign first1[j] = fire1[j] & early(phase, EVENT_PASS1_OP + j, tokens1_first);
            assign first2[j] = fire2[j] & early(phase, EVENT_PASS2_OP + j, token2_first);
        end
    endgenerate

    reg [2:0] fire_index;
    integer   n;

    always @(*) begin
        fire_index = 3'd0;
        for (n = 0; n < OPS; n = n + 1) begin
            if (fire1[n] || fire2[n]) begin
                fire_index = n[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            notch_h <= 1'b0;
            notch_v <= 1'b0;
            capture_h1 <= 1'b0;
            capture_v1 <= 1'b0;
            capture_h2 <= 1'b0;
            capture_v2 <= 1'b0;
            op_valid <= 1'b0;
            trip1_store <= 1'b0;
            trip2_store <= 1'b0;
        end else begin
            notch_h <= early(phase, EVENT_NOTCH, token2_sample);
            notch_v <= early(phase, EVENT_NOTCH + 1, token2_sample);
            capture_h1 <= early(phase, EVENT_PASS1_CAPTURE, tokens1_sample);
            capture_v1 <= early(phase, EVENT_PASS1_CAPTURE + 1, tokens1_sample);
            capture_h2 <= early(phase, EVENT_PASS2_CAPTURE, token2_sample);
            capture_v2 <= early(phase, EVENT_PASS2_CAPTURE + 1, token2_sample);
            op_valid <= |{fire1, fire2};
            trip1_store <= early(phase, EVENT_PASS1_STORE, tokens1_close);
            trip2_store <= early(phase, EVENT_PASS2_STORE, token2_last);
        end
    end

    always @(posedge clk) begin
        notch_first <= on_phase(phase, EVENT_NOTCH - 1) ? token2_first[(EVENT_NOTCH - 1) / S] : token2_first[EVENT_NOTCH / S];
        op_pass <= |fire2;
        op_first <= |{first1, first2};
        op_index <= fire_index;
    end

    // Stored entries
    assign trip1_empty = token1_empty[STAGE_STORE1];
    assign trip1_seq_error = token1_seq_error[STAGE_STORE1];
    assign trip1_short = token1_short[STAGE_STORE1];
    assign trip1_half = token1_half[STAGE_STORE1];
    assign trip2_empty = token2_empty[STAGE_STORE2];
    assign trip2_settings = marked_settings[STAGE_STORE2];

endmodule
