`timescale 1ns / 1ps

module rch_tb;

  localparam int GROUPS = 4;
  localparam int PAIR_WORDS = 128;
  localparam int MAX_SAMPLES = 40000;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_ACCESSES = 512;
  localparam int MAX_STOPS = 4;
  localparam int STOP_WORDS = 5;
  localparam int MAX_RESETS = 2;
  localparam int RESET_WORDS = 3;
  localparam int MAX_WRITES = 6;
  localparam int WRITE_WORDS = 3;
  localparam int RESETS_AT = 3 + MAX_STOPS * STOP_WORDS;
  localparam int WRITES_AT = RESETS_AT + 1 + MAX_RESETS * RESET_WORDS;
  localparam int EXACT_HEADER = WRITES_AT + 1 + MAX_WRITES * WRITE_WORDS;
  localparam int EXACT_SIZE = 2 + GROUPS * (EXACT_HEADER + MAX_FRAMES * (1 + PAIR_WORDS));
  localparam int STOP_EDGES = 32;
  localparam int FLAG_DELAY = 8;
  localparam int LATENCY_MARGIN = 250;
  localparam int SETTLE = 1100;
  localparam int SWEEP_EDGES = 40;
  localparam int SCAN_HOLD = 200;
  // sample edges from a clock's return to the gated edge that takes a value written while it was stopped:
  // flag 8, synchronizer 2, release sequence 4, gated synchronizer 2
  localparam int LANDED_EDGE = 16;
  localparam int RING_ACCESS = 10;
  localparam int RESET_SAMPLE_LAG = 800;
  localparam int RESET_SAMPLE_FAR = 4400;
  localparam int RESET_SAVE_LAG = 800;
  localparam int RESET_SAVE_FROZEN = 5000;
  // soft reset 4, release 3, restore wait 4, restore 8 (six reads and the two load stages)
  localparam int SKIP_WINDOW = 19;
  localparam int TOP_NODE = 4;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam longint DATA_DELAY_PS = 3400;
  localparam real RING_PERIOD = 40.0;
  localparam real POR_WIDTH = 100.0;

  localparam logic [7:0] PAIR_ID = 8'h00;
  localparam logic [7:0] COMMAND = 8'h01;
  localparam logic [7:0] SAVE_SLOT = 8'h02;
  localparam logic [7:0] RESTORE_SLOT = 8'h03;
  localparam logic [7:0] SLOT_VALID = 8'h04;
  localparam logic [7:0] LMS_CONFIG = 8'h05;
  localparam logic [7:0] LOOP_CONFIG = 8'h06;
  localparam logic [7:0] INIT_MAIN = 8'h07;
  localparam logic [7:0] INIT_FREQ = 8'h08;
  localparam logic [7:0] STATUS = 8'h09;
  localparam logic [7:0] TOP_ID = 8'h00;
  localparam logic [7:0] SYNC_TOL = 8'h02;
  localparam logic [7:0] LOCK_STATUS = 8'h03;
  localparam logic [7:0] DROP_STATUS = 8'h04;

  localparam logic [7:0] ACK = 8'h01;
  localparam logic [7:0] ERROR = 8'h02;

  typedef enum int {READY_ALWAYS, READY_BURSTS, READY_LOW} ready_mode_t;

  // top ports
  logic [GROUPS-1:0] sample_clk = '0;
  logic [GROUPS-1:0] clk_stable = '1;
  logic [23:0] sample_data [GROUPS] = '{default: '0};
  logic core_clk = 0;
  logic [31:0] fmt_data;
  logic [1:0] fmt_group;
  logic fmt_last;
  logic fmt_valid;
  logic fmt_ready = 1;
  logic ring_clk = 0;
  logic [7:0] ring_in = '0;
  logic [7:0] ring_out;
  logic por_n = 1;
  logic scan_mode = 0;
  logic [18:0] scan_out;

  rch_top dut (
    .s0_clk(sample_clk[0]),
    .s0_clk_stable(clk_stable[0]),
    .s0_data(sample_data[0]),
    .s1_clk(sample_clk[1]),
    .s1_clk_stable(clk_stable[1]),
    .s1_data(sample_data[1]),
    .s2_clk(sample_clk[2]),
    .s2_clk_stable(clk_stable[2]),
    .s2_data(sample_data[2]),
    .s3_clk(sample_clk[3]),
    .s3_clk_stable(clk_stable[3]),
    .s3_data(sample_data[3]),
    .core_clk(core_clk),
    .fmt_data(fmt_data),
    .fmt_group(fmt_group),
    .fmt_last(fmt_last),
    .fmt_valid(fmt_valid),
    .fmt_ready(fmt_ready),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .por_n(por_n),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(19'd0),
    .scan_out(scan_out)
  );

  // case data
  string test_name = "";
  string case_name = "nominal";
  logic [31:0] case_size [2];
  logic [95:0] samples [MAX_SAMPLES];
  logic [31:0] expected [GROUPS * MAX_FRAMES * PAIR_WORDS];
  logic [31:0] timing [GROUPS * 2 * MAX_FRAMES * 2];
  int sample_count = 0;
  int frame_count = 0;

  // reference of the bit-exact runs from model/exact.py: per group a header, then the frame pairs
  logic [31:0] exact [EXACT_SIZE];
  bit exact_run = 0;
  bit exact_group [GROUPS] = '{default: 0};
  int exact_base [GROUPS];
  int exact_pairs [GROUPS] = '{default: 0};
  int exact_next [GROUPS] = '{default: 0};
  int exact_stops [GROUPS] = '{default: 0};
  int exact_stop_next [GROUPS] = '{default: 0};
  int exact_write_next [GROUPS] = '{default: 0};
  int restart_gain [GROUPS] = '{default: 16};
  int delivered_frames [GROUPS][MAX_FRAMES];
  logic [7:0] settings_shadow [GROUPS][4] = '{default: '{8'h07, 8'h91, 8'h80, 8'h00}};

  function automatic int stop_word(int group, int stop, int index);
    return int'(exact[exact_base[group] + 3 + stop * STOP_WORDS + index]);
  endfunction

  function automatic int reset_word(int reset, int group, int index);
    return int'(exact[exact_base[group] + RESETS_AT + 1 + reset * RESET_WORDS + index]);
  endfunction

  function automatic int write_word(int group, int write, int index);
    return int'(exact[exact_base[group] + WRITES_AT + 1 + write * WRITE_WORDS + index]);
  endfunction

  function automatic int exact_frame(int group, int index);
    return int'(exact[exact_base[group] + EXACT_HEADER + index * (1 + PAIR_WORDS)]);
  endfunction

  // por_n falls after sample edge A and rises before edge E of every group, as the reference plans
  function automatic void check_planned_reset(int reset, bit rising);
    for (int g = 0; g < GROUPS; g++)
      if (reset >= int'(exact[exact_base[g] + RESETS_AT]))
        fail($sformatf("bench: power-on reset %0d is not in the reference", reset));
      else if (rising && tape_index[g] + 1 != reset_word(reset, g, 1))
        fail($sformatf("bench: por_n rises before sample %0d of group %0d, the reference plans %0d",
                       tape_index[g] + 1, g, reset_word(reset, g, 1)));
      else if (!rising && tape_index[g] != reset_word(reset, g, 0))
        fail($sformatf("bench: por_n falls after sample %0d of group %0d, the reference plans %0d",
                       tape_index[g], g, reset_word(reset, g, 0)));
  endfunction

  // group whose samples [23:12] a group receives, which makes its track B another group's track B
  int upper_source [GROUPS] = '{0, 1, 2, 3};

  function automatic int track_source(int group, int track);
    return track == 1 ? upper_source[group] : group;
  endfunction

  function automatic int mark_start(int group, int track, int frame);
    return int'(timing[((track_source(group, track) * 2 + track) * frame_count + frame) * 2]);
  endfunction

  function automatic int track_end(int group, int track, int frame);
    return int'(timing[((track_source(group, track) * 2 + track) * frame_count + frame) * 2 + 1]);
  endfunction

  // track B carries the odd codeword words
  function automatic logic [31:0] expected_word(int group, int frame, int index);
    return expected[(track_source(group, index % 2) * frame_count + frame) * PAIR_WORDS + index];
  endfunction

  function automatic int frame_end(int group, int frame);
    int a = track_end(group, 0, frame);
    int b = track_end(group, 1, frame);
    return a > b ? a : b;
  endfunction

  function automatic int first_mark(int group, int frame);
    int a = mark_start(group, 0, frame);
    int b = mark_start(group, 1, frame);
    return a < b ? a : b;
  endfunction

  // fall of the flag for a stop of hold samples whose flag rises SETTLE samples before the frame's first mark
  function automatic int settled_fall(int group, int frame, int hold);
    return first_mark(group, frame) - SETTLE - FLAG_DELAY - hold;
  endfunction

  function automatic int mid_frame(int group, int frame);
    return (mark_start(group, 0, frame) + track_end(group, 0, frame)) / 2;
  endfunction

  function automatic logic [23:0] sample_word(int group, int index);
    logic [95:0] line = samples[index];
    return line[24 * group +: 24];
  endfunction

  // the front end can negate track A over a stretch of samples, and its gain can clip them or, in
  // sixteenths after the noise, weaken them
  int negate_from [GROUPS] = '{default: -1};
  int negate_to [GROUPS] = '{default: -1};
  int gain_shift [GROUPS] = '{default: 0};
  int gain_sixteenths [GROUPS] = '{default: 16};
  int noise_milli [GROUPS] = '{default: 0};

  // added noise, close to Gaussian, from a hash of the sample so that it does not depend on timing
  // the sum of four hash bytes has an rms of 147.8 about its mean of 510
  function automatic int front_end_noise(int group, int index, int lane);
    logic [31:0] hash = 32'(index) * 32'h9e3779b1 + 32'(4 * group + lane + 1) * 32'h85ebca6b;
    int sum;
    hash ^= hash >> 15;
    hash *= 32'h2c1b3c6d;
    hash ^= hash >> 12;
    hash *= 32'h297a2d39;
    hash ^= hash >> 15;
    sum = int'(hash[7:0]) + int'(hash[15:8]) + int'(hash[23:16]) + int'(hash[31:24]) - 510;
    return (sum * noise_milli[group] + (sum < 0 ? -73900 : 73900)) / 147800;
  endfunction

  function automatic logic [23:0] front_end_word(int group, int index);
    logic [23:0] word = sample_word(group, index);
    logic [23:0] upper = sample_word(upper_source[group], index);
    int value;
    word[23:12] = upper[23:12];
    if (index >= negate_from[group] && index < negate_to[group])
      word[11:6] = word[11:6] == 6'h20 ? 6'h1f : -word[11:6];
    for (int lane = 0; lane < 4; lane++) begin
      value = int'($signed(word[6 * lane +: 6]));
      if (noise_milli[group] > 0)
        value += front_end_noise(group, index, lane);
      value = (value * gain_sixteenths[group]) >>> 4;
      value = value <<< gain_shift[group];
      word[6 * lane +: 6] = value > 31 ? 6'h1f : value < -32 ? 6'h20 : 6'(value);
    end
    return word;
  endfunction

  // failure and watchdog
  longint core_cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycle = 200000;

  bit failed = 0;

  // $finish ends the run after the current time step, so later checks in that step stay quiet
  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s (core cycle %0d, %0t)", reason, core_cycle, $time);
    report_progress();
    $finish;
  endfunction

  // clocks
  // +period_ns sets the core clock, and each sample clock keeps its own offset from it in ps. A clock whose
  // period is an odd number of ps is high for the shorter half
  localparam longint BASE_PERIOD_PS = 7500;
  longint period_ps = period_from_plusargs();
  bit period_given = $test$plusargs("period_ns=");

  function automatic longint period_from_plusargs();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      return BASE_PERIOD_PS;
    return longint'(period_ns * 1000.0);
  endfunction

  function automatic real in_ns(longint time_ps);
    return real'(time_ps) / 1000.0;
  endfunction

  // a lead that the base period sets in sample periods, at the period of the run
  function automatic longint at_period(longint base_ps);
    return (base_ps * period_ps + BASE_PERIOD_PS / 2) / BASE_PERIOD_PS;
  endfunction

  // samples that the base period sets as room for ring accesses, at the period of the run. The ring clock
  // is the same at every period, so the room keeps its time rather than its count
  function automatic int ring_room(int samples);
    return int'(samples * BASE_PERIOD_PS / period_ps);
  endfunction

  initial begin
    forever begin
      #(in_ns(period_ps / 2));
      core_clk = 1;
      core_cycle++;
      if (core_cycle > watchdog_cycle)
        fail("watchdog: the run did not finish in time");
      #(in_ns(period_ps - period_ps / 2));
      core_clk = 0;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = 1;
      ring_cycle++;
      #(RING_PERIOD / 2.0);
      ring_clk = 0;
    end
  end

  function automatic longint sample_period_ps(int group);
    case (group)
      0: return period_ps;
      1: return period_ps - 4;
      2: return period_ps + 4;
      default: return period_ps - 2;
    endcase
  endfunction

  function automatic real sample_period(int group);
    return in_ns(sample_period_ps(group));
  endfunction

  // sample clocks and the tape
  // the tape index counts every sample period, so that samples of a stopped clock are lost
  int tape_index [GROUPS] = '{default: 0};
  bit clock_running [GROUPS] = '{default: 1};
  bit stop_pending [GROUPS] = '{default: 0};
  int edges_after_fall [GROUPS] = '{default: 0};
  int restart_index [GROUPS] = '{default: -1};
  int flag_countdown [GROUPS] = '{default: 0};
  int fall_index [GROUPS] = '{default: 0};
  int return_index [GROUPS] = '{default: 0};
  int flag_rise_index [GROUPS] = '{default: 0};
  realtime last_edge_time [GROUPS] = '{default: 0.0};

  // the front end's word and the flag change DATA_DELAY_PS after an edge
  function automatic void change_sample(int group, bit rose);
    if (rose)
      sample_data[group] = front_end_word(group, tape_index[group]);
    if (flag_countdown[group] > 0) begin
      flag_countdown[group]--;
      if (flag_countdown[group] == 0) begin
        clk_stable[group] = 1;
        flag_rise_index[group] = tape_index[group];
      end
    end
  endfunction

  task automatic drive_sample_clock(int group);
    longint period = sample_period_ps(group);
    longint high = period / 2;
    bit rose;
    #(1.3 * group + 0.4);
    forever begin
      if (tape_index[group] == restart_index[group]) begin
        if (!clock_running[group]) begin
          clock_running[group] = 1;
          if (exact_group[group])
            gain_sixteenths[group] = restart_gain[group];
          return_index[group] = tape_index[group];
          flag_countdown[group] = FLAG_DELAY;
        end
        else if (!clk_stable[group]) begin
          flag_countdown[group] = 1;
        end
      end
      rose = clock_running[group];
      if (clock_running[group]) begin
        sample_clk[group] = 1;
        last_edge_time[group] = $realtime;
        if (stop_pending[group]) begin
          edges_after_fall[group]++;
          if (edges_after_fall[group] == STOP_EDGES) begin
            clock_running[group] = 0;
            stop_pending[group] = 0;
          end
        end
      end

      // the data change and the fall are separate events, and below 6.8 ns the fall comes first
      if (DATA_DELAY_PS <= high) begin
        #(in_ns(DATA_DELAY_PS));
        change_sample(group, rose);
        #(in_ns(high - DATA_DELAY_PS));
        sample_clk[group] = 0;
        #(in_ns(period - high));
      end
      else begin
        #(in_ns(high));
        sample_clk[group] = 0;
        #(in_ns(DATA_DELAY_PS - high));
        change_sample(group, rose);
        #(in_ns(period - DATA_DELAY_PS));
      end
      tape_index[group]++;
      if (sample_count > 0 && tape_index[group] >= sample_count)
        fail($sformatf("group %0d ran past the end of case %s", group, case_name));
    end
  endtask

  for (genvar g = 0; g < GROUPS; g++) begin : sample_clock
    initial drive_sample_clock(g);
  end

  task automatic request_stop(int group, bit keep_clock);
    if (!clk_stable[group] || stop_pending[group] || !clock_running[group])
      fail($sformatf("bench: stop of group %0d requested while it is not running", group));
    clk_stable[group] = 0;
    fall_index[group] = tape_index[group];
    if (!keep_clock) begin
      edges_after_fall[group] = 0;
      stop_pending[group] = 1;
    end
  endtask

  task automatic restart(int group, int index);
    if (index <= tape_index[group])
      fail($sformatf("bench: restart of group %0d planned in the past", group));
    restart_index[group] = index;
    if (exact_group[group])
      check_planned_stop(group, index);
  endtask

  // the reference holds for the stops that it planned, to the sample
  function automatic void check_planned_stop(int group, int index);
    int stop = exact_stop_next[group];
    if (stop >= exact_stops[group])
      fail($sformatf("bench: stop %0d of group %0d is not in the reference", stop, group));
    else if (fall_index[group] != stop_word(group, stop, 0) || index != stop_word(group, stop, 1))
      fail($sformatf("bench: stop %0d of group %0d falls at sample %0d and restarts at %0d, the reference at %0d and %0d",
                     stop, group, fall_index[group], index, stop_word(group, stop, 0), stop_word(group, stop, 1)));
    restart_gain[group] = stop_word(group, stop, 3);
    exact_stop_next[group]++;
  endfunction

  task automatic wait_index(int group, int index);
    if (index >= sample_count)
      fail($sformatf("bench: sample %0d lies beyond case %s", index, case_name));
    while (tape_index[group] < index)
      @(posedge core_clk);
    #1;
  endtask

  task automatic wait_samples(int group, int count);
    wait_index(group, tape_index[group] + count);
  endtask

  task automatic wait_clock_stopped(int group);
    while (clock_running[group] || stop_pending[group])
      @(posedge core_clk);
  endtask

  task automatic wait_flag_high(int group);
    while (!clk_stable[group])
      @(posedge core_clk);
  endtask

  task automatic check_still_stopped(int group);
    if (clock_running[group])
      fail($sformatf("bench: group %0d restarted before its checks ended", group));
  endtask

  // power-on reset
  longint fmt_reset_until = NEVER;
  longint ring_check_from = NEVER;
  longint por_ring_cycle = 0;
  bit checking = 0;

  task automatic pulse_por(real width);
    por_n = 0;
    fmt_reset_until = NEVER;
    ring_check_from = NEVER;
    #(width);
    por_n = 1;
    por_ring_cycle = ring_cycle;
    ring_check_from = ring_cycle + 3;
    fmt_reset_until = core_cycle + 10;
    checking = 1;
  endtask

  // waits for the first ring cycle in which the released ring domain takes a byte
  task automatic wait_ring_release();
    while (ring_cycle < por_ring_cycle + 3)
      @(posedge ring_clk);
    #1;
  endtask

  // ring driver and monitor
  logic [7:0] ring_request [MAX_ACCESSES][4];
  logic [7:0] ring_response [MAX_ACCESSES][4];
  bit ring_done [MAX_ACCESSES];
  int ring_posted = 0;
  int ring_sent = 0;
  int ring_byte = 0;
  int sent_ticket [64] = '{default: -1};
  int sent_byte [64] = '{default: 0};
  longint sent_cycle [64] = '{default: -1};

  initial begin
    int slot;
    forever begin
      @(posedge ring_clk);
      #2;
      slot = int'(ring_cycle % 64);
      sent_cycle[slot] = ring_cycle;
      if (ring_sent < ring_posted) begin
        ring_in = ring_request[ring_sent][ring_byte];
        sent_ticket[slot] = ring_sent;
        sent_byte[slot] = ring_byte;
        ring_byte++;
        if (ring_byte == 4) begin
          ring_byte = 0;
          ring_sent++;
        end
      end
      else begin
        ring_in = '0;
        sent_ticket[slot] = -1;
      end
    end
  end

  // every byte returns exactly five ring cycles after it entered
  always @(negedge ring_clk) begin
    longint source;
    int slot;
    int ticket;
    int index;
    source = ring_cycle - 5;
    slot = int'(source % 64);
    ticket = sent_ticket[slot];
    index = sent_byte[slot];
    if (por_n && source >= ring_check_from) begin
      if (sent_cycle[slot] != source || ticket < 0) begin
        if (ring_out !== 8'h00)
          fail($sformatf("ring_out is %h where the idle byte is due", ring_out));
      end
      else begin
        ring_response[ticket][index] = ring_out;
        if (index < 2 && ring_out !== ring_request[ticket][index])
          fail($sformatf("ring byte %0d of packet %0d left as %h, entered as %h",
                         index, ticket, ring_out, ring_request[ticket][index]));
        if (index == 3)
          ring_done[ticket] = 1;
      end
    end
  end

  function automatic int ring_post(bit write, int node, logic [7:0] address, logic [7:0] data);
    int ticket = ring_posted;
    if (ticket >= MAX_ACCESSES)
      fail("bench: too many ring accesses");
    ring_request[ticket][0] = {1'b1, write, 3'(node), 3'b000};
    ring_request[ticket][1] = address;
    ring_request[ticket][2] = write ? data : 8'h00;
    ring_request[ticket][3] = 8'h00;
    ring_done[ticket] = 0;
    ring_posted++;
    return ticket;
  endfunction

  task automatic ring_wait(int ticket, output logic [7:0] data, output logic [7:0] status);
    longint limit = ring_cycle + 64;
    while (!ring_done[ticket]) begin
      @(negedge ring_clk);
      if (ring_cycle > limit)
        fail($sformatf("ring packet %0d never came back", ticket));
    end
    data = ring_response[ticket][2];
    status = ring_response[ticket][3];
  endtask

  function automatic string node_name(int node);
    return node == TOP_NODE ? "top" : $sformatf("group %0d", node);
  endfunction

  task automatic ring_access(bit write, int node, logic [7:0] address, logic [7:0] data,
                             output logic [7:0] result, output logic [7:0] status);
    int ticket = ring_post(write, node, address, data);
    ring_wait(ticket, result, status);
  endtask

  task automatic ring_read(int node, logic [7:0] address, output logic [7:0] value);
    logic [7:0] status;
    ring_access(0, node, address, 8'h00, value, status);
    if (status !== ACK)
      fail($sformatf("ring read of %s register %h: status %h, expected acknowledge", node_name(node), address, status));
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [7:0] value);
    logic [7:0] echo;
    logic [7:0] status;
    ring_access(1, node, address, value, echo, status);
    if (status !== ACK)
      fail($sformatf("ring write of %s register %h: status %h, expected acknowledge", node_name(node), address, status));
    if (echo !== value)
      fail($sformatf("ring write of %s register %h: data byte left as %h", node_name(node), address, echo));
  endtask

  task automatic ring_expect(int node, logic [7:0] address, logic [7:0] mask, logic [7:0] value, string what);
    logic [7:0] seen;
    ring_read(node, address, seen);
    if ((seen & mask) !== (value & mask))
      fail($sformatf("%s: %s register %h reads %h, expected %h under mask %h",
                     what, node_name(node), address, seen, value, mask));
  endtask

  task automatic ring_expect_status(bit write, int node, logic [7:0] address, logic [7:0] expected_status, string what);
    logic [7:0] data;
    logic [7:0] status;
    ring_access(write, node, address, 8'h00, data, status);
    if (status !== expected_status)
      fail($sformatf("%s: status %h, expected %h", what, status, expected_status));
  endtask

  // formatter
  ready_mode_t ready_mode = READY_ALWAYS;
  logic [31:0] random_state = 32'h1d2c3b4a;
  bit burst_high = 1;
  int burst_left = 0;

  function automatic int next_random(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      #1;
      case (ready_mode)
        READY_ALWAYS: fmt_ready = 1;
        READY_LOW: fmt_ready = 0;
        default: begin
          if (burst_left == 0) begin
            burst_high = !burst_high;
            burst_left = burst_high ? 1 + next_random(64) : 1 + next_random(48);
          end
          fmt_ready = burst_high;
          burst_left--;
        end
      endcase
    end
  end

  // scoreboard
  bit required [GROUPS][MAX_FRAMES];
  bit forbidden [GROUPS][MAX_FRAMES];
  int final_frame [GROUPS] = '{default: 0};
  int last_delivered [GROUPS] = '{default: -1};
  int delivered [GROUPS] = '{default: 0};
  longint first_last_cycle [GROUPS] = '{default: -1};
  longint last_last_cycle [GROUPS] = '{default: -1};
  int words_after_first [GROUPS] = '{default: 0};
  logic [31:0] pair_words [PAIR_WORDS];
  int pair_count = 0;
  int pair_group = 0;
  int discarded = 0;
  bit holding = 0;
  logic [31:0] held_data = '0;
  logic [1:0] held_group = '0;
  logic held_last = 0;

  initial begin
    for (int g = 0; g < GROUPS; g++)
      for (int k = 0; k < MAX_FRAMES; k++) begin
        required[g][k] = 1;
        forbidden[g][k] = 0;
      end
  end

  task automatic check_exact_pair();
    int group = pair_group;
    int index = exact_next[group];
    int base;
    int frame;
    int bits = 0;
    int first_bad = -1;
    if (index >= exact_pairs[group])
      fail($sformatf("group %0d sent frame pair %0d, beyond the %0d of the reference", group, index, exact_pairs[group]));
    base = exact_base[group] + EXACT_HEADER + index * (1 + PAIR_WORDS);
    frame = int'(exact[base]);
    for (int j = 0; j < PAIR_WORDS; j++)
      if (pair_words[j] !== exact[base + 1 + j]) begin
        bits += $countones(pair_words[j] ^ exact[base + 1 + j]);
        if (first_bad < 0)
          first_bad = j;
      end
    if (first_bad >= 0)
      fail($sformatf("group %0d frame pair %0d (reference %0d, frame %0d): %0d bits differ, first in word %0d: %h, expected %h",
                     group, delivered[group], index, frame, bits, first_bad, pair_words[first_bad],
                     exact[base + 1 + first_bad]));
    delivered_frames[group][index] = frame;
    exact_next[group]++;
    last_delivered[group] = frame;
    delivered[group]++;
    if (first_last_cycle[group] < 0)
      first_last_cycle[group] = core_cycle;
    else
      words_after_first[group] += PAIR_WORDS;
    last_last_cycle[group] = core_cycle;
    $display("group %0d frame pair %0d delivered at core cycle %0d, bit-exact", group, frame, core_cycle);
  endtask

  task automatic check_pair();
    logic [31:0] id = pair_words[0];
    int group = pair_group;
    int frame = int'(id[15:0]);
    int mismatches = 0;
    int first_bad = -1;
    if (exact_group[group]) begin
      check_exact_pair();
      return;
    end
    if (id[31:24] != 8'ha5 || id[23:18] != 6'd0)
      fail($sformatf("frame pair from group %0d starts with %h, which names no frame", group, id));
    if (int'(id[17:16]) != group)
      fail($sformatf("frame pair of group %0d sent with fmt_group %0d", id[17:16], group));
    if (frame >= frame_count)
      fail($sformatf("group %0d sent frame pair %0d, beyond the case", group, frame));
    if (frame <= last_delivered[group])
      fail($sformatf("group %0d sent frame pair %0d after frame pair %0d (duplicate or out of order)",
                     group, frame, last_delivered[group]));
    if (forbidden[group][frame])
      fail($sformatf("group %0d sent frame pair %0d, which must have been dropped", group, frame));
    for (int k = last_delivered[group] + 1; k < frame; k++)
      if (required[group][k])
        fail($sformatf("group %0d frame pair %0d is missing (frame pair %0d came next)", group, k, frame));
    for (int j = 0; j < PAIR_WORDS; j++)
      if (pair_words[j] !== expected_word(group, frame, j)) begin
        mismatches++;
        if (first_bad < 0)
          first_bad = j;
      end
    if (mismatches > 0)
      fail($sformatf("group %0d frame pair %0d: %0d words differ, first word %0d is %h, expected %h",
                     group, frame, mismatches, first_bad, pair_words[first_bad],
                     expected_word(group, frame, first_bad)));
    last_delivered[group] = frame;
    delivered[group]++;
    if (first_last_cycle[group] < 0)
      first_last_cycle[group] = core_cycle;
    else
      words_after_first[group] += PAIR_WORDS;
    last_last_cycle[group] = core_cycle;
    $display("group %0d frame pair %0d delivered at core cycle %0d", group, frame, core_cycle);
  endtask

  // outputs change at the rising edge, so they are judged at the falling edge before the next one
  always @(negedge core_clk) begin
    bit in_reset;
    in_reset = !por_n || core_cycle <= fmt_reset_until;
    if (checking) begin
      if (holding && !in_reset)
        if (!fmt_valid || fmt_data !== held_data || fmt_group !== held_group || fmt_last !== held_last)
          fail("fmt_valid fell or fmt_data, fmt_group or fmt_last changed while fmt_ready was low");
      if (in_reset && !fmt_valid && pair_count != 0) begin
        discarded++;
        pair_count = 0;
      end
      if (fmt_valid && fmt_ready && por_n) begin
        if (pair_count == 0)
          pair_group = int'(fmt_group);
        else if (int'(fmt_group) != pair_group)
          fail($sformatf("group %0d word inside a frame pair of group %0d", fmt_group, pair_group));
        pair_words[pair_count] = fmt_data;
        pair_count++;
        if (fmt_last !== (pair_count == PAIR_WORDS))
          fail($sformatf("fmt_last is %b on word %0d of a frame pair", fmt_last, pair_count - 1));
        if (pair_count == PAIR_WORDS) begin
          check_pair();
          pair_count = 0;
        end
      end
      holding = fmt_valid && !fmt_ready;
      held_data = fmt_data;
      held_group = fmt_group;
      held_last = fmt_last;
    end
  end

  // frame pairs that a disturbance may cost
  function automatic int nth_mark_frame(int group, int index, int nth);
    int result = -1;
    for (int track = 0; track < 2; track++) begin
      int seen = 0;
      int found = -1;
      for (int frame = 0; frame < frame_count && found < 0; frame++)
        if (mark_start(group, track, frame) >= index) begin
          seen++;
          if (seen == nth)
            found = frame;
        end
      if (found < 0)
        return -1;
      if (found > result)
        result = found;
    end
    return result;
  endfunction

  task automatic outage(int group, int from_index, int resume_index, int nth);
    int first = nth_mark_frame(group, resume_index, nth);
    if (first < 0)
      fail($sformatf("bench: case %s ends before mark %0d after sample %0d", case_name, nth, resume_index));
    for (int frame = 0; frame < first; frame++)
      if (frame_end(group, frame) + LATENCY_MARGIN >= from_index)
        required[group][frame] = 0;
    $display("group %0d: disturbed from sample %0d, resumed at %0d, every frame pair from %0d required",
             group, from_index, resume_index, first);
  endtask

  // the latest frame pair, over the groups, that begins with the nth mark from now
  function automatic int latest_mark_frame(int nth);
    int latest = 0;
    for (int g = 0; g < GROUPS; g++)
      if (nth_mark_frame(g, tape_index[g], nth) > latest)
        latest = nth_mark_frame(g, tape_index[g], nth);
    return latest;
  endfunction

  // a frame pair that a soft reset cuts through must not arrive
  function automatic void forbid_cut(int group, int index);
    for (int frame = 0; frame < frame_count; frame++)
      if (first_mark(group, frame) < index && frame_end(group, frame) > index)
        forbidden[group][frame] = 1;
  endfunction

  task automatic set_final(int frame);
    longint limit = 0;
    for (int g = 0; g < GROUPS; g++) begin
      final_frame[g] = frame;
      if (longint'(frame_end(g, frame)) > limit)
        limit = longint'(frame_end(g, frame));
      if (exact_pairs[g] > 0 && longint'(frame_end(g, exact_frame(g, exact_pairs[g] - 1))) > limit)
        limit = longint'(frame_end(g, exact_frame(g, exact_pairs[g] - 1)));
    end
    watchdog_cycle = limit + 4000;
  endtask

  task automatic wait_final();
    bit done = 0;
    while (!done) begin
      @(posedge core_clk);
      done = 1;
      for (int g = 0; g < GROUPS; g++)
        if (last_delivered[g] < final_frame[g]
            || (exact_next[g] < exact_pairs[g] && exact_frame(g, exact_next[g]) <= final_frame[g]))
          done = 0;
    end
  endtask

  function automatic void report_progress();
    for (int g = 0; g < GROUPS; g++)
      $display("group %0d: sample %0d, %0d frame pairs delivered, last %0d, waiting for %0d",
               g, tape_index[g], delivered[g], last_delivered[g], final_frame[g]);
  endfunction

  // stop and restart checks
  task automatic expect_stopped(int group, int slot);
    ring_expect(group, STATUS, 8'h01, 8'h01, "STATUS.stopped while the clock is stopped");
    ring_expect(group, SLOT_VALID, 8'(1 << slot), 8'(1 << slot), $sformatf("SLOT_VALID of slot %0d while stopped", slot));
    check_still_stopped(group);
  endtask

  task automatic expect_restored(int group, bit from_slot);
    wait_flag_high(group);
    wait_samples(group, 100);
    ring_expect(group, STATUS, 8'h1f, {3'b000, 1'b1, from_slot, 3'b000},
                from_slot ? "STATUS after a restore from a valid slot" : "STATUS after a restore of initial values");
  endtask

  task automatic stop_for(int group, int fall, int hold, int slot);
    wait_index(group, fall);
    request_stop(group, 0);
    restart(group, fall + hold);
    outage(group, fall, fall + hold + FLAG_DELAY, 2);
    wait_clock_stopped(group);
    expect_stopped(group, slot);
    if (exact_group[group])
      apply_planned_settings(group);
  endtask

  // LMS_CONFIG, LOOP_CONFIG, INIT_MAIN and INIT_FREQ for the restart, written while the clock is stopped
  task automatic apply_planned_settings(int group);
    logic [31:0] settings = 32'(stop_word(group, exact_stop_next[group] - 1, 2));
    for (int i = 0; i < 4; i++)
      if (settings[8 * i +: 8] !== settings_shadow[group][i]) begin
        ring_write(group, LMS_CONFIG + 8'(i), settings[8 * i +: 8]);
        settings_shadow[group][i] = settings[8 * i +: 8];
      end
    check_still_stopped(group);
  endtask

  // byte 2 passes in the first ring cycle after the value written while stopped has landed, ahead of the
  // restore's loads; the sender holds a write until the last one is seen, so the restore takes the old value
  task automatic write_in_restore(int group, logic [7:0] address, logic [7:0] value);
    realtime landed = 1.3 * group + 0.4 + (restart_index[group] + LANDED_EDGE) * sample_period(group);
    longint passing = longint'($ceil((landed + 1.0 + RING_PERIOD / 2.0) / RING_PERIOD));
    longint post = passing - (7 - group);
    int ticket;
    logic [7:0] data;
    logic [7:0] status;
    if (ring_cycle >= post)
      fail($sformatf("bench: write to group %0d in its restore planned in the past", group));
    while (ring_cycle < post)
      @(posedge ring_clk);
    #1;
    if (ring_sent < ring_posted)
      fail("bench: the ring is busy where the write in the restore is posted");
    ticket = ring_post(1, group, address, value);
    ring_wait(ticket, data, status);
    if (status !== ACK)
      fail($sformatf("write of group %0d register %h in its restore: status %h", group, address, status));
    settings_shadow[group][address - LMS_CONFIG] = value;
  endtask

  // planned writes go into an empty ring RING_ACCESS cycles apart; byte 2 passes group g's node 7 - g
  // cycles after the post, and the group takes it at its third sample edge after that
  longint planned_cycle = 0;

  task automatic planned_post(bit first, int group, logic [7:0] address, logic [7:0] value,
                              output int ticket, output int posted);
    longint passing;
    longint period;
    int taken;
    planned_cycle = first ? ring_cycle + 1 : planned_cycle + RING_ACCESS;
    if (ring_cycle >= planned_cycle)
      fail($sformatf("bench: planned write of group %0d register %h falls in the past", group, address));
    while (ring_cycle < planned_cycle)
      @(posedge ring_clk);
    #1;
    if (ring_sent < ring_posted)
      fail("bench: the ring is busy where a planned write is posted");
    posted = tape_index[group];

    // in ps from the first sample edge
    passing = (planned_cycle + 7 - group) * longint'(RING_PERIOD * 1000.0) - longint'(RING_PERIOD * 500.0)
              - 1300 * group - 400;
    period = sample_period_ps(group);
    if (passing % period == 0)
      fail($sformatf("bench: a planned write passes the node of group %0d at one of its sample edges", group));
    taken = int'(passing / period) + 3;
    if (exact_group[group])
      check_planned_write(group, taken, address, value);
    ticket = ring_post(1, group, address, value);
  endtask

  task automatic planned_write(bit first, int group, logic [7:0] address, logic [7:0] value, output int posted);
    int ticket;
    logic [7:0] data;
    logic [7:0] status;
    planned_post(first, group, address, value, ticket, posted);
    ring_wait(ticket, data, status);
    if (status !== ACK)
      fail($sformatf("planned write of group %0d register %h: status %h", group, address, status));
  endtask

  function automatic void check_planned_write(int group, int taken, logic [7:0] address, logic [7:0] value);
    int write = exact_write_next[group];
    if (write >= int'(exact[exact_base[group] + WRITES_AT]))
      fail($sformatf("bench: write %0d of group %0d is not in the reference", write, group));
    else if (write_word(group, write, 0) != taken || write_word(group, write, 1) != int'(address)
             || write_word(group, write, 2) != int'(value))
      fail($sformatf("bench: group %0d takes register %h = %h at sample %0d, the reference plans %h = %h at %0d",
                     group, address, value, taken, write_word(group, write, 1), write_word(group, write, 2),
                     write_word(group, write, 0)));
    exact_write_next[group]++;
  endfunction

  // frozen adaptation and a zero initial centre tap let the group recover only from a correctly saved slot
  task automatic freeze_adaptation(int group);
    logic [7:0] config_value;
    ring_read(group, LMS_CONFIG, config_value);
    ring_write(group, LMS_CONFIG, config_value | 8'h10);
    ring_write(group, INIT_MAIN, 8'h00);
  endtask

  // runs
  task automatic run_workload();
    real rate = 0.0;
    set_final(7);
    wait_final();
    for (int g = 0; g < GROUPS; g++) begin
      if (last_last_cycle[g] <= first_last_cycle[g])
        fail($sformatf("group %0d delivered too few frame pairs to measure", g));
      rate += 1000.0 * real'(words_after_first[g]) / real'(last_last_cycle[g] - first_last_cycle[g]);
    end
    $display("FIGURE words_per_kcycle %.1f", rate);
    if (rate < 225.0)
      fail($sformatf("words_per_kcycle %.1f is below 225", rate));
  endtask

  task automatic run_stop_restart();
    int save_slot [GROUPS] = '{5, 1, 2, 1};
    int restore_slot [GROUPS] = '{5, 6, 2, 1};
    int early;
    int back;
    int fall;

    for (int g = 0; g < GROUPS; g++) begin
      ring_write(g, SAVE_SLOT, 8'(save_slot[g]));
      ring_write(g, RESTORE_SLOT, 8'(restore_slot[g]));
    end
    set_final(10);

    // save and restore of one slot
    stop_for(0, settled_fall(0, 3, 300), 300, save_slot[0]);
    expect_restored(0, 1);

    // first restore of a slot never saved, from an INIT_MAIN written while stopped and not from the
    // default that follows it into the restore
    stop_for(1, settled_fall(1, 4, 300), 300, save_slot[1]);
    write_in_restore(1, INIT_MAIN, 8'h80);
    expect_restored(1, 0);

    // the earlier track's mark falls in the first cycles after the flag rises
    early = mark_start(2, 0, 5) < mark_start(2, 1, 5) ? 0 : 1;
    back = mark_start(2, early, 5) - FLAG_DELAY - 4;
    stop_for(2, back - 700, 700, save_slot[2]);
    expect_restored(2, 1);

    // a stop during the restore wait leaves the saved slot alone
    fall = settled_fall(3, 7, 400) - 4 - FLAG_DELAY - 400;
    stop_for(3, fall, 400, save_slot[3]);
    wait_flag_high(3);
    wait_samples(3, 4);
    request_stop(3, 0);
    restart(3, tape_index[3] + 400);
    outage(3, fall, tape_index[3] + 400 + FLAG_DELAY, 2);
    wait_clock_stopped(3);
    expect_stopped(3, save_slot[3]);
    expect_restored(3, 1);

    // a clear of one slot alone, then a second save into it
    ring_write(0, SLOT_VALID, 8'(1 << save_slot[0]));
    ring_expect(0, SLOT_VALID, 8'hff, 8'h00, "SLOT_VALID after the clear of the saved slot");
    stop_for(0, settled_fall(0, 9, 300), 300, save_slot[0]);
    expect_restored(0, 1);
    wait_final();
    report_stops();
  endtask

  // the gate latency is the reference's, from the flag's fall to the last gated edge, which the restored
  // group's words bear out only through the state that it saved
  task automatic report_stops();
    int latency = 0;
    int resume;
    int next_fall;
    int first;
    int mark;
    for (int g = 0; g < GROUPS; g++)
      for (int stop = 0; stop < exact_stops[g]; stop++) begin
        if (stop_word(g, stop, 4) - stop_word(g, stop, 0) > latency)
          latency = stop_word(g, stop, 4) - stop_word(g, stop, 0);
        resume = stop_word(g, stop, 1) + FLAG_DELAY;
        next_fall = stop + 1 < exact_stops[g] ? stop_word(g, stop + 1, 0) : sample_count;
        first = -1;
        for (int k = 0; k < exact_next[g] && first < 0; k++)
          if (first_mark(g, delivered_frames[g][k]) >= resume)
            first = delivered_frames[g][k];
        if (first < 0 || first_mark(g, first) > next_fall)
          continue;
        mark = 0;
        for (int n = 1; n <= 4 && mark == 0; n++)
          if (nth_mark_frame(g, resume, n) == first)
            mark = n;
        $display("FIGURE restart_mark_group%0d_stop%0d %0d", g, stop, mark);
        if (mark == 0 || mark > 2)
          fail($sformatf("group %0d delivers its first aligned frame pair after stop %0d from frame %0d, not from the second mark",
                         g, stop, first));
      end
    $display("FIGURE gate_latency_cycles %0d", latency);
    if (latency > STOP_EDGES)
      fail($sformatf("gate latency of %0d sample cycles is beyond the %0d that the front end allows", latency, STOP_EDGES));
    $display("FIGURE stop_restart_cycles %0d", core_cycle);
    if (core_cycle >= 50000)
      fail($sformatf("the stop and restart read takes %0d cycles, beyond 50,000", core_cycle));
  endtask

  // every soft reset and register write is posted at a planned ring edge, so that the reference knows the
  // sample at which each group takes it
  task automatic run_reset_sample();
    int group_from [GROUPS];
    int from;
    int third;
    int command;
    int follow;
    int posted;
    logic [7:0] data;
    logic [7:0] status;
    set_final(3);
    wait_index(1, mid_frame(1, 1));
    from = tape_index[1];
    planned_post(1, 1, COMMAND, 8'h01, command, posted);
    follow = ring_post(1, 1, SAVE_SLOT, 8'h04);
    ring_wait(command, data, status);
    if (status !== ACK)
      fail("sample soft reset command was not acknowledged");
    ring_wait(follow, data, status);
    if (status !== ACK)
      fail("ring write right after the sample soft reset was not acknowledged");
    outage(1, from, tape_index[1] + 60, 2);
    forbid_cut(1, from);
    wait_samples(1, 300);
    ring_expect(1, SAVE_SLOT, 8'h07, 8'h04, "SAVE_SLOT written right after the sample soft reset");
    ring_expect(1, STATUS, 8'h1f, 8'h10, "STATUS after the sample soft reset");
    ring_expect(0, SAVE_SLOT, 8'h07, 8'h00, "SAVE_SLOT of another group");

    // then every other group, so that each partition's own soft reset path is exercised
    set_final(5);
    wait_index(0, mid_frame(0, 2));
    for (int g = 0; g < GROUPS; g++)
      if (g != 1) begin
        group_from[g] = tape_index[g];
        planned_write(g == 0, g, COMMAND, 8'h01, posted);
        outage(g, group_from[g], tape_index[g] + 60, 2);
        forbid_cut(g, group_from[g]);
      end
    wait_samples(0, 300);
    for (int g = 0; g < GROUPS; g++)
      ring_expect(g, STATUS, 8'h1f, 8'h10, "STATUS after the sample soft reset of each group");
    wait_final();

    // a start frequency far off on group 0 and the largest LMS step on group 2 each keep their group
    // from any frame pair until the defaults return
    third = 0;
    for (int g = 0; g < GROUPS; g++)
      if (frame_end(g, 5) > third)
        third = frame_end(g, 5);
    third += RESET_SAMPLE_LAG;
    if (tape_index[0] >= third)
      fail("bench: the far-off settings are planned in the past");
    wait_index(0, third);
    set_final(latest_mark_frame(4));
    planned_write(1, 0, INIT_FREQ, 8'h80, posted);
    planned_write(0, 2, LMS_CONFIG, 8'h00, posted);
    for (int g = 0; g < GROUPS; g += 2) begin
      planned_write(0, g, COMMAND, 8'h01, posted);
      group_from[g] = posted;
      forbid_cut(g, group_from[g]);
      for (int frame = 0; frame < frame_count; frame++)
        if (first_mark(g, frame) > group_from[g] + 100
            && frame_end(g, frame) + LATENCY_MARGIN < group_from[g] + RESET_SAMPLE_FAR)
          forbidden[g][frame] = 1;
    end
    wait_index(2, group_from[2] + RESET_SAMPLE_FAR);
    planned_write(1, 0, INIT_FREQ, 8'h00, posted);
    planned_write(0, 2, LMS_CONFIG, 8'h07, posted);
    for (int g = 0; g < GROUPS; g += 2) begin
      planned_write(0, g, COMMAND, 8'h01, posted);
      outage(g, group_from[g], tape_index[g] + 60, 2);
    end
    set_final(latest_mark_frame(2));
    wait_final();
  endtask

  task automatic run_reset_core();
    int from [GROUPS];
    int command;
    int follow;
    int first;
    logic [7:0] data;
    logic [7:0] status;
    set_final(3);
    wait_index(0, mid_frame(0, 1));
    ring_write(TOP_NODE, SYNC_TOL, 8'h01);
    for (int g = 0; g < GROUPS; g++)
      from[g] = tape_index[g];
    fmt_reset_until = NEVER;
    command = ring_post(1, TOP_NODE, COMMAND, 8'h01);
    follow = ring_post(0, TOP_NODE, SYNC_TOL, 8'h00);
    ring_wait(command, data, status);
    if (status !== ACK)
      fail("core soft reset command was not acknowledged");
    ring_wait(follow, data, status);
    if (status !== ACK || data[2:0] !== 3'd1)
      fail($sformatf("SYNC_TOL read right after the core soft reset: data %h, status %h", data, status));
    fmt_reset_until = core_cycle + 20;
    for (int g = 0; g < GROUPS; g++)
      outage(g, from[g], tape_index[g], 1);

    // group 1 frame 2 has two mark errors on each track, frame 3 one
    first = nth_mark_frame(1, tape_index[1], 1);
    if (first != 2)
      fail($sformatf("bench: the first mark of group 1 after the core soft reset is that of frame %0d", first));
    required[1][2] = 0;
    forbidden[1][2] = 1;
    wait_final();
    ring_expect(TOP_NODE, SYNC_TOL, 8'h07, 8'h01, "SYNC_TOL after the core soft reset");
  endtask

  task automatic run_reset_save();
    int command;
    int fall;
    int from;
    int second;
    int posted;
    logic [7:0] data;
    logic [7:0] status;
    set_final(3);
    ring_write(2, SAVE_SLOT, 8'h02);
    ring_write(2, RESTORE_SLOT, 8'h02);
    wait_index(2, settled_fall(2, 2, 400) - 5 * 8);

    // byte 2 passes the group 2 node five ring cycles after the post; the flag falls 26 ns before it at
    // 7.5 ns, and as many sample periods before at other periods, so that the command reaches the sample
    // domain about six cycles after the fall, inside the six save writes
    planned_post(1, 2, COMMAND, 8'h01, command, posted);
    #(5 * RING_PERIOD - 1.0 - in_ns(at_period(26000)));
    fall = tape_index[2];
    request_stop(2, 0);
    restart(2, fall + 400);
    outage(2, fall, fall + 400 + FLAG_DELAY, 2);
    ring_wait(command, data, status);
    if (status !== ACK)
      fail("sample soft reset command was not acknowledged");
    wait_clock_stopped(2);
    expect_stopped(2, 2);
    if (exact_group[2])
      apply_planned_settings(2);
    else
      freeze_adaptation(2);
    expect_restored(2, 1);
    wait_final();

    // a soft reset onto the frozen initial values, whose zero centre tap must deliver nothing
    second = frame_end(2, 3) + RESET_SAVE_LAG;
    if (tape_index[2] >= second)
      fail("bench: the soft reset onto the frozen initial values is planned in the past");
    wait_index(2, second);
    planned_write(1, 2, RESTORE_SLOT, 8'h07, posted);
    planned_write(0, 2, COMMAND, 8'h01, posted);
    from = posted;
    set_final(nth_mark_frame(2, from + RESET_SAVE_FROZEN, 2));
    for (int frame = 0; frame < frame_count; frame++)
      if (first_mark(2, frame) > from + 100 && frame_end(2, frame) + LATENCY_MARGIN < from + RESET_SAVE_FROZEN)
        forbidden[2][frame] = 1;
    wait_index(2, from + RESET_SAVE_FROZEN);

    // defaults back, so that adaptation recovers the group
    planned_write(1, 2, LMS_CONFIG, 8'h07, posted);
    planned_write(0, 2, INIT_MAIN, 8'h80, posted);
    planned_write(0, 2, COMMAND, 8'h01, posted);
    outage(2, from, tape_index[2] + 60, 2);
    set_final(nth_mark_frame(2, tape_index[2] + 60, 2));
    wait_final();
  endtask

  task automatic run_por_running();
    int from [GROUPS];
    set_final(3);
    wait_index(0, mid_frame(0, 1));
    ring_write(TOP_NODE, SYNC_TOL, 8'h02);
    ring_write(1, SAVE_SLOT, 8'h05);
    if (exact_run) begin
      if (tape_index[0] > reset_word(0, 0, 0))
        fail("bench: the power-on reset is planned in the past");
      wait_index(0, reset_word(0, 0, 0));
      check_planned_reset(0, 0);
    end
    for (int g = 0; g < GROUPS; g++)
      from[g] = tape_index[g];
    pulse_por(POR_WIDTH);
    if (exact_run)
      check_planned_reset(0, 1);
    wait_ring_release();
    ring_expect(TOP_NODE, TOP_ID, 8'hff, 8'hd8, "TOP_ID in the first ring cycle after por_n");
    for (int g = 0; g < GROUPS; g++)
      outage(g, from[g], tape_index[g], 2);
    ring_expect(TOP_NODE, SYNC_TOL, 8'h07, 8'h03, "SYNC_TOL after por_n");
    ring_expect(1, SAVE_SLOT, 8'h07, 8'h00, "SAVE_SLOT after por_n");
    wait_final();
  endtask

  // por_n and the returns come at the reference's samples when it has them
  task automatic run_por_stopped();
    int back;
    set_final(3);
    wait_index(0, first_mark(0, 2) - 2000);
    for (int g = 0; g < GROUPS; g++)
      request_stop(g, g >= 2);
    wait_clock_stopped(0);
    wait_clock_stopped(1);
    ring_expect(2, SLOT_VALID, 8'h01, 8'h01, "SLOT_VALID after the stop of group 2");
    if (exact_run) begin
      if (tape_index[0] > reset_word(0, 0, 0))
        fail("bench: the power-on reset is planned in the past");
      wait_index(0, reset_word(0, 0, 0));
      check_planned_reset(0, 0);
    end
    pulse_por(POR_WIDTH);
    if (exact_run)
      check_planned_reset(0, 1);
    wait_ring_release();
    ring_expect(TOP_NODE, TOP_ID, 8'hff, 8'hd8, "TOP_ID in the first ring cycle after por_n");
    for (int g = 0; g < GROUPS; g++)
      ring_expect(g, SLOT_VALID, 8'hff, 8'h00, "SLOT_VALID after por_n");
    for (int g = 0; g < GROUPS; g++) begin
      back = exact_run ? stop_word(g, 0, 1) : tape_index[g] + 50;
      restart(g, back);
      outage(g, fall_index[g], back + FLAG_DELAY, 2);
    end
    for (int g = 0; g < GROUPS; g++)
      expect_restored(g, 0);
    wait_final();
  endtask

  // track B of group 2 carries four errors in the mark of frame 2, two of them in its last two bits, so
  // that the late-aligned window must count the bits it takes in the same step
  task automatic run_skew();
    set_final(3);
    required[2][2] = 0;
    forbidden[2][2] = 1;
    wait_final();
  endtask

  task automatic run_backpressure();
    int from [GROUPS];
    int last = 0;
    set_final(7);
    wait_index(0, frame_end(0, 0) + 600);
    for (int g = 0; g < GROUPS; g++)
      from[g] = tape_index[g];
    ready_mode = READY_LOW;
    repeat (8900)
      @(posedge core_clk);
    ready_mode = READY_BURSTS;
    for (int g = 0; g < GROUPS; g++)
      outage(g, from[g], tape_index[g], 2);
    for (int g = 0; g < GROUPS; g++)
      if (nth_mark_frame(g, tape_index[g], 2) > last)
        last = nth_mark_frame(g, tape_index[g], 2);
    set_final(last);
    wait_samples(0, 300);
    for (int g = 0; g < GROUPS; g++)
      ring_expect(g, STATUS, 8'h06, 8'h06, "STATUS overflow flags after the long stall");
    wait_final();
    // cleared only once delivery has resumed, since a buffer that is still full sets its flag again
    for (int g = 0; g < GROUPS; g++) begin
      ring_write(g, STATUS, 8'h06);
      ring_expect(g, STATUS, 8'h06, 8'h00, "STATUS overflow flags after writing 1 to them");
    end
    ring_expect(TOP_NODE, DROP_STATUS, 8'h0f, 8'h0f, "DROP_STATUS after the overflow");
    ring_write(TOP_NODE, DROP_STATUS, 8'h0f);
    ring_expect(TOP_NODE, DROP_STATUS, 8'h0f, 8'h00, "DROP_STATUS after writing 1 to it");
  endtask

  task automatic run_ring();
    int tickets [16];
    logic [7:0] data;
    logic [7:0] status;
    logic [7:0] pair_id [GROUPS];
    logic [7:0] loop_config;
    logic [7:0] lock;
    set_final(4);

    // identities and reset values, posted back to back
    tickets[0] = ring_post(0, TOP_NODE, TOP_ID, 8'h00);
    for (int g = 0; g < GROUPS; g++)
      tickets[1 + g] = ring_post(0, g, PAIR_ID, 8'h00);
    ring_wait(tickets[0], data, status);
    if (status !== ACK || data !== 8'hd8)
      fail($sformatf("TOP_ID reads %h with status %h", data, status));
    for (int g = 0; g < GROUPS; g++) begin
      ring_wait(tickets[1 + g], pair_id[g], status);
      if (status !== ACK || pair_id[g][1:0] !== 2'(g) || pair_id[g][7:4] < 4'd3 || pair_id[g][7:4] > 4'd7
          || pair_id[g][7:4] !== pair_id[0][7:4])
        fail($sformatf("PAIR_ID of group %0d reads %h with status %h", g, pair_id[g], status));
    end
    ring_expect(TOP_NODE, COMMAND, 8'hff, 8'h00, "top COMMAND");
    ring_expect(TOP_NODE, SYNC_TOL, 8'h07, 8'h03, "SYNC_TOL reset value");
    for (int g = 0; g < GROUPS; g++) begin
      ring_expect(g, COMMAND, 8'hff, 8'h00, "COMMAND");
      ring_expect(g, SAVE_SLOT, 8'h07, 8'h00, "SAVE_SLOT reset value");
      ring_expect(g, RESTORE_SLOT, 8'h07, 8'h00, "RESTORE_SLOT reset value");
      ring_expect(g, SLOT_VALID, 8'hff, 8'h00, "SLOT_VALID reset value");
      ring_expect(g, INIT_MAIN, 8'hff, 8'h80, "INIT_MAIN reset value");
      ring_expect(g, INIT_FREQ, 8'hff, 8'h00, "INIT_FREQ reset value");
      ring_expect(g, STATUS, 8'h0f, 8'h00, "STATUS after power-on");
    end

    // unmapped addresses, read-only registers and absent nodes
    ring_expect_status(0, 0, 8'h0a, ERROR, "read of unmapped address 0x0a of group 0");
    ring_expect_status(0, 3, 8'hff, ERROR, "read of unmapped address 0xff of group 3");
    ring_expect_status(0, TOP_NODE, 8'h05, ERROR, "read of unmapped address 0x05 of the top");
    ring_expect_status(1, 2, PAIR_ID, ERROR, "write of read-only PAIR_ID");
    ring_expect_status(1, TOP_NODE, TOP_ID, ERROR, "write of read-only TOP_ID");
    ring_expect_status(1, TOP_NODE, LOCK_STATUS, ERROR, "write of read-only LOCK_STATUS");
    ring_access(0, 5, PAIR_ID, 8'h00, data, status);
    if (status !== 8'h00 || data !== 8'h00)
      fail($sformatf("read of absent node 5 came back with data %h, status %h", data, status));
    ring_access(1, 7, SAVE_SLOT, 8'h3c, data, status);
    if (status !== 8'h00 || data !== 8'h3c)
      fail($sformatf("write to absent node 7 came back with data %h, status %h", data, status));

    // each node decodes its own address
    for (int g = 0; g < GROUPS; g++)
      ring_write(g, SAVE_SLOT, 8'(g + 4));
    for (int g = 0; g < GROUPS; g++)
      ring_expect(g, SAVE_SLOT, 8'h07, 8'(g + 4), "SAVE_SLOT written per group");
    for (int g = 0; g < GROUPS; g++)
      ring_write(g, SAVE_SLOT, 8'h00);

    // lock status of groups in mid-payload
    wait_index(0, 3250);
    ring_read(TOP_NODE, LOCK_STATUS, lock);
    for (int g = 0; g < GROUPS; g++) begin
      int k = 0;
      bit mid_payload = 0;
      while (k < frame_count - 1 && mark_start(g, 0, k + 1) <= tape_index[g])
        k++;
      mid_payload = k >= 1;
      for (int t = 0; t < 2; t++)
        if (tape_index[g] < mark_start(g, t, k) + 400 || tape_index[g] + 400 > track_end(g, t, k))
          mid_payload = 0;
      if (mid_payload && !lock[g])
        fail($sformatf("LOCK_STATUS %h: group %0d has no aligned frame pair in mid-payload", lock, g));
    end
    ring_write(TOP_NODE, DROP_STATUS, 8'h0f);
    ring_expect(TOP_NODE, DROP_STATUS, 8'h0f, 8'h00, "DROP_STATUS after writing 1 to it");

    // first stop of group 1 saves slot 1
    ring_write(1, SAVE_SLOT, 8'h01);
    stop_for(1, 3500, 900, 1);
    ring_expect(1, SLOT_VALID, 8'hff, 8'h02, "SLOT_VALID after one save");
    ring_expect(1, PAIR_ID, 8'h03, 8'h01, "PAIR_ID of a stopped group");
    ring_read(1, LOOP_CONFIG, loop_config);
    ring_write(1, LOOP_CONFIG, ~loop_config);
    ring_expect(1, LOOP_CONFIG, 8'hff, ~loop_config, "LOOP_CONFIG of a stopped group");
    ring_write(1, LOOP_CONFIG, loop_config);
    ring_write(1, RESTORE_SLOT, 8'h01);
    ring_expect(1, RESTORE_SLOT, 8'h07, 8'h01, "RESTORE_SLOT of a stopped group");
    check_still_stopped(1);
    expect_restored(1, 1);

    // second stop saves slot 4, then slot 1 is cleared and the restore slot written three times
    ring_write(1, SAVE_SLOT, 8'h04);
    stop_for(1, settled_fall(1, 3, 900), 900, 4);
    ring_expect(1, SLOT_VALID, 8'hff, 8'h12, "SLOT_VALID after two saves");
    // the flags live in the sample domain, so a clear written while the clock is stopped lands at the restart
    ring_write(1, SLOT_VALID, 8'h02);
    ring_expect(1, SLOT_VALID, 8'hff, 8'h12, "SLOT_VALID of a stopped group after writing 1 to bit 1");
    ring_write(1, SLOT_VALID, 8'h00);
    ring_expect(1, SLOT_VALID, 8'hff, 8'h12, "SLOT_VALID of a stopped group after writing 0");
    ring_write(1, RESTORE_SLOT, 8'h01);
    ring_write(1, RESTORE_SLOT, 8'h07);
    ring_write(1, RESTORE_SLOT, 8'h04);
    ring_write(1, STATUS, 8'h1f);
    ring_expect(1, STATUS, 8'h01, 8'h01, "STATUS.stopped after a write of 1 to STATUS");
    check_still_stopped(1);
    expect_restored(1, 1);

    wait_final();
    ring_expect(1, SLOT_VALID, 8'hff, 8'h10, "SLOT_VALID after the restart that landed the clear of bit 1");
    ring_expect(TOP_NODE, DROP_STATUS, 8'h0f, 8'h02, "DROP_STATUS after the stops of group 1");
    ring_write(TOP_NODE, DROP_STATUS, 8'h02);
    ring_expect(TOP_NODE, DROP_STATUS, 8'h0f, 8'h00, "DROP_STATUS after writing 1 to bit 1");
  endtask

  // most of one sync mark of track A is read inverted, so track B holds its mark until W runs out
  task automatic run_mark_drop();
    int frame = 2;
    set_final(5);
    wait_index(0, mark_start(0, 0, frame) - 600);
    ring_write(TOP_NODE, DROP_STATUS, 8'h0f);
    ring_expect(TOP_NODE, DROP_STATUS, 8'h0f, 8'h00, "DROP_STATUS before the inverted mark");
    negate_from[0] = mark_start(0, 0, frame) + 4;
    negate_to[0] = mark_start(0, 0, frame) + 28;
    required[0][frame] = 0;
    forbidden[0][frame] = 1;
    wait_final();
    ring_expect(TOP_NODE, DROP_STATUS, 8'h0f, 8'h01, "DROP_STATUS after the inverted mark of group 0");
  endtask

  // group 0 reads group 2's track B, whose bit rate is 0.1% higher, so its two packers drift
  // through the same word boundary and both tracks complete words in the same cycle
  task automatic run_same_cycle();
    set_final(7);
    wait_final();
  endtask

  // gain shifts of 0 drive the step, the increment and the taps to their limits, first on the
  // usual samples and then from a front end four times too loud, which clips them
  task automatic run_loop_limits();
    int from;
    set_final(7);
    wait_index(3, mid_frame(3, 1));
    from = tape_index[3];
    ring_write(3, LOOP_CONFIG, 8'h00);
    ring_write(3, LMS_CONFIG, 8'h00);
    ring_write(3, INIT_MAIN, 8'hff);
    ring_write(3, COMMAND, 8'h01);
    wait_samples(3, 1500);
    ring_write(3, COMMAND, 8'h01);
    gain_shift[3] = 2;
    wait_samples(3, 1500);
    gain_shift[3] = 0;

    // defaults back, with a start frequency nearer the group's bit rate
    ring_write(3, LOOP_CONFIG, 8'h91);
    ring_write(3, LMS_CONFIG, 8'h07);
    ring_write(3, INIT_MAIN, 8'h80);
    ring_write(3, INIT_FREQ, 8'h02);
    ring_write(3, COMMAND, 8'h01);
    outage(3, from, tape_index[3] + 60, 2);
    wait_samples(3, 300);
    ring_expect(3, STATUS, 8'h1f, 8'h10, "STATUS after the soft reset with the default gains");
    ring_expect(3, INIT_FREQ, 8'hff, 8'h02, "INIT_FREQ");
    wait_final();
  endtask

  // a sample soft reset of group 2 cut by a stop whose flag the group takes the given number of edges
  // after the edge that takes the command
  task automatic cut_soft_reset(int edges, output bit saved);
    int command;
    int fall;
    int anchor;
    realtime passing;
    logic [7:0] data;
    logic [7:0] status;
    logic [7:0] slots;
    wait_samples(2, 100);
    do begin
      @(posedge ring_clk);
      #1;
    end while (ring_sent < ring_posted);
    command = ring_post(1, 2, COMMAND, 8'h01);
    passing = $realtime - 1.0 + 5 * RING_PERIOD;
    #(5 * RING_PERIOD - 0.5);
    anchor = last_edge_time[2] > passing ? tape_index[2] : tape_index[2] + 1;
    while (tape_index[2] < anchor + edges - 1)
      @(posedge sample_clk[2]);
    #1;
    fall = tape_index[2];
    request_stop(2, 0);
    restart(2, fall + 100);
    outage(2, fall, fall + 100 + FLAG_DELAY, 2);
    ring_wait(command, data, status);
    if (status !== ACK)
      fail("sample soft reset command was not acknowledged");
    wait_clock_stopped(2);
    ring_read(2, SLOT_VALID, slots);
    saved = slots === 8'h48;
    if (!saved && slots !== 8'h40)
      fail($sformatf("SLOT_VALID reads %h after a stop %0d edges into the soft reset", slots, edges));
    wait_flag_high(2);
    if (saved) begin
      ring_write(2, SLOT_VALID, 8'h08);
      wait_samples(2, 20);
      ring_expect(2, SLOT_VALID, 8'hff, 8'h40, "SLOT_VALID after the clear of slot 3");
    end
  endtask

  task automatic stop_on_return(int group, int cycles, int slot);
    int fall;
    if (clk_stable[group])
      fail($sformatf("bench: the flag of group %0d rose before its stop on the return was planned", group));
    wait_flag_high(group);
    wait_samples(group, cycles);
    fall = tape_index[group];
    request_stop(group, 0);
    restart(group, fall + 200);
    outage(group, fall, fall + 200 + FLAG_DELAY, 2);
    wait_clock_stopped(group);
    expect_stopped(group, slot);
  endtask

  // stops that meet the restart before its restore ends, and one that meets a soft reset; each
  // must skip its save, so that the frozen group still recovers from the slot saved first
  task automatic run_stop_early();
    int command;
    int fall;
    int first_skip;
    int first_save;
    bit saved;
    logic [7:0] data;
    logic [7:0] status;
    set_final(7);
    ring_write(2, SAVE_SLOT, 8'h06);
    ring_write(2, RESTORE_SLOT, 8'h06);

    // the first stop holds the clock while its checks and the freeze cross the ring, so that the next
    // stop sees the flag rise
    stop_for(2, settled_fall(2, 2, ring_room(300)), ring_room(300), 6);
    freeze_adaptation(2);
    stop_on_return(2, 1, 6);
    stop_on_return(2, 10, 6);
    expect_restored(2, 1);

    // the flag falls 28 ns after byte 2 passes the group 2 node at 7.5 ns, and as many sample periods
    // after at other periods, so that the synchronized fall reaches the sequence inside its four soft
    // reset cycles (2 to 5 sample periods all do)
    // other groups share the ring, so the command is posted only into an empty queue to keep its timing
    wait_samples(2, 200);
    do begin
      @(posedge ring_clk);
      #1;
    end while (ring_sent < ring_posted);
    command = ring_post(1, 2, COMMAND, 8'h01);
    #(5 * RING_PERIOD - 1.0 + in_ns(at_period(28000)));
    fall = tape_index[2];
    request_stop(2, 0);
    restart(2, fall + 300);
    outage(2, fall, fall + 300 + FLAG_DELAY, 2);
    ring_wait(command, data, status);
    if (status !== ACK)
      fail("sample soft reset command was not acknowledged");
    wait_clock_stopped(2);
    expect_stopped(2, 6);
    expect_restored(2, 1);
    ring_expect(2, SLOT_VALID, 8'hff, 8'h40, "SLOT_VALID after the stops that skipped their save");

    // soft resets cut by stops that group 2 takes 1, 2, 3 ... sample edges after the edge that takes
    // the command, counted from the ring edge at which the command passes the node rather than
    // in ns, so that the count cannot drift with the crossing. The stops that the sequence meets
    // from its first soft reset cycle to its last restore cycle skip their save, and SLOT_VALID
    // shows where that window begins and ends.
    ring_write(2, SAVE_SLOT, 8'h03);
    first_skip = -1;
    first_save = -1;
    for (int edges = 1; edges <= SWEEP_EDGES && first_save < 0; edges++) begin
      if (first_skip >= 0 && edges < first_skip + SKIP_WINDOW - 3)
        continue;
      cut_soft_reset(edges, saved);
      if (!saved && first_skip < 0)
        first_skip = edges;
      else if (saved && first_skip >= 0)
        first_save = edges;
    end
    if (first_skip < 0 || first_save < 0)
      fail($sformatf("stops up to %0d sample edges into the soft reset found no window of skipped saves", SWEEP_EDGES));
    $display("group 2: stops skip their save from edge %0d to %0d of the soft reset", first_skip, first_save - 1);
    if (first_save - first_skip != SKIP_WINDOW)
      fail($sformatf("stops skip their save over %0d sample cycles of the soft reset, not over its %0d",
                     first_save - first_skip, SKIP_WINDOW));
    wait_final();
  endtask

  // scan_mode hands every reset pin to por_n, so the ring answers from the first edge after its rise
  task automatic run_scan_bypass(int frame);
    int from [GROUPS];
    int tickets [GROUPS + 1];
    int released;
    logic [7:0] data;
    logic [7:0] status;
    set_final(frame + 1);
    if (tape_index[0] >= mid_frame(0, frame))
      fail($sformatf("bench: scan_mode pulse in frame %0d planned in the past", frame));
    wait_index(0, mid_frame(0, frame));
    for (int g = 0; g < GROUPS; g++)
      from[g] = tape_index[g];
    if (exact_run)
      check_planned_reset(0, 0);
    scan_mode = 1;
    por_n = 0;
    fmt_reset_until = NEVER;
    ring_check_from = NEVER;
    #(POR_WIDTH);

    // the header is on ring_in before por_n rises and is taken at the next edge
    @(posedge ring_clk);
    #1;
    tickets[0] = ring_post(0, TOP_NODE, TOP_ID, 8'h00);
    for (int g = 0; g < GROUPS; g++)
      tickets[1 + g] = ring_post(0, g, PAIR_ID, 8'h00);
    #2;
    ring_check_from = ring_cycle;
    por_ring_cycle = ring_cycle;
    por_n = 1;
    fmt_reset_until = core_cycle + 10;
    released = tape_index[0] + 1;
    if (exact_run)
      check_planned_reset(0, 1);
    ring_wait(tickets[0], data, status);
    if (status !== ACK || data !== 8'hd8)
      fail($sformatf("TOP_ID read at the release in scan_mode: data %h, status %h", data, status));
    for (int g = 0; g < GROUPS; g++) begin
      ring_wait(tickets[1 + g], data, status);
      if (status !== ACK || data[1:0] !== 2'(g))
        fail($sformatf("PAIR_ID of group %0d read at the release in scan_mode: data %h, status %h", g, data, status));
    end

    // scan_en stays low, so every domain runs its function from the release
    for (int g = 0; g < GROUPS; g++)
      outage(g, from[g], tape_index[g], 2);
    set_final(latest_mark_frame(2));
    hold_in_scan(released);
    wait_final();

    // back to func under por_n, at the reference's sample when it has one
    if (exact_run) begin
      if (tape_index[0] > reset_word(1, 0, 0))
        fail("bench: the return to func is planned in the past");
      wait_index(0, reset_word(1, 0, 0));
      check_planned_reset(1, 0);
    end
    for (int g = 0; g < GROUPS; g++)
      from[g] = tape_index[g];
    por_n = 0;
    #1;
    scan_mode = 0;
    clk_stable = '1;
    pulse_por(POR_WIDTH);
    if (exact_run)
      check_planned_reset(1, 1);
    wait_ring_release();
    ring_expect(TOP_NODE, TOP_ID, 8'hff, 8'hd8, "TOP_ID in the first ring cycle after por_n");
    for (int g = 0; g < GROUPS; g++)
      outage(g, from[g], tape_index[g], 2);
    set_final(latest_mark_frame(2));
    wait_final();
  endtask

  // every flag falls with its clock kept, so each group saves and closes its stop gate; the test pin
  // holds the gate open in scan_mode and the bypass holds off the group reset, so the datapaths run on
  // bit for bit until por_n returns to func, which raises the flags again
  task automatic hold_in_scan(int released);
    wait_index(0, released + SCAN_HOLD);
    for (int g = 0; g < GROUPS; g++)
      request_stop(g, 1);
    wait_samples(0, 50);
    for (int g = 0; g < GROUPS; g++)
      ring_expect(g, STATUS, 8'h01, 8'h01, "STATUS.stopped of a group held in scan_mode");
  endtask

  // slot 5 is saved from a group frozen on a zero centre tap, so only a restore that reads slot 3
  // rather than the slot used last brings the group back
  task automatic run_restore_other();
    int from;
    int fall;
    ring_write(1, SAVE_SLOT, 8'h03);
    ring_write(1, RESTORE_SLOT, 8'h03);
    stop_for(1, settled_fall(1, 2, 300), 300, 3);
    expect_restored(1, 1);

    // frozen initial values deliver nothing until the next restart
    freeze_adaptation(1);
    ring_write(1, SAVE_SLOT, 8'h05);
    ring_write(1, RESTORE_SLOT, 8'h07);
    from = tape_index[1];
    ring_write(1, COMMAND, 8'h01);
    fall = settled_fall(1, 5, 300);
    for (int frame = 0; frame < frame_count; frame++)
      if (first_mark(1, frame) > from + 100 && frame_end(1, frame) + LATENCY_MARGIN < fall)
        forbidden[1][frame] = 1;
    outage(1, from, fall + 300 + FLAG_DELAY, 2);
    wait_samples(1, 300);
    ring_expect(1, STATUS, 8'h1f, 8'h10, "STATUS after the soft reset onto frozen initial values");

    ring_write(1, RESTORE_SLOT, 8'h03);
    stop_for(1, fall, 300, 5);
    ring_expect(1, SLOT_VALID, 8'hff, 8'h28, "SLOT_VALID after the saves of slots 3 and 5");
    expect_restored(1, 1);
  endtask

  // the four group-local sequences side by side, since each touches its own group only
  task automatic run_side_by_side();
    fork
      run_same_cycle();
      run_restore_other();
      run_stop_early();
      run_loop_limits();
    join
  endtask

  // the mark drop reads the DROP_STATUS flags of all four groups, so it runs alone before the pulse
  task automatic run_drop_then_scan();
    run_mark_drop();
    run_scan_bypass(6);
  endtask

  // the reference also fixes the added noise, which must act from the first sample; a group whose frame
  // pair count reads ffffffff is compared only with the data written, without noise
  // the model plans every run at each period that the bench runs at, and names all but 7.5 ns by the period
  task automatic load_exact();
    string period_name = period_ps == BASE_PERIOD_PS ? "" : $sformatf("_%0dps", period_ps);
    string path = {"tests/cases/", case_name, "/exact_", test_name, period_name, ".hex"};
    int file = $fopen(path, "r");
    int base = 1;
    int length;
    if (file == 0)
      fail($sformatf("bench: no reference %s, which the model writes for test %s at %.3f ns", path, test_name,
                     in_ns(period_ps)));
    $fclose(file);
    $readmemh(path, exact);

    // the word count leads the file and ends it, so a short file cannot pass
    length = int'(exact[0]);
    if (length < 2 || length > EXACT_SIZE || exact[length - 1] !== exact[0])
      fail($sformatf("bench: reference %s is cut short or too long", path));
    for (int g = 0; g < GROUPS; g++) begin
      if ($isunknown(exact[base]) || $isunknown(exact[base + 1]) || $isunknown(exact[base + 2]))
        fail($sformatf("bench: reference of test %s has no valid header for group %0d", test_name, g));
      exact_base[g] = base;
      exact_group[g] = exact[base] !== 32'hffffffff;
      exact_pairs[g] = exact_group[g] ? int'(exact[base]) : 0;
      noise_milli[g] = int'(exact[base + 1]);
      exact_stops[g] = int'(exact[base + 2]);
      if (exact_pairs[g] > MAX_FRAMES || exact_stops[g] > MAX_STOPS || int'(exact[base + RESETS_AT]) > MAX_RESETS
          || int'(exact[base + WRITES_AT]) > MAX_WRITES)
        fail($sformatf("bench: reference of test %s is too large for group %0d", test_name, g));
      base += EXACT_HEADER + exact_pairs[g] * (1 + PAIR_WORDS);
    end
    exact_run = 1;
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name == "skew")
      case_name = "skew";
    if (test_name == "side_by_side")
      upper_source[0] = 2;
    $readmemh({"tests/cases/", case_name, "/size.hex"}, case_size);
    sample_count = int'(case_size[0]);
    frame_count = int'(case_size[1]);
    if (sample_count < 1000 || sample_count > MAX_SAMPLES || frame_count > MAX_FRAMES)
      fail($sformatf("case %s does not fit the bench", case_name));
    $readmemh({"tests/cases/", case_name, "/samples.hex"}, samples, 0, sample_count - 1);
    $readmemh({"tests/cases/", case_name, "/frames.hex"}, expected, 0, GROUPS * frame_count * PAIR_WORDS - 1);
    $readmemh({"tests/cases/", case_name, "/timing.hex"}, timing, 0, GROUPS * 2 * frame_count * 2 - 1);
    $display("test %s on case %s, core clock %.3f ns %s, sample clocks %.3f %.3f %.3f %.3f ns", test_name, case_name,
             in_ns(period_ps), period_given ? "from +period_ns" : "by default", sample_period(0), sample_period(1),
             sample_period(2), sample_period(3));
    if (test_name inside {"workload", "stop_restart", "reset_sample", "reset_core", "reset_save", "por_running",
                          "por_stopped", "skew", "ring", "side_by_side", "drop_then_scan"})
      load_exact();

    // por_n falls only after every clock has run 3 cycles with it high, so that the reset distribution
    // registers hold 1 and flops behind a closed clock gate see the falling edge of their asynchronous reset
    // a gate-level run starts from random state, so the design's assertions are armed at the first reset
    $assertoff;
    #200;
    pulse_por(300.0);
    $asserton;
    wait_ring_release();
    for (int g = 0; g < GROUPS; g++)
      outage(g, 0, tape_index[g], 2);

    case (test_name)
      "workload": run_workload();
      "stop_restart": run_stop_restart();
      "reset_sample": run_reset_sample();
      "reset_core": run_reset_core();
      "reset_save": run_reset_save();
      "por_running": run_por_running();
      "por_stopped": run_por_stopped();
      "skew": run_skew();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "side_by_side": run_side_by_side();
      "drop_then_scan": run_drop_then_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // a failure in this time step has not ended the run yet
    if (!failed) begin
      report_progress();
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
