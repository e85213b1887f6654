// Top-level testbench of lovage_dpe, checked against the reference model's case files
module lovage_dpe_tb;

  localparam int CASE_LINES = 65536;
  localparam int HOPS = 9;
  localparam int PRINT_LIMIT = 60;

  // Outputs may keep their last value until the synchronized reset reaches them, so they are
  // judged from the sixth edge of a reset on. The first transfer after a reset is taken at a
  // fixed edge after the reset input rises.
  localparam int RESET_REACH = 6;
  localparam int FIRST_SAMPLE_EDGE = 5;
  localparam int FIRST_RING_EDGE = 4;

  localparam int MIN_SLOT_CYCLES = 8;
  localparam int TAKE_LIMIT = 1100;
  localparam int STALL_CYCLES = 2000;
  localparam int RESERVE_LIMIT = 252;
  localparam int HELD_LIMIT = 1200;
  localparam int RELEASE_WAIT = 24;
  localparam int TAIL_SAMPLES = 512;
  localparam int RING_TIMEOUT = 40;
  localparam int RING_ATTEMPTS = 1000;
  localparam int BEAT_WAIT = 60000;
  localparam int PROGRESS_LIMIT = 100000;
  localparam longint RUN_LIMIT = 2000000;
  localparam longint FAR = 64'h3fff_ffff_ffff_ffff;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  localparam int PACKET_WRITE = 0;
  localparam int PACKET_READ = 1;
  localparam int PACKET_RESET_READ = 2;
  localparam int PACKET_FLUSH = 3;
  localparam int PACKET_TRANSIT = 4;
  localparam int PACKET_FIRST = 5;
  localparam int PACKET_PROBE = 6;

  localparam int READ_AFTER_RESET = 0;
  localparam int READ_KNOWN = 1;
  localparam int READ_UNKNOWN = 2;

  // Design under test
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         smp_valid;
  logic [71:0]  smp_data;
  wire          smp_ready;
  wire          res_valid;
  wire  [127:0] res_data;
  logic         res_ready;
  logic [519:0] pt_in;
  wire  [519:0] pt_out;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         scan_en;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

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

  typedef struct {
    int     hop;
    bit     read;
    int     address;
    int     data;
    int     kind;
    bit     check;
    int     expected;
    int     segment;
    bit     clears_doubt;
    longint sent_cycle;
    longint first_edge;
    bit     follows_same_node;
    int     attempts;
  } packet_t;

  typedef struct {
    bit [7:0] mask;
    longint   low;
    longint   high;
    longint   finish;
    bit       ring;
    int       segment;
    logic [1023:0] code_changed;
    bit       other_changed;
  } settings_event_t;

  // Run settings
  string  test_name;
  string  case_path;
  int     seed;
  real    period_ns;
  real    clk_high_ns;
  real    ring_phase_ns;
  int     ring_period_clks;
  bit     clocks_ready = 1'b0;
  bit     gaps_enabled;
  int     ready_mode;
  bit     random_core_cut;
  bit     random_ring_cut;
  bit     min_lengths;
  bit     core_reset_test;
  bit     ring_reset_test;
  bit     settings_mid_test;
  bit     workload_test;

  // Case file, expanded
  logic [131:0] case_line [0:CASE_LINES-1];
  int segment_total;
  int segment_payload [$];
  int segment_sample_start [$];
  int segment_sample_count [$];
  int segment_beat_start [$];
  int segment_beat_count [$];
  int segment_write_start [$];
  int segment_write_count [$];
  int segment_read_start [$];
  int segment_read_count [$];
  int sample_line [$];
  int beat_line [$];
  int beat_advance [$];
  int write_line [$];
  int read_line [$];
  bit writes_done [$];
  bit concurrent_writes [$];

  // Physical bounds, each on the beat line before it
  int bound_line [$];
  int beat_bound_first [$];
  int beat_bound_count [$];
  int bounds_expected;

  // Results of the current core-reset epoch
  int     expect_queue [$];
  int     expect_segment [$];
  int     epoch_beats;
  int     epoch_pushed;
  longint gate_out_cycle [int];
  longint gate_done_cycle [int];

  // Distributor and gates
  int       distributor_next;
  bit [7:0] distributor_started;
  bit       distributor_previous_start;
  bit       distributor_after_reset;
  bit       distributor_synced;
  bit       partition_open [0:7];
  int       partition_count [0:7];
  int       partition_gates [0:7];
  int       partition_current [0:7];
  int       gates_contiguous;
  longint   gate_first [int];
  longint   gate_taken [int];
  longint   gate_closed_at [int];
  longint   gate_last [int];
  int       gate_length [int];
  bit       gate_empty [int];
  bit       gate_closed [int];
  int       gate_segment [int];
  int       gate_first_pulse [int];
  logic [127:0] gate_pulses [int];

  settings_event_t settings_events [$];

  // Ring host
  packet_t ring_pending [$];
  packet_t ring_outstanding [$];
  packet_t ring_sending;
  int      ring_send_position;
  int      ring_first_hold;
  bit      ring_solo;
  int      last_sent_hop;
  bit      last_return_taken;
  int      last_return_hop;
  bit      transit_sent;
  packet_t read_previous [0:HOPS-1];
  bit      read_previous_valid [0:HOPS-1];
  int      read_state [0:HOPS-1];
  int      register_value [int];
  int      reset_check_address [$];
  bit      status_doubt [0:HOPS-1];
  longint  last_write_land;
  bit      ring_reset_active;

  // Monitors
  longint       cycle;
  longint       ring_cycle;
  int           core_low_edges;
  bit           core_armed;
  bit           core_started;
  int           ring_low_edges;
  int           ring_low_run;
  int           ring_high_edges;
  bit           ring_armed;
  logic [7:0]   ring_bytes [0:3];
  int           ring_byte_count;
  bit           sample_taken;
  int           sample_segment;
  bit           sample_start_now;
  bit           first_take_pending;
  longint       rise_cycle;
  bit           hold_pending;
  logic [127:0] hold_data;
  logic [519:0] pt_history [0:2];
  int           pt_filled;
  int           stall_count;
  bit           backpressure_hold;
  bit           backpressure_stalled;
  bit           stepping;
  int           release_wanted;
  bit           release_active;
  int           release_beats;
  int           release_count;
  int           release_residue;
  int           release_delay;
  int           held_cycles;
  longint       last_progress;
  longint       last_beat_cycle;
  bit           probe_done;
  bit           reads_owed;
  bit           finished;

  // Tallies
  int errors;
  int printed;
  int notes;
  int beats_exact;
  int beats_partial;
  int beats_bad;
  int beats_dropped;
  int flags_placed;
  int flags_in_flight;
  int flags_unplaced;
  int samples_accepted;
  int dummy_samples;
  int ring_sent;
  int ring_untaken;
  int ring_lost;
  int busy_refusals;
  int writes_taken;
  int reads_checked;
  int reads_skipped;
  int reset_reads_checked;
  int core_resets;
  int ring_resets;
  int boundaries [0:3];
  int concurrent_settings_writes;
  int ring_offset;
  int pt_checked;
  int bounds_checked;

  // Reporting
  function automatic void fail(input string message);
    errors++;
    if (printed < PRINT_LIMIT) begin
      printed++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    notes++;
    if (notes <= PRINT_LIMIT) $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int partition_of_hop(input int hop);
    case (hop)
      1: return 0;
      2: return 4;
      3: return 5;
      4: return 1;
      5: return 2;
      6: return 6;
      7: return 7;
      8: return 3;
      default: return -1;
    endcase
  endfunction

  function automatic int reset_value(input int hop, input int address);
    if (hop != 0 && address == 'h80) return 'h02;
    return 0;
  endfunction

  function automatic bit is_status(input int hop, input int address);
    return (hop == 0) ? (address == 'h20) : (address == 'h88);
  endfunction

  function automatic bit is_settings(input int hop, input int address);
    return hop != 0 && address <= 'h82;
  endfunction

  function automatic string field_name(input int field);
    case (field)
      0: return "z";
      1: return "zdr";
      2: return "vel";
      3: return "width";
      4: return "rho";
      default: return "phidp";
    endcase
  endfunction

  function automatic string flag_name(input int flag);
    case (flag)
      0: return "flag seq_error";
      1: return "flag short";
      2: return "flag settings";
      3: return "flag empty";
      4: return "flag h_floor";
      5: return "flag v_floor";
      default: return $sformatf("flag bit %0d", flag);
    endcase
  endfunction

  // Clocks
  initial begin
    wait (clocks_ready);
    forever begin
      #(period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_ready);
    #(ring_phase_ns);
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Case file
  task automatic load_case();
    int fd;
    int kind;
    int first;
    int count;
    int repeats;
    int gates;
    int line;
    int previous_kind;

    for (int i = 0; i < CASE_LINES; i++) case_line[i] = '0;
    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be opened", case_path));
      finish_run();
      return;
    end
    $fclose(fd);
    $readmemh(case_path, case_line);

    segment_total = 0;
    kind = 0;
    for (line = 0; line < CASE_LINES; line++) begin
      previous_kind = kind;
      kind = int'(case_line[line][131:128]);
      if (kind == 0) break;
      if (kind != 4 && segment_total == 0) begin
        fail($sformatf("case entry %0d comes before the first segment", line + 1));
        finish_run();
        return;
      end
      case (kind)
        4: begin
          segment_total++;
          segment_payload.push_back(int'(case_line[line][3:0]));
          segment_sample_start.push_back(sample_line.size());
          segment_sample_count.push_back(0);
          segment_beat_start.push_back(beat_line.size());
          segment_beat_count.push_back(0);
          segment_write_start.push_back(write_line.size());
          segment_write_count.push_back(0);
          segment_read_start.push_back(read_line.size());
          segment_read_count.push_back(0);
          writes_done.push_back(1'b0);
          concurrent_writes.push_back(1'b0);
          if (case_line[line][3:0] > 3) fail($sformatf("case entry %0d: segment kind %0d", line + 1, case_line[line][3:0]));
        end
        1: begin
          sample_line.push_back(line);
          segment_sample_count[segment_total - 1]++;
        end
        7: begin
          first = segment_sample_start[segment_total - 1];
          count = segment_sample_count[segment_total - 1];
          repeats = int'(case_line[line][15:0]);
          for (int r = 0; r < repeats; r++)
            for (int i = 0; i < count; i++) sample_line.push_back(sample_line[first + i]);
          segment_sample_count[segment_total - 1] += count * repeats;
        end
        2: begin
          beat_line.push_back(line);
          beat_advance.push_back(0);
          beat_bound_first.push_back(bound_line.size());
          beat_bound_count.push_back(0);
          segment_beat_count[segment_total - 1]++;
        end
        8: begin
          first = segment_beat_start[segment_total - 1];
          count = segment_beat_count[segment_total - 1];
          repeats = int'(case_line[line][15:0]);
          if (count % 2 != 0) fail($sformatf("case entry %0d repeats an odd number of beats", line + 1));
          gates = count / 2;
          for (int r = 1; r <= repeats; r++)
            for (int i = 0; i < count; i++) begin
              beat_line.push_back(beat_line[first + i]);
              beat_advance.push_back(beat_advance[first + i] + r * gates);
              beat_bound_first.push_back(beat_bound_first[first + i]);
              beat_bound_count.push_back(beat_bound_count[first + i]);
              bounds_expected += beat_bound_count[first + i];
            end
          segment_beat_count[segment_total - 1] += count * repeats;
        end
        6: begin
          if (previous_kind != 2 && previous_kind != 6) begin
            fail($sformatf("case entry %0d is a bound that follows no result beat", line + 1));
          end else begin
            bound_line.push_back(line);
            beat_bound_count[beat_line.size() - 1]++;
            bounds_expected++;
          end
        end
        3: begin
          write_line.push_back(line);
          segment_write_count[segment_total - 1]++;
        end
        5: begin
          read_line.push_back(line);
          segment_read_count[segment_total - 1]++;
        end
        default: begin
          fail($sformatf("case entry %0d has unknown kind %0d", line + 1, kind));
          finish_run();
          return;
        end
      endcase
    end

    if (segment_total == 0) begin
      fail($sformatf("case file %s holds no segment", case_path));
      finish_run();
      return;
    end
    if (beat_line.size() == 0 && read_line.size() == 0) fail("the case expects no result and no register value");
    $display("case %s: %0d lines, %0d segments, %0d samples, %0d result beats, %0d writes, %0d reads",
             case_path, line, segment_total, sample_line.size(), beat_line.size(), write_line.size(), read_line.size());
  endtask

  // Distributor and gate bookkeeping
  function automatic void distributor_reset();
    distributor_next = 0;
    distributor_started = '0;
    distributor_previous_start = 1'b0;
    distributor_after_reset = 1'b1;
    distributor_synced = 1'b0;
    gates_contiguous = 0;
    for (int p = 0; p < 8; p++) begin
      partition_open[p] = 1'b0;
      partition_count[p] = 0;
      partition_gates[p] = 0;
      partition_current[p] = 0;
    end
    gate_first.delete();
    gate_taken.delete();
    gate_closed_at.delete();
    gate_last.delete();
    gate_length.delete();
    gate_empty.delete();
    gate_closed.delete();
    gate_segment.delete();
    gate_first_pulse.delete();
    gate_pulses.delete();
  endfunction

  function automatic void close_gate(input int partition, input longint when);
    if (partition_open[partition]) begin
      gate_closed[partition_current[partition]] = 1'b1;
      gate_closed_at[partition_current[partition]] = when;
      partition_open[partition] = 1'b0;
    end
  endfunction

  function automatic void open_gate(input int partition, input longint when, input int segment, input bit empty);
    int gate;
    gate = 8 * partition_gates[partition] + partition;
    partition_gates[partition]++;
    gate_first[gate] = when;
    gate_taken[gate] = when + TAKE_LIMIT;
    gate_length[gate] = 0;
    gate_empty[gate] = empty;
    gate_closed[gate] = empty;
    gate_segment[gate] = segment;
    gate_pulses[gate] = '0;
    if (!empty) begin
      partition_open[partition] = 1'b1;
      partition_current[partition] = gate;
      partition_count[partition] = 0;
    end
  endfunction

  function automatic void add_sample(input int partition, input longint when, input int pulse);
    int gate;
    gate = partition_current[partition];
    if (partition_count[partition] == 0) gate_first_pulse[gate] = pulse;
    gate_pulses[gate][pulse] = 1'b1;
    partition_count[partition]++;
    gate_length[gate] = partition_count[partition];
    gate_last[gate] = when;
    if (partition_count[partition] == 12 && when < gate_taken[gate]) gate_taken[gate] = when;
    if (partition_count[partition] == 64) close_gate(partition, when);
  endfunction

  function automatic void distribute(input logic [71:0] sample, input longint when, input int segment);
    bit start;
    int partition;
    start = sample[71];
    if (start && (!distributor_previous_start || distributor_started[distributor_next] || distributor_after_reset)) begin
      if (distributor_started != 0)
        for (int p = 0; p < 8; p++)
          if (!distributor_started[p]) begin
            close_gate(p, when);
            open_gate(p, when, segment, 1'b1);
          end
      distributor_started = '0;
      distributor_next = 0;
      distributor_synced = 1'b1;
    end
    distributor_after_reset = 1'b0;
    distributor_previous_start = start;
    if (distributor_synced) begin
      partition = distributor_next;
      distributor_next = (distributor_next + 1) % 8;
      if (start) begin
        distributor_started[partition] = 1'b1;
        close_gate(partition, when);
        open_gate(partition, when, segment, 1'b0);
        add_sample(partition, when, int'(sample[70:64]));
      end else if (partition_open[partition]) begin
        add_sample(partition, when, int'(sample[70:64]));
      end
    end
    while (gate_closed.exists(gates_contiguous) && gate_closed[gates_contiguous]) gates_contiguous++;
  endfunction

  // Settings flag placement: 1 when the gate was surely in flight at a settings write or a
  // ring reset, 0 when it surely was not at any of them, -1 when the bench cannot tell.
  // A partition has surely taken a gate's first sample once the 12th is accepted at the
  // top, because it holds only four credits, and in any case within a full pass 2 of
  // waiting for the dwell store. The trip-2 entry cannot be written before the gate has
  // closed and pass 2 has spent a slot on each of its samples.
  function automatic int settings_flag_expected(input int gate, input int partition);
    int result;
    bit known;
    bit in_flight;
    bit clear;
    longint out_time;
    result = 0;
    known = gate_first.exists(gate);
    out_time = gate_out_cycle.exists(gate) ? gate_out_cycle[gate] : cycle;
    foreach (settings_events[i]) begin
      if (!settings_events[i].mask[partition]) continue;
      in_flight = known && !gate_empty[gate] && gate_taken[gate] <= settings_events[i].low
                  && (!gate_closed_at.exists(gate) || gate_closed_at[gate] > settings_events[i].high
                      || gate_last[gate] + MIN_SLOT_CYCLES * gate_length[gate] > settings_events[i].high);
      if (in_flight) return 1;
      clear = out_time < settings_events[i].low || (known && gate_first[gate] > settings_events[i].finish);
      if (!clear) result = -1;
    end
    return result;
  endfunction

  // Code entries that a gate's two passes read: each sample's pulse in pass 1, and in pass 2
  // the pulses from its first one on and the one before it
  function automatic logic [127:0] code_used(input int gate);
    logic [127:0] used;
    int first;
    if (!gate_pulses.exists(gate)) return '1;
    used = gate_pulses[gate];
    if (gate_first_pulse.exists(gate)) begin
      first = gate_first_pulse[gate];
      used[(first + 127) % 128] = 1'b1;
      for (int k = 0; k < gate_length[gate]; k++) used[(first + k) % 128] = 1'b1;
    end
    return used;
  endfunction

  // Result checking
  function automatic void report_field(input int segment, input int gate, input int trip, input string field,
                                       input longint expected, input longint got, inout bit bad);
    bad = 1'b1;
    fail($sformatf("MISMATCH segment %0d gate_seq %0d (gate %0d) trip %0d field %s expected %0d (0x%0h) got %0d (0x%0h)",
                   segment, (gate & 16'hffff), gate, trip + 1, field, expected, expected, got, got));
  endfunction

  // A bound gives a field, a centre and a tolerance. vel and phidp are angles, so their
  // distance from the centre is taken around the circle.
  function automatic void check_bounds(input int index, input int segment, input int gate, input int trip,
                                       input logic [127:0] got, input bit partial);
    logic [131:0] entry;
    int field;
    longint centre;
    longint value;
    longint distance;
    for (int i = 0; i < beat_bound_count[index]; i++) begin
      entry = case_line[bound_line[beat_bound_first[index] + i]];
      field = int'(entry[34:32]);
      if (entry[127:35] != '0 || field > 5) begin
        fail($sformatf("case entry %0d bounds field %0d", bound_line[beat_bound_first[index] + i] + 1, field));
        continue;
      end
      if (partial) begin
        fail($sformatf("segment %0d gate_seq %0d trip %0d: a ring reset changed the settings, so its %s bound cannot be checked",
                       segment, (gate & 16'hffff), trip + 1, field_name(field)));
        continue;
      end
      value = longint'(got[16 * field +: 16]);
      centre = longint'(entry[31:16]);
      if (field < 2) begin
        value = longint'($signed(got[16 * field +: 16]));
        centre = longint'($signed(entry[31:16]));
      end
      distance = value > centre ? value - centre : centre - value;
      if ((field == 2 || field == 5) && distance > 32768) distance = 65536 - distance;
      bounds_checked++;
      if (distance > longint'(entry[15:0]))
        fail($sformatf("PHYSICS segment %0d gate_seq %0d (gate %0d) trip %0d field %s expected %0d within %0d got %0d (off by %0d)",
                       segment, (gate & 16'hffff), gate, trip + 1, field_name(field), centre, entry[15:0], value, distance));
    end
  endfunction

  function automatic void check_beat(input logic [127:0] got);
    int index;
    int segment;
    int gate;
    int trip;
    int partition;
    int home;
    int settings_flag;
    bit partial;
    bit bad;
    logic [127:0] want;
    logic [127:0] used;

    last_beat_cycle = cycle;
    last_progress = cycle;

    // A gate's results can only follow its last sample
    gate = epoch_beats / 2;
    if (!gate_closed.exists(gate) || !gate_closed[gate])
      fail($sformatf("result beat for gate %0d came before the gate's last sample was taken", gate));

    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected result beat gate_seq %0d trip %0d", got[127:112], got[111] + 1));
      beats_bad++;
      return;
    end
    index = expect_queue.pop_front();
    segment = expect_segment.pop_front();
    want = case_line[beat_line[index]][127:0];
    want[127:112] = want[127:112] + 16'(beat_advance[index]);
    trip = epoch_beats % 2;
    epoch_beats++;
    if (want[111] != trip[0] || want[127:112] != gate[15:0])
      note($sformatf("segment %0d: the case gives gate_seq %0d trip %0d where the bench counts gate %0d trip %0d",
                     segment, want[127:112], want[111] + 1, gate, trip + 1));
    partition = gate % 8;
    home = gate_segment.exists(gate) ? gate_segment[gate] : segment;
    if (trip == 0) gate_out_cycle[gate] = cycle;
    else gate_done_cycle[gate] = cycle;

    // A gate that was in flight at a mid-traffic ring reset, or started after it, met the
    // reset settings. Its moments are still checked when none of the settings it reads
    // had changed from their reset values.
    used = code_used(gate);
    partial = 1'b0;
    foreach (settings_events[i])
      if (settings_events[i].ring && home <= settings_events[i].segment && cycle >= settings_events[i].low
          && (settings_events[i].other_changed || (settings_events[i].code_changed[128 * partition +: 128] & used) != '0))
        partial = 1'b1;

    bad = 1'b0;
    if (got[127:112] != want[127:112]) report_field(segment, gate, trip, "gate_seq", want[127:112], got[127:112], bad);
    if (got[111] != want[111]) report_field(segment, gate, trip, "trip", want[111], got[111], bad);
    for (int flag = 0; flag < 15; flag++) begin
      if (flag == 2) continue;
      if (partial && (flag == 4 || flag == 5)) continue;
      if (got[96 + flag] != want[96 + flag]) report_field(segment, gate, trip, flag_name(flag), want[96 + flag], got[96 + flag], bad);
    end
    settings_flag = settings_flag_expected(gate, partition);
    if (settings_flag < 0) begin
      flags_unplaced++;
    end else begin
      flags_placed++;
      if (settings_flag == 1) flags_in_flight++;
      if (got[98] != settings_flag[0]) report_field(segment, gate, trip, flag_name(2), settings_flag, got[98], bad);
      if (want[98] && settings_flag == 0)
        note($sformatf("gate_seq %0d: the case gives the settings flag to a gate that no write met", want[127:112]));
    end
    if (!partial)
      for (int field = 0; field < 6; field++)
        if (got[16 * field +: 16] != want[16 * field +: 16])
          report_field(segment, gate, trip, field_name(field), want[16 * field +: 16], got[16 * field +: 16], bad);
    check_bounds(index, segment, gate, trip, got, partial);
    if (partial) beats_partial++;
    else beats_exact++;
    if (bad) beats_bad++;
  endfunction

  function automatic void push_expected(input int segment);
    for (int i = 0; i < segment_beat_count[segment]; i++) begin
      expect_queue.push_back(segment_beat_start[segment] + i);
      expect_segment.push_back(segment);
      epoch_pushed++;
    end
  endfunction

  function automatic void end_epoch();
    beats_dropped += expect_queue.size();
    expect_queue.delete();
    expect_segment.delete();
    epoch_beats = 0;
    epoch_pushed = 0;
    gate_out_cycle.delete();
    gate_done_cycle.delete();
    distributor_reset();
  endfunction

  // Core clock monitor
  always @(posedge clk) begin
    cycle = cycle + 1;

    // core reset
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges >= RESET_REACH) core_armed = 1'b1;
    end else begin
      core_low_edges = 0;
    end

    if (core_armed) begin
      if (core_low_edges >= RESET_REACH) begin
        if (smp_ready !== 1'b0) fail("smp_ready is not low during core reset");
        if (res_valid !== 1'b0) fail("res_valid is not low during core reset");
      end else begin
        if ($isunknown(smp_ready)) fail("smp_ready is unknown");
        if ($isunknown(res_valid)) fail("res_valid is unknown");
      end

      // result stream rules
      if (hold_pending && rst_n) begin
        if (res_valid !== 1'b1) fail("res_valid fell before its beat was taken");
        else if (res_data !== hold_data) fail("res_data changed while res_valid was high and res_ready low");
      end
      hold_pending = rst_n && res_valid === 1'b1 && !res_ready;
      hold_data = res_data;
      if (res_valid === 1'b1 && res_ready && core_low_edges < RESET_REACH) check_beat(res_data);

      // paced release, both beats of one gate
      if (release_active && res_valid === 1'b1 && res_ready) begin
        release_beats++;
        if (release_beats == 2) begin
          release_active = 1'b0;
          release_beats = 0;
          release_wanted--;
          release_count++;
        end
      end

      // sample stream
      if (smp_valid && smp_ready === 1'b1) begin
        sample_taken = 1'b1;
        samples_accepted++;
        last_progress = cycle;
        distribute(smp_data, cycle, sample_segment);
        if (first_take_pending && cycle - rise_cycle != FIRST_SAMPLE_EDGE)
          fail($sformatf("first sample after the core reset taken at clk edge %0d after rst_n rose, not %0d",
                         cycle - rise_cycle, FIRST_SAMPLE_EDGE));
        first_take_pending = 1'b0;
      end

      // stream stall under result backpressure
      if (smp_valid && smp_ready !== 1'b1 && rst_n) stall_count++;
      else stall_count = 0;

      // The stream may stay held for longer than a partition's own pipeline needs only
      // while some partition has 252 or more entries reserved
      if (stall_count > 0 && distributor_synced && reserved_fullest() < RESERVE_LIMIT) held_cycles++;
      else held_cycles = 0;
      if (held_cycles == HELD_LIMIT)
        fail($sformatf("the stream has been held for %0d cycles with at most %0d entries reserved in any partition",
                       HELD_LIMIT, reserved_fullest()));

      // While the stream flows, gates are let out one at a time, after a random wait of up
      // to ten slots and then on each cycle of a slot in turn, so that the engine's reads
      // meet the bank writes of the gates coming in. They stop 16 entries short of the
      // limit, so that the stream then stalls.
      if (backpressure_hold && release_wanted == 0 && !release_active && stall_count < RELEASE_WAIT
          && reserved_fewest_room() > 16) begin
        release_wanted = 1;
        release_residue = ((release_count + 1) / 8) % 8;
        release_delay = 8 * pick(0, 9);
      end
      if (backpressure_hold && stall_count >= STALL_CYCLES) begin
        int fewest;
        fewest = partition_gates[0];
        for (int p = 1; p < 8; p++) if (partition_gates[p] < fewest) fewest = partition_gates[p];
        $display("stream stalled at cycle %0d with gates opened per partition %0d %0d %0d %0d %0d %0d %0d %0d",
                 cycle, partition_gates[0], partition_gates[1], partition_gates[2], partition_gates[3],
                 partition_gates[4], partition_gates[5], partition_gates[6], partition_gates[7]);
        if (fewest < 251) fail($sformatf("stream stalled with only %0d gates opened on a partition", fewest));
        backpressure_hold = 1'b0;
        backpressure_stalled = 1'b1;
        release_wanted = release_active;
        last_progress = cycle;
      end
    end

    // pass-through, three cycles
    if (core_armed && pt_filled >= 3) begin
      pt_checked++;
      if (pt_out !== pt_history[2]) begin
        for (int i = 0; i < 520; i++)
          if (pt_out[i] !== pt_history[2][i]) begin
            fail($sformatf("pt_out[%0d] is %b, pt_in three cycles earlier was %b", i, pt_out[i], pt_history[2][i]));
            break;
          end
      end
    end
    pt_history[2] = pt_history[1];
    pt_history[1] = pt_history[0];
    pt_history[0] = pt_in;
    if (pt_filled < 3) pt_filled++;

    // watchdog
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles", PROGRESS_LIMIT));
      finish_run();
    end
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: the run passed %0d cycles", RUN_LIMIT));
      finish_run();
    end
  end

  // Core clock drivers
  always @(negedge clk) begin
    case (ready_mode)
      READY_RANDOM: res_ready = core_started && chance(75);
      READY_HOLD:   res_ready = core_started && (backpressure_hold || stepping ? release_ready() : 1'b1);
      default:      res_ready = core_started;
    endcase
    for (int word = 0; word < 17; word++) pt_in[32 * word +: 32] = $urandom;
  end

  // One gate at a time: res_ready rises once a gate is wanted and its beats wait, in the
  // cycle that the schedule names, and stays up until both beats are taken
  function automatic bit release_ready();
    if (release_active) return 1'b1;
    if (release_wanted == 0 || res_valid !== 1'b1) return 1'b0;
    if (release_delay > 0) begin
      release_delay--;
      return 1'b0;
    end
    if (release_residue >= 0 && (cycle + 1) % 8 != release_residue) return 1'b0;
    release_active = 1'b1;
    return 1'b1;
  endfunction

  task automatic release_gates(input int gates);
    longint start;
    smp_valid = 1'b0;
    release_wanted += gates;
    release_residue = -1;
    start = cycle;
    while (release_wanted > 0 && !finished) begin
      @(negedge clk);
      if (cycle - start > BEAT_WAIT) begin
        fail($sformatf("%0d of %0d paced gates never came", release_wanted, gates));
        release_wanted = 0;
      end
    end
  endtask

  // Entries of a partition reserved at most: gates opened, less those whose results have
  // started to leave, which the engine has read in full
  function automatic int reserved_most(input int partition);
    int gone;
    gone = (epoch_beats + 1) / 2;
    return partition_gates[partition] - (gone + 7 - partition) / 8;
  endfunction

  function automatic int reserved_fullest();
    int most;
    most = 0;
    for (int p = 0; p < 8; p++) if (reserved_most(p) > most) most = reserved_most(p);
    return most;
  endfunction

  function automatic int reserved_fewest_room();
    int room;
    room = RESERVE_LIMIT;
    for (int p = 0; p < 8; p++) if (RESERVE_LIMIT - reserved_most(p) < room) room = RESERVE_LIMIT - reserved_most(p);
    return room;
  endfunction

  task automatic send_sample(input logic [71:0] sample, input bit gap_allowed);
    if (gap_allowed && gaps_enabled && chance(25)) begin
      smp_valid = 1'b0;
      repeat (pick(1, 4)) @(negedge clk);
    end
    smp_valid = 1'b1;
    smp_data = sample;
    sample_taken = 1'b0;
    do @(negedge clk); while (!sample_taken);
    sample_taken = 1'b0;
  endtask

  task automatic wait_core_low(input int edges);
    while (core_low_edges < edges) @(negedge clk);
  endtask

  // A non-start sample right after a core reset is dropped by the distributor, so it can
  // test the first cycle after the reset without touching the case's stream.
  task automatic offer_dummy_sample();
    logic [71:0] sample;
    sample = {1'b0, 7'($urandom), 32'($urandom), 32'($urandom)};
    dummy_samples++;
    send_sample(sample, 1'b0);
    smp_valid = 1'b0;
  endtask

  task automatic release_core();
    rst_n = 1'b1;
    rise_cycle = cycle;
    first_take_pending = 1'b1;
  endtask

  // Ring monitor
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= RESET_REACH) ring_armed = 1'b1;
    end else begin
      if (ring_low_edges > 0) ring_low_run = ring_low_edges;
      ring_low_edges = 0;
      if (ring_high_edges < 1000000) ring_high_edges++;
    end

    if (ring_armed) begin
      if (ring_low_edges > 0 || ring_high_edges <= 6) begin
        if (ring_out_valid !== 1'b0 && (ring_low_edges >= RESET_REACH || (ring_low_edges == 0 && ring_low_run + ring_high_edges >= RESET_REACH)))
          fail("ring_out_valid is not low during ring reset");
        ring_byte_count = 0;
      end else begin
        if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
        if (ring_out_valid === 1'b1) begin
          ring_bytes[ring_byte_count] = ring_out_data;
          ring_byte_count++;
          if (ring_byte_count == 4) begin
            ring_returned();
            ring_byte_count = 0;
          end
        end else if (ring_byte_count != 0) begin
          fail($sformatf("ring packet of %0d bytes at ring_out", ring_byte_count));
          ring_byte_count = 0;
        end
        if (ring_outstanding.size() > 0 && ring_cycle - ring_outstanding[0].first_edge > RING_TIMEOUT) ring_timed_out();
      end
    end
  end

  // A lost packet may have been cut, and a node may have taken the rest of it as a read, so
  // the next value that node returns is not checked.
  function automatic void ring_timed_out();
    packet_t packet;
    packet = ring_outstanding.pop_front();
    ring_lost++;
    read_state[packet.hop] = READ_UNKNOWN;
    if (packet.kind == PACKET_FIRST) begin
      fail("the packet offered in the first ring cycle after the ring reset was lost");
      return;
    end
    fail($sformatf("ring packet hop %0d address 0x%02h never came back", packet.hop, packet.address));
    ring_pending.push_front(packet);
  endfunction

  function automatic void ring_returned();
    packet_t packet;
    bit taken;
    if (ring_outstanding.size() == 0) begin
      fail($sformatf("ring packet %02h %02h %02h %02h at ring_out with none outstanding",
                     ring_bytes[0], ring_bytes[1], ring_bytes[2], ring_bytes[3]));
      return;
    end
    packet = ring_outstanding[0];
    if (ring_bytes[0] != 8'(packet.hop - HOPS) || ring_bytes[2] != packet.address[7:0] || ring_bytes[1][6:0] != {6'b0, packet.read}) begin
      fail($sformatf("ring packet %02h %02h %02h %02h came back for hop %0d address 0x%02h",
                     ring_bytes[0], ring_bytes[1], ring_bytes[2], ring_bytes[3], packet.hop, packet.address));
      return;
    end
    void'(ring_outstanding.pop_front());
    taken = ring_bytes[1][7];
    ring_solo = 1'b0;
    if ((!packet.read || !taken) && ring_bytes[3] != packet.data[7:0])
      fail($sformatf("ring packet hop %0d address 0x%02h came back with data 0x%02h instead of 0x%02h",
                     packet.hop, packet.address, ring_bytes[3], packet.data[7:0]));
    if (taken && packet.follows_same_node && last_return_taken && last_return_hop == packet.hop)
      fail($sformatf("hop %0d took two back-to-back packets", packet.hop));
    last_return_taken = taken;
    last_return_hop = packet.hop;
    if (!taken) begin
      ring_untaken++;
      if (packet.follows_same_node) busy_refusals++;
      packet.attempts++;
      if (packet.attempts == RING_ATTEMPTS) begin
        fail($sformatf("hop %0d left address 0x%02h untaken %0d times", packet.hop, packet.address, RING_ATTEMPTS));
        finish_run();
      end
      if (packet.kind != PACKET_FIRST) ring_pending.push_front(packet);
      return;
    end
    last_progress = cycle;
    if (packet.read) ring_read_value(packet, ring_bytes[3]);
    else ring_write_taken(packet);
  endfunction

  function automatic void ring_read_value(input packet_t packet, input logic [7:0] value);
    packet_t previous;
    int hop;
    hop = packet.hop;
    previous = read_previous[hop];
    case (read_state[hop])
      READ_AFTER_RESET: begin
        if (value != 8'h00) fail($sformatf("first read of hop %0d after ring reset returned 0x%02h", hop, value));
      end
      READ_KNOWN: begin
        if (read_previous_valid[hop] && previous.check) begin
          if (previous.kind == PACKET_RESET_READ) reset_reads_checked++;
          else reads_checked++;
          if (value != previous.expected[7:0])
            fail($sformatf("RING MISMATCH segment %0d hop %0d address 0x%02h expected 0x%02h got 0x%02h%s",
                           previous.segment, hop, previous.address, previous.expected[7:0], value,
                           previous.kind == PACKET_RESET_READ ? " (reset value)" : ""));
        end
      end
      default: begin
        if (read_previous_valid[hop] && previous.check) reads_skipped++;
      end
    endcase
    read_previous[hop] = packet;
    read_previous_valid[hop] = 1'b1;
    read_state[hop] = READ_KNOWN;
  endfunction

  function automatic void ring_write_taken(input packet_t packet);
    int key;
    settings_event_t write_event;
    longint land;
    key = packet.hop * 256 + packet.address;
    register_value[key] = packet.data;
    writes_taken++;
    land = cycle + 6 * ring_period_clks;
    if (land > last_write_land) last_write_land = land;
    if (is_settings(packet.hop, packet.address)) begin
      write_event.mask = 8'(1 << partition_of_hop(packet.hop));
      write_event.low = packet.sent_cycle;
      write_event.high = land;
      write_event.finish = land;
      write_event.ring = 1'b0;
      write_event.segment = packet.segment;
      write_event.code_changed = '0;
      write_event.other_changed = 1'b0;
      settings_events.push_back(write_event);
    end
    if (is_status(packet.hop, packet.address) && packet.clears_doubt) status_doubt[packet.hop] = 1'b0;
  endfunction

  // Ring sender
  function automatic int ring_choose();
    int fallback;
    bit blocked;
    if (ring_solo && ring_outstanding.size() > 0) return -1;
    foreach (ring_pending[i]) if (ring_pending[i].kind == PACKET_FIRST) return i;
    fallback = -1;
    for (int i = 0; i < ring_pending.size(); i++) begin
      blocked = 1'b0;
      foreach (ring_outstanding[j])
        if (ring_outstanding[j].hop == ring_pending[i].hop && ring_outstanding[j].address == ring_pending[i].address) blocked = 1'b1;
      if (blocked) continue;
      if (ring_pending[i].hop != last_sent_hop) return i;
      if (fallback < 0) fallback = i;
    end
    return fallback;
  endfunction

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    wait (clocks_ready);
    forever begin
      @(negedge ring_clk);
      #0.001;
      if (!ring_rst_n) begin
        ring_in_valid = 1'b0;
        ring_send_position = 0;
        ring_first_hold = 0;
      end else if (ring_first_hold > 0) begin
        ring_first_hold--;
      end else if (ring_send_position != 0) begin
        case (ring_send_position)
          1: ring_in_data = {7'b0, ring_sending.read};
          2: ring_in_data = ring_sending.address[7:0];
          default: ring_in_data = ring_sending.data[7:0];
        endcase
        ring_send_position = (ring_send_position + 1) % 4;
      end else begin
        int index;
        index = ring_choose();
        if (index < 0) begin
          ring_in_valid = 1'b0;
        end else begin
          ring_sending = ring_pending[index];
          ring_pending.delete(index);
          ring_sending.first_edge = ring_cycle + 1;
          if (ring_sending.kind == PACKET_FIRST) begin
            ring_first_hold = FIRST_RING_EDGE - 1;
            ring_sending.first_edge = ring_cycle + FIRST_RING_EDGE;
          end
          ring_sending.sent_cycle = cycle;
          ring_sending.follows_same_node = ring_in_valid && last_sent_hop == ring_sending.hop;
          last_sent_hop = ring_sending.hop;
          if (ring_sending.kind == PACKET_TRANSIT) transit_sent = 1'b1;
          ring_outstanding.push_back(ring_sending);
          ring_sent++;
          ring_in_valid = 1'b1;
          ring_in_data = ring_sending.hop[7:0];
          ring_send_position = 1;
        end
      end
    end
  end

  function automatic void ring_enqueue(input int hop, input bit read, input int address, input int data, input int kind,
                                       input bit check, input int expected, input int segment, input bit clears_doubt);
    packet_t packet;
    packet.hop = hop;
    packet.read = read;
    packet.address = address;
    packet.data = data;
    packet.kind = kind;
    packet.check = check;
    packet.expected = expected;
    packet.segment = segment;
    packet.clears_doubt = clears_doubt;
    packet.sent_cycle = 0;
    packet.first_edge = 0;
    packet.follows_same_node = 1'b0;
    packet.attempts = 0;
    ring_pending.push_back(packet);
  endfunction

  task automatic ring_wait_idle();
    while (ring_pending.size() != 0 || ring_outstanding.size() != 0 || ring_send_position != 0 || ring_first_hold != 0) @(negedge ring_clk);
  endtask

  // Every read value comes back with the node's next read, so the last read at each node
  // is followed by one more.
  task automatic ring_flush_reads();
    for (int hop = 0; hop < HOPS; hop++)
      if (read_state[hop] == READ_KNOWN && read_previous_valid[hop] && read_previous[hop].check)
        ring_enqueue(hop, 1'b1, read_previous[hop].address, 0, PACKET_FLUSH, 1'b0, 0, -1, 1'b0);
    ring_wait_idle();
  endtask

  task automatic settle_writes();
    while (cycle <= last_write_land) @(negedge clk);
  endtask

  function automatic void issue_writes(input int segment, input bit clears_doubt);
    logic [131:0] entry;
    for (int i = 0; i < segment_write_count[segment]; i++) begin
      entry = case_line[write_line[segment_write_start[segment] + i]];
      ring_enqueue(int'(entry[23:16]), 1'b0, int'(entry[15:8]), int'(entry[7:0]), PACKET_WRITE, 1'b0, 0, segment, clears_doubt);
      if (concurrent_writes[segment] && is_settings(int'(entry[23:16]), int'(entry[15:8]))) concurrent_settings_writes++;
    end
    writes_done[segment] = 1'b1;
  endfunction

  function automatic void issue_reads(input int segment, input bit skip_status);
    logic [131:0] entry;
    int hop;
    int address;
    for (int i = 0; i < segment_read_count[segment]; i++) begin
      entry = case_line[read_line[segment_read_start[segment] + i]];
      hop = int'(entry[23:16]);
      address = int'(entry[15:8]);
      if (hop >= HOPS) begin
        fail($sformatf("case read for hop %0d", hop));
        continue;
      end
      if (is_status(hop, address) && (skip_status || status_doubt[hop])) begin
        reads_skipped++;
        continue;
      end
      ring_enqueue(hop, 1'b1, address, 0, PACKET_READ, 1'b1, int'(entry[7:0]), segment, 1'b0);
    end
  endfunction

  function automatic int current_value(input int hop, input int address);
    int key;
    key = hop * 256 + address;
    return register_value.exists(key) ? register_value[key] : reset_value(hop, address);
  endfunction

  function automatic bit rewrites_only(input int segment);
    logic [131:0] entry;
    bit any;
    any = 1'b0;
    for (int i = 0; i < segment_write_count[segment]; i++) begin
      entry = case_line[write_line[segment_write_start[segment] + i]];
      if (current_value(int'(entry[23:16]), int'(entry[15:8])) != int'(entry[7:0])) return 1'b0;
      any = 1'b1;
    end
    return any;
  endfunction

  // Ring reset
  function automatic void host_reset();
    int count [0:HOPS-1];
    int key;
    ring_pending.delete();
    ring_outstanding.delete();
    reset_check_address.delete();
    for (int hop = 0; hop < HOPS; hop++) begin
      read_state[hop] = READ_AFTER_RESET;
      read_previous_valid[hop] = 1'b0;
      count[hop] = 0;
    end
    foreach (register_value[key_written]) begin
      key = key_written;
      if (count[key / 256] < 3 && !is_status(key / 256, key % 256)) begin
        reset_check_address.push_back(key);
        count[key / 256]++;
      end
    end
    register_value.delete();
  endfunction

  // The first packet after a ring reset is offered in the first ring cycle, and its first
  // byte is held until the edge at which the ring side leaves reset. Should a node cut it or
  // repeat its first byte, the packet comes back changed, and each of its tails is either a
  // read at u_part0 or meant for no node, so nothing is written by accident.
  task automatic ring_reset_pulse(input int segment, input int hold, input bit full);
    settings_event_t reset_event;
    int index;
    int hop;
    int address;
    ring_reset_active = 1'b1;
    ring_rst_n = 1'b0;
    ring_resets++;
    reset_event.code_changed = '0;
    reset_event.other_changed = 1'b0;
    foreach (register_value[key]) begin
      hop = key / 256;
      address = key % 256;
      if (is_status(hop, address) || register_value[key] == reset_value(hop, address)) continue;
      if (hop != 0 && address < 128) reset_event.code_changed[128 * partition_of_hop(hop) + address] = 1'b1;
      else reset_event.other_changed = 1'b1;
    end
    host_reset();
    reset_event.mask = 8'hff;
    reset_event.low = cycle;
    reset_event.high = cycle + RESET_REACH + 2;
    reset_event.finish = FAR;
    reset_event.ring = segment >= 0;
    reset_event.segment = segment;
    settings_events.push_back(reset_event);
    index = settings_events.size() - 1;
    while (ring_low_edges < hold) @(negedge ring_clk);

    ring_rst_n = 1'b1;
    ring_solo = 1'b1;
    ring_enqueue(1, 1'b1, 'h0b, 'h5a, PACKET_FIRST, 1'b1, 0, segment, 1'b0);
    if (full) begin
      for (int hop = 0; hop < HOPS; hop++)
        ring_enqueue(hop, 1'b1, hop == 0 ? 'h10 : 'h80, 0, PACKET_RESET_READ, 1'b1, reset_value(hop, hop == 0 ? 'h10 : 'h80), segment, 1'b0);
      foreach (reset_check_address[i])
        ring_enqueue(reset_check_address[i] / 256, 1'b1, reset_check_address[i] % 256, 0, PACKET_RESET_READ, 1'b1,
                     reset_value(reset_check_address[i] / 256, reset_check_address[i] % 256), segment, 1'b0);
    end else begin
      ring_enqueue(1, 1'b1, 'h80, 0, PACKET_RESET_READ, 1'b1, 'h02, segment, 1'b0);
    end
    ring_wait_idle();
    ring_flush_reads();
    settings_events[index].finish = cycle;
    ring_reset_active = 1'b0;
  endtask

  task automatic wait_ring_reset_done();
    while (ring_reset_active) @(negedge clk);
  endtask

  // A ring reset alone lands while a read is on its way round the ring
  task automatic ring_alone_reset(input int segment);
    int hop;
    int hold;
    ring_wait_idle();
    ring_flush_reads();
    reads_owed = 1'b0;
    hop = pick(0, HOPS - 1);
    transit_sent = 1'b0;
    ring_enqueue(hop, 1'b1, hop == 0 ? pick(0, 'h15) : pick(0, 'h82), 0, PACKET_TRANSIT, 1'b0, 0, segment, 1'b0);
    while (!transit_sent) @(negedge clk);
    repeat (pick(0, (hop + 8) * ring_period_clks)) @(negedge clk);
    if (min_lengths) hold = 4;
    else if (ring_reset_test) hold = pick(6, 12);
    else hold = pick(4, 10);
    ring_reset_pulse(segment, hold, 1'b1);
  endtask

  // With no traffic, successive ring resets step one clk cycle at a time across a write
  // into u_part0's notch tap 0, from the cycle its last byte reaches the node. A write that
  // lands after the reset shows in the read-back of the tap's reset value.
  task automatic ring_offset_reset(input int segment, input int offset);
    longint first_edge;
    ring_wait_idle();
    ring_flush_reads();
    reads_owed = 1'b0;
    transit_sent = 1'b0;
    ring_enqueue(1, 1'b0, 'h80, 'h05, PACKET_TRANSIT, 1'b0, 0, segment, 1'b0);
    while (!transit_sent) @(negedge clk);
    first_edge = ring_outstanding[ring_outstanding.size() - 1].first_edge;
    while (ring_cycle < first_edge + 4) @(negedge clk);
    repeat (offset) @(negedge clk);
    ring_reset_pulse(segment, 4, 1'b0);
  endtask

  task automatic start_ring_alone(input int segment, input bit traffic_follows);
    ring_reset_active = 1'b1;
    for (int hop = 0; hop < HOPS; hop++) status_doubt[hop] = traffic_follows;
    if (min_lengths && segment_sample_count[segment] == 0) begin
      fork
        ring_offset_reset(segment, ring_offset);
      join_none
      ring_offset++;
    end else begin
      fork
        ring_alone_reset(segment);
      join_none
    end
  endtask

  // Write and read back one code entry while the core is held in reset, then restore it
  task automatic ring_probe();
    int hop;
    int address;
    int value;
    hop = pick(1, HOPS - 1);
    address = pick(0, 'h7f);
    value = current_value(hop, address);
    ring_enqueue(hop, 1'b0, address, value ^ 'h5a, PACKET_PROBE, 1'b0, 0, -1, 1'b0);
    ring_enqueue(hop, 1'b1, address, 0, PACKET_PROBE, 1'b1, value ^ 'h5a, -1, 1'b0);
    ring_enqueue(hop, 1'b0, address, value, PACKET_PROBE, 1'b0, 0, -1, 1'b0);
    ring_enqueue(hop, 1'b1, address, 0, PACKET_PROBE, 1'b1, value, -1, 1'b0);
    ring_wait_idle();
    ring_flush_reads();
    probe_done = 1'b1;
  endtask

  // A code entry rewritten with its own value marks the gates in flight without changing
  // any sum
  function automatic void rewrite_code_entry(input int segment);
    int hop;
    int address;
    hop = pick(1, HOPS - 1);
    address = pick(0, 'h7f);
    ring_enqueue(hop, 1'b0, address, current_value(hop, address), PACKET_WRITE, 1'b0, 0, segment, 1'b0);
    concurrent_settings_writes++;
  endfunction

  // One write to every node while its gates are in flight. A settings round rewrites one
  // setting a partition with its own value, a code entry or one of the three notch taps as
  // the round number turns, so that each gate meets one of them. The last round writes
  // registers that are not settings (status or unused addresses), which must mark no gate,
  // and reads the unused ones back as 0.
  function automatic void write_in_flight(input int segment, input int round, input bit settings);
    int address;
    int kind;
    for (int hop = 0; hop < HOPS; hop++) begin
      if (settings && hop > 0) begin
        kind = (partition_of_hop(hop) + round) % 4;
        address = kind == 0 ? pick(0, 'h7f) : 'h80 + kind - 1;
        ring_enqueue(hop, 1'b0, address, current_value(hop, address), PACKET_WRITE, 1'b0, 0, segment, 1'b0);
        concurrent_settings_writes++;
      end else if (!settings) begin
        if (hop == 0) address = pick('h21, 'hff);
        else if (hop % 2 == 1) address = 'h88;
        else address = chance(50) ? pick('h83, 'h87) : pick('h89, 'hff);
        ring_enqueue(hop, 1'b0, address, pick(1, 255), PACKET_WRITE, 1'b0, 0, segment, 1'b0);
        if (!is_status(hop, address))
          ring_enqueue(hop, 1'b1, address, 0, PACKET_READ, 1'b1, 0, segment, 1'b0);
      end
    end
  endfunction

  // Results and reads
  task automatic wait_drain();
    int target;
    longint start;
    if (backpressure_hold) begin
      backpressure_hold = 1'b0;
      fail("the sample stream never stalled with res_ready held low");
    end
    target = epoch_pushed < 2 * gates_contiguous ? epoch_pushed : 2 * gates_contiguous;
    start = cycle;
    while (epoch_beats < target) begin
      @(negedge clk);
      if (cycle - start > BEAT_WAIT && cycle - last_beat_cycle > BEAT_WAIT) begin
        fail($sformatf("%0d result beats missing after %0d cycles", target - epoch_beats, BEAT_WAIT));
        break;
      end
    end
  endtask

  task automatic core_boundary(input int segment, input int payload, input bit whole, input bit late_reads);
    int hold;
    bit writes_next;
    bit probe_phase;
    bit writes_under_reset;

    if (whole) wait_drain();
    if (late_reads) issue_reads(segment, 1'b0);
    if (late_reads || reads_owed) begin
      ring_wait_idle();
      ring_flush_reads();
      reads_owed = 1'b0;
    end
    writes_next = segment_write_count[segment + 1] > 0;
    probe_phase = core_reset_test && payload == 1 && (!probe_done || writes_next);
    writes_under_reset = !core_reset_test && !min_lengths && payload == 1 && writes_next;
    hold = (min_lengths || core_reset_test) ? 8 : pick(8, 20);

    @(negedge clk);
    rst_n = 1'b0;
    core_resets++;
    if (payload == 3) begin
      ring_reset_active = 1'b1;
      fork
        ring_reset_pulse(segment, min_lengths ? 4 : pick(4, 10), 1'b1);
      join_none
    end
    wait_core_low(hold);
    end_epoch();
    for (int hop = 0; hop < HOPS; hop++) status_doubt[hop] = payload == 1 && (status_doubt[hop] || !whole);

    if (writes_under_reset) begin
      issue_writes(segment + 1, 1'b1);
      ring_wait_idle();
      settle_writes();
    end
    release_core();
    if (probe_phase || (writes_next && !writes_done[segment + 1])) begin
      offer_dummy_sample();
    end else begin
      sample_start_now = 1'b1;
      return;
    end

    // A second, longer core reset lets ring writes land while rst_n is low
    if (probe_phase) begin
      @(negedge clk);
      rst_n = 1'b0;
      core_resets++;
      wait_core_low(8);
      end_epoch();
      if (!probe_done) ring_probe();
      if (writes_next) begin
        issue_writes(segment + 1, 1'b1);
        ring_wait_idle();
        settle_writes();
      end
      release_core();
      sample_start_now = 1'b1;
    end
  endtask

  task automatic run_segment(input int segment);
    int next_payload;
    bit core_cut;
    bit ring_next;
    bit early_reads;
    int count;
    bit cut;
    longint cut_cycle;
    int cut_sample;
    int ring_at;
    int rewrite_at;
    bit no_gap;

    next_payload = segment + 1 < segment_total ? segment_payload[segment + 1] : -1;
    core_cut = next_payload == 1 || next_payload == 3;
    ring_next = next_payload == 2;
    if (next_payload >= 0) boundaries[next_payload]++;
    count = segment_sample_count[segment];
    cut = core_cut && random_core_cut;
    ring_at = -1;
    if (ring_next) ring_at = (random_ring_cut && count > 3) ? pick(count / 4, (3 * count) / 4) : count;

    // Register values are read before the samples when a reset will cut the segment or
    // clear its settings. Status bits then depend on traffic and are left out.
    early_reads = cut || ring_next;

    // settings
    if (!writes_done[segment] && segment_write_count[segment] > 0) begin
      wait_ring_reset_done();
      issue_writes(segment, !concurrent_writes[segment]);
      if (!concurrent_writes[segment]) begin
        ring_wait_idle();
        settle_writes();
      end
    end
    if (early_reads) begin
      wait_ring_reset_done();
      issue_reads(segment, 1'b1);
      if (sample_start_now) begin
        reads_owed = 1'b1;
      end else begin
        ring_wait_idle();
        ring_flush_reads();
      end
    end

    // samples
    push_expected(segment);
    sample_segment = segment;
    no_gap = sample_start_now;
    if (!sample_start_now) @(negedge clk);
    sample_start_now = 1'b0;

    // A random cut falls anywhere from the first quarter of the samples to the last results
    cut_cycle = cut ? cycle + pick(count / 4, count + 1200) : FAR;

    // The first reset of core_reset cuts the second group instead, while every partition
    // runs pass 2 of its first gate, from dwell half 0
    cut_sample = count;
    if (cut && core_reset_test && boundaries[1] == 1 && count >= 1024) begin
      cut_cycle = FAR;
      cut_sample = pick(576, 960);
    end
    rewrite_at = settings_mid_test && count >= 64 ? pick(count / 4, (3 * count) / 4) : -1;

    // A long settings_mid segment gets a round of writes in every second group instead, a
    // quarter of the way into it, so that no gate meets two rounds
    if (count > 2048) rewrite_at = -1;

    // The second backpressure segment lets its backlog grow by one gate a partition a
    // round, three groups in and sixteen gates out, and holds the stream while they go.
    // Every count on the way up is then left by two releases in a row.
    stepping = ready_mode == READY_HOLD && segment > 0;
    for (int i = 0; i < cut_sample && cycle < cut_cycle; i++) begin
      if (stepping && i > 0 && i % 24 == 0) release_gates(16);
      if (stepping && i >= count - TAIL_SAMPLES) stepping = 1'b0;
      if (i == ring_at) start_ring_alone(segment, 1'b1);
      if (i == rewrite_at) rewrite_code_entry(segment);
      if (settings_mid_test && count > 2048 && i % 1024 == 128 && i + 256 < count)
        write_in_flight(segment, i / 1024, i + 1024 < count);
      send_sample(case_line[sample_line[segment_sample_start[segment] + i]][71:0], !no_gap);
      no_gap = 1'b0;
    end
    smp_valid = 1'b0;
    stepping = 1'b0;
    if (ring_at == count) start_ring_alone(segment, 1'b0);

    // boundary
    if (core_cut) begin
      if (cut_sample < count) cut_cycle = cycle;
      while (cut && cycle < cut_cycle) @(negedge clk);
      core_boundary(segment, next_payload, !cut, !early_reads);
      return;
    end
    wait_ring_reset_done();
    if (settings_mid_test && next_payload == 0 && rewrites_only(segment + 1)) begin
      concurrent_writes[segment + 1] = 1'b1;
      if (!early_reads) issue_reads(segment, 1'b1);
      sample_start_now = 1'b1;
      return;
    end
    wait_drain();
    if (!early_reads) issue_reads(segment, 1'b0);
    ring_wait_idle();
    ring_flush_reads();
    reads_owed = 1'b0;
  endtask

  // Verdict
  function automatic void finish_run();
    real gate_cycles;
    int gates;
    int last;
    string verdict;
    string summary;
    if (finished) return;
    finished = 1'b1;

    if (workload_test && errors == 0) begin
      gates = epoch_beats / 2;
      // The window runs from the first gate of the second group to the first gate of a later
      // group, so that the spacing of the gates within a group does not bias the mean.
      last = 8 + 8 * ((gates - 9) / 8);
      if (last - 8 < 64 || !gate_done_cycle.exists(8) || !gate_done_cycle.exists(last)) begin
        fail($sformatf("workload gave %0d gates, fewer than the 73 needed for a steady-state figure", gates));
      end else begin
        gate_cycles = real'(gate_done_cycle[last] - gate_done_cycle[8]) / real'(last - 8);
        $display("FIGURE gate_cycles %0.2f", gate_cycles);
      end
    end

    verdict = errors == 0 ? "SUMMARY" : "BENCH FAIL";
    summary = {$sformatf("%s test=%s seed=%0d: %0d beats checked in full, %0d after a ring reset in part, ",
                          verdict, test_name, seed, beats_exact, beats_partial),
               $sformatf("%0d cut by a core reset, %0d wrong; settings flag placed for %0d beats (%0d in flight), unplaced for %0d; ",
                          beats_dropped, beats_bad, flags_placed, flags_in_flight, flags_unplaced),
               $sformatf("%0d samples (%0d dummy); ring %0d packets, %0d writes, %0d reads and %0d reset values checked, ",
                          samples_accepted, dummy_samples, ring_sent, writes_taken, reads_checked, reset_reads_checked),
               $sformatf("%0d reads skipped, %0d refused (%0d busy), %0d lost; %0d core and %0d ring resets; ",
                          reads_skipped, ring_untaken, busy_refusals, ring_lost, core_resets, ring_resets),
               $sformatf("%0d physical bounds checked; pass-through over %0d cycles; %0d errors",
                          bounds_checked, pt_checked, errors)};
    $display("%s", summary);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void require(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  task automatic configure_test();
    gaps_enabled = 1'b0;
    ready_mode = READY_ALWAYS;
    random_core_cut = 1'b0;
    random_ring_cut = 1'b0;
    min_lengths = 1'b0;
    core_reset_test = 1'b0;
    ring_reset_test = 1'b0;
    settings_mid_test = 1'b0;
    workload_test = 1'b0;
    case (test_name)
      "basic", "pulse_index", "realign": begin
        gaps_enabled = 1'b1;
        ready_mode = READY_RANDOM;
      end
      "core_reset": begin
        gaps_enabled = 1'b1;
        ready_mode = READY_RANDOM;
        random_core_cut = 1'b1;
        core_reset_test = 1'b1;
      end
      "ring_reset": begin
        gaps_enabled = 1'b1;
        ready_mode = READY_RANDOM;
        random_ring_cut = 1'b1;
        ring_reset_test = 1'b1;
      end
      "resets_min": begin
        gaps_enabled = 1'b1;
        ready_mode = READY_RANDOM;
        random_core_cut = 1'b1;
        random_ring_cut = 1'b1;
        min_lengths = 1'b1;
      end
      "backpressure": ready_mode = READY_HOLD;
      "settings_mid": settings_mid_test = 1'b1;
      "workload": workload_test = 1'b1;
      "ring_load", "overflow", "short_gates": ;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
    backpressure_hold = ready_mode == READY_HOLD;
  endtask

  // Sequence of a run
  initial begin
    errors = 0;
    printed = 0;
    notes = 0;
    cycle = 0;
    ring_cycle = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    res_ready = 1'b0;
    pt_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_low_edges = 0;
    core_armed = 1'b0;
    core_started = 1'b0;
    ring_low_edges = 0;
    ring_low_run = 0;
    ring_high_edges = 0;
    ring_armed = 1'b0;
    ring_byte_count = 0;
    ring_send_position = 0;
    ring_first_hold = 0;
    ring_solo = 1'b1;
    last_sent_hop = -1;
    last_return_taken = 1'b0;
    last_return_hop = -1;
    transit_sent = 1'b0;
    last_write_land = 0;
    ring_reset_active = 1'b0;
    sample_taken = 1'b0;
    sample_segment = 0;
    sample_start_now = 1'b0;
    first_take_pending = 1'b0;
    rise_cycle = 0;
    hold_pending = 1'b0;
    hold_data = '0;
    pt_filled = 0;
    stall_count = 0;
    backpressure_stalled = 1'b0;
    stepping = 1'b0;
    {release_wanted, release_beats, release_count, release_residue, release_delay, held_cycles} = '0;
    release_active = 1'b0;
    last_progress = 0;
    last_beat_cycle = 0;
    probe_done = 1'b0;
    reads_owed = 1'b0;
    finished = 1'b0;
    epoch_beats = 0;
    epoch_pushed = 0;
    {beats_exact, beats_partial, beats_bad, beats_dropped} = '0;
    {flags_placed, flags_in_flight, flags_unplaced} = '0;
    {samples_accepted, dummy_samples, ring_sent, ring_untaken, ring_lost, busy_refusals} = '0;
    {writes_taken, reads_checked, reads_skipped, reset_reads_checked, core_resets, ring_resets} = '0;
    {concurrent_settings_writes, ring_offset, pt_checked, bounds_expected, bounds_checked} = '0;
    for (int i = 0; i < 4; i++) boundaries[i] = 0;
    for (int hop = 0; hop < HOPS; hop++) begin
      read_state[hop] = READ_AFTER_RESET;
      read_previous_valid[hop] = 1'b0;
      status_doubt[hop] = 1'b0;
    end
    distributor_reset();

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else seed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    if ($value$plusargs("ring_phase_ps=%d", ring_period_clks)) ring_phase_ns = real'(ring_period_clks % 10000) / 1000.0;
    else ring_phase_ns = real'($urandom % 10000) / 1000.0;
    ring_period_clks = int'($ceil(10.0 / period_ns));
    if (!$value$plusargs("case=%s", case_path)) case_path = {"tests/cases/", test_name, ".hex"};
    $display("lovage_dpe_tb test=%s seed=%0d period_ns=%0.3f ring_phase_ns=%0.3f", test_name, seed, period_ns, ring_phase_ns);
    configure_test();
    if (!finished) load_case();
    if (!finished) begin
      clocks_ready = 1'b1;
      run_case();
    end
  end

  task automatic run_case();
    // both resets, the ring released first so that its core side is out of reset before traffic
    ring_reset_pulse(-1, 8, 1'b1);
    wait_core_low(16);
    rst_n = 1'b1;
    core_started = 1'b1;
    last_progress = cycle;
    last_beat_cycle = cycle;

    for (int segment = 0; segment < segment_total; segment++) run_segment(segment);

    // last results and reads
    wait_drain();
    ring_wait_idle();
    ring_flush_reads();
    if (expect_queue.size() != 0) fail($sformatf("%0d expected result beats never came", expect_queue.size()));
    if (bounds_checked != bounds_expected)
      fail($sformatf("%0d of the case's %0d physical bounds were never checked", bounds_expected - bounds_checked, bounds_expected));
    if (ring_offset > 0) $display("ring resets at %0d successive clk offsets across a transfer", ring_offset);
    repeat (200) @(negedge clk);

    // what each run must have exercised
    case (test_name)
      "core_reset": require(boundaries[1] > 0 && probe_done, "the case has no core reset for the bench to apply");
      "ring_reset": require(boundaries[2] > 0, "the case has no ring reset for the bench to apply");
      "resets_min": require(boundaries[1] > 0 && boundaries[2] > 0 && boundaries[3] > 0 && ring_offset > 0,
                            "the case lacks a core reset, a ring reset or both together");
      "realign", "short_gates": require(boundaries[1] > 0, "the case has no core reset for the bench to apply");
      "ring_load": require(boundaries[1] > 0 && busy_refusals > 0, "the case loads no table under a core reset");
      "backpressure": require(backpressure_stalled, "the sample stream never stalled");
      "settings_mid": require(concurrent_settings_writes > 0 && flags_in_flight > 0,
                              "no settings write landed with gates known to be in flight");
      default: ;
    endcase
    finish_run();
  endtask

endmodule
