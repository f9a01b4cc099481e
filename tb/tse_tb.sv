// Mancos-TSE top-level testbench

`timescale 1ns / 1ps

module tse_tb;

  `include "tse_tb_map.svh"

  localparam int LANES = 4;
  localparam int SEGMENT_BEATS = 128;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_WORDS = 1024;
  localparam int MAX_SETUP = 512;
  localparam int MAX_APB = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam int PROGRESS_LIMIT = 8000;
  localparam real GUARD_NS = 0.1;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real SCAN_HALF_NS = 20.0;
  localparam int PHASE_STEPS = 20;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int RANDOM_FILL = 0;
  localparam int RANDOM_MATCH = 1;
  localparam int RANDOM_TEST = 2;
  localparam int RANDOM_APB = 3;

  // Ports
  logic clk_srch = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic phase_sync = 1'b0;
  wire phase_fill;
  wire phase_match;
  logic fill_valid = 1'b0;
  logic [1:0] fill_lane = 2'd0;
  logic fill_last = 1'b0;
  logic [511:0] fill_data = '0;
  wire [3:0] fill_ready;
  wire match_valid;
  logic match_ready = 1'b0;
  wire [127:0] match_data;
  logic [11:0] apb_paddr = 12'h000;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'h0;
  wire [19:0] scan_out;

  mancos_tse dut (
    .clk_srch(clk_srch),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .phase_sync(phase_sync),
    .phase_fill(phase_fill),
    .phase_match(phase_match),
    .fill_valid(fill_valid),
    .fill_lane(fill_lane),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_data(match_data),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 8.333;
  real pclk_offset_ns = 3.217;
  real watchdog_ns = 2000000.0;
  bit settings_ready = 1'b0;

  // Random streams
  int unsigned random_state [4] = '{32'h1, 32'h2, 32'h3, 32'h4};

  function automatic int unsigned random_word(int stream);
    int unsigned state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random_word(stream) % span);
  endfunction

  function automatic logic [511:0] random_beat(int stream);
    logic [511:0] beat;
    for (int i = 0; i < 16; i++) beat[32 * i +: 32] = random_word(stream);
    return beat;
  endfunction

  // APB transfers as the master issues them and as the bus shows them
  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_transfer;

  apb_transfer apb_outstanding [$];
  int apb_issued = 0;
  int apb_dropped = 0;
  int apb_completed = 0;
  int apb_chained = 0;
  int apb_errors = 0;
  int apb_stale_errors = 0;
  int apb_waits = 0;
  int apb_most_waits = 0;
  bit apb_back_to_back = 1'b0;
  bit apb_release_due = 1'b0;
  bit apb_accounted = 1'b0;

  // Errors and the end of a run
  int error_count = 0;
  bit run_over = 1'b0;

  function automatic void finish_run();
    if (run_over) return;
    apb_account();
`ifdef TSE_RTL_CHECKS
    lane_check_summary();
`endif
    run_over = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string text);
    if (run_over) return;
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("%0t ERROR: %s", $time, text);
    if (error_count == ERROR_LIMIT) finish_run();
  endfunction

  // Print progress; nothing may follow the verdict line
  function automatic void note(string text);
    if (!run_over) $display("%0t %s", $time, text);
  endfunction

  function automatic void say(string text);
    if (!run_over) $display("%s", text);
  endfunction

  // Case memories
  logic [511:0] beat_memory [MAX_BEATS];
  logic [127:0] word_memory [MAX_WORDS];
  logic [31:0] setup_memory [MAX_SETUP];
  logic [31:0] apb_memory [MAX_APB];
  string case_name = "";
  int lane_first [LANES] = '{0, 0, 0, 0};
  int lane_beats [LANES] = '{0, 0, 0, 0};
  int total_beats = 0;
  logic [31:0] case_lane_enable = 32'h0;
  logic [31:0] expected_status = 32'h0;
  logic [31:0] expected_matches = 32'h0;
  int words_expected = 0;

  // Divider phase as the bench derives it from phase_sync
  int phase_count = 0;
  bit phase_known = 1'b0;
  int strobe_count = 0;
  int stray_strobes = 0;
  int held_strobes = 0;
  bit edge_fill = 1'b0;
  bit edge_seq = 1'b0;
  bit phase_check_on = 1'b0;
  longint unsigned cycle = 0;
  bit search_clock_on = 1'b1;
  bit apb_clock_on = 1'b1;
  real pclk_stretch_ns = 0.0;
  realtime pclk_rise_time = 0;
  realtime search_edge_time = 0;
  realtime search_period = 0;
  event search_tick;
  event fill_tick;
  event apb_before;
  event apb_after;

  // Output stability and reset levels
  int reset_quiet = 0;
  bit stable_check_on = 1'b0;
  bit last_edge_fill = 1'b0;
  bit last_edge_seq = 1'b0;
  logic [3:0] last_fill_ready = 4'h0;
  logic last_match_valid = 1'b0;
  logic [127:0] last_match_data = '0;

  // Trace DRAM controller
  bit fill_enable = 1'b0;
  bit start_issued = 1'b0;
  int fill_idle_percent = 0;
  bit fill_paused = 1'b0;
  int fill_next_lane = 0;
  int burst_lane = 0;
  int burst_left = 0;
  bit burst_cut = 1'b0;
  int lane_sent [LANES] = '{0, 0, 0, 0};
  bit lane_finished [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int beats_accepted = 0;
  longint unsigned last_progress = 0;
  bit window_running = 1'b0;

  // Throughput over whole segments in steady state
  bit measure_on = 1'b0;
  int measure_first_segment = 1;
  int measure_last_segment = 4;
  bit measure_started = 1'b0;
  bit measure_done = 1'b0;
  logic [3:0] measure_lanes = 4'h0;
  longint unsigned measure_start_cycle = 0;
  longint unsigned measure_end_cycle = 0;
  realtime measure_start_time = 0;
  realtime measure_end_time = 0;
  int measure_beats = 0;

  // Back-pressure seen in a window
  int lane_stalls [LANES] = '{0, 0, 0, 0};
  int match_waits = 0;

  // Match port
  int match_ready_mode = READY_ALWAYS;
  int match_low_left = 0;
  int words_seen = 0;
  bit match_held = 1'b0;
  logic [127:0] held_word = '0;

  // Settings from plusargs
  initial begin : settings
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    for (int i = 0; i < 4; i++) begin
      random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
      void'(random_word(i));
    end
    pclk_offset_ns = 1.0 + real'(random_range(RANDOM_TEST, 0, 1700)) / 100.0 + 0.217;
    case (test_name)
      "workload": watchdog_ns = 400000.0;
      "scan": watchdog_ns = 200000.0;
      default: watchdog_ns = 300000.0;
    endcase
    $display("test %s, seed %0d, clk_srch period %0.3f ns, pclk offset %0.3f ns",
             test_name, seed, period_ns, pclk_offset_ns);
    settings_ready = 1'b1;
  end

  // Watchdog
  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0t", test_name, $time));
    finish_run();
  end

  // clk_srch with a sample point before each edge and a drive point after it
  initial begin : search_clock
    wait (settings_ready);
    forever begin
      wait (search_clock_on);
      #(period_ns / 2.0 - GUARD_NS);
      before_search_edge();
      #(GUARD_NS);
      clk_srch = 1'b1;
      advance_phase();
      #(GUARD_NS);
      after_search_edge();
      -> search_tick;
      #(period_ns / 2.0 - GUARD_NS);
      clk_srch = 1'b0;
    end
  end

  // pclk, asynchronous to clk_srch
  initial begin : apb_clock
    wait (settings_ready);
    #(pclk_offset_ns);
    forever begin
      wait (apb_clock_on);
      #(PCLK_HALF_NS - GUARD_NS + pclk_stretch_ns);
      pclk_stretch_ns = 0.0;
      if (!presetn && apb_pready !== 1'b0 && $time > 100) fail("apb_pready high while presetn is low");
      -> apb_before;
      #(GUARD_NS);
      pclk = 1'b1;
      pclk_rise_time = $realtime;
      #(GUARD_NS);
      -> apb_after;
      #(PCLK_HALF_NS - GUARD_NS);
      pclk = 1'b0;
    end
  end

  // Divider phase
  function automatic void advance_phase();
    if (phase_sync) begin
      phase_count = 0;
      phase_known = 1'b1;
    end else begin
      phase_count = (phase_count + 1) % 4;
    end
    strobe_count = (strobe_count + 1) % 4;
    cycle++;
    if (search_edge_time > 0) search_period = $realtime - search_edge_time;
    search_edge_time = $realtime;
  endfunction

  // Drive the chip's phase source: a strobe in the cycle before every fourth edge
  function automatic void drive_phase_sync();
    phase_sync = strobe_count == 3;
    if (held_strobes > 0) begin
      phase_sync = 1'b1;
      held_strobes--;
    end else if (stray_strobes > 0 && !phase_sync && (phase_count == 0 || phase_count == 2)) begin
      phase_sync = 1'b1;
      stray_strobes--;
      note($sformatf("stray phase_sync strobe at divider count %0d", phase_count));
    end
  endfunction

  function automatic void before_search_edge();
    edge_fill = phase_known && (phase_count == 1 || phase_count == 3);
    edge_seq = phase_known && phase_count == 3;

    // track how long rst_n has been high
    if (rst_n === 1'b1) reset_quiet++;
    else reset_quiet = 0;

    // check the phase strobes
    if (phase_check_on && reset_quiet > 2) begin
      if (phase_fill !== edge_fill)
        fail($sformatf("phase_fill is %b before clk_srch edge %0d, expected %b", phase_fill,
                       cycle + 1, edge_fill));
      if (phase_match !== edge_seq)
        fail($sformatf("phase_match is %b before clk_srch edge %0d, expected %b", phase_match,
                       cycle + 1, edge_seq));
    end

    // check the ports held in reset
    if (rst_n === 1'b0 && stable_check_on) begin
      if (fill_ready !== 4'h0) fail($sformatf("fill_ready is %b while rst_n is low", fill_ready));
      if (match_valid !== 1'b0) fail("match_valid is high while rst_n is low");
    end

    // check that port outputs move only at their own clock edges
    if (stable_check_on && reset_quiet > 3) begin
      if (fill_ready !== last_fill_ready && !last_edge_fill)
        fail($sformatf("fill_ready changed from %b to %b away from a clk_fill edge",
                       last_fill_ready, fill_ready));
      if (match_valid !== last_match_valid && !last_edge_seq)
        fail("match_valid changed away from a clk_seq edge");
      if (match_valid === 1'b1 && last_match_valid === 1'b1 && match_data !== last_match_data
          && !last_edge_seq)
        fail("match_data changed away from a clk_seq edge");
    end
    last_fill_ready = fill_ready;
    last_match_valid = match_valid;
    last_match_data = match_data;
    last_edge_fill = edge_fill;
    last_edge_seq = edge_seq;

    if (edge_fill) fill_edge_sample();
    if (edge_seq) match_edge_sample();

    // stop a window that has stalled
    if (window_running && cycle - last_progress > longint'(PROGRESS_LIMIT)) begin
      fail($sformatf("no beat taken and no result word for %0d cycles (beats %0d of %0d, words %0d of %0d)",
                     PROGRESS_LIMIT, beats_accepted, total_beats, words_seen, words_expected));
      finish_run();
    end
  endfunction

  function automatic void after_search_edge();
    drive_phase_sync();
    if (edge_fill) begin
      drive_fill();
      -> fill_tick;
    end
    if (edge_seq) drive_match_ready();
  endfunction

  // Fill port: transfers at a clk_fill edge
  function automatic bit ready_allowed(int lane);
    return start_issued && case_lane_enable[lane] && !lane_finished[lane];
  endfunction

  function automatic void fill_edge_sample();
    int lane;
    int index;
    if (stable_check_on && reset_quiet > 3) begin
      for (int k = 0; k < LANES; k++)
        if (fill_ready[k] === 1'b1 && !ready_allowed(k))
          fail($sformatf("fill_ready[%0d] high with START issued %b, lane enabled %b, last beat taken %b",
                         k, start_issued, case_lane_enable[k], lane_finished[k]));
    end
    for (int k = 0; k < LANES; k++)
      if (window_running && fill_ready[k] !== 1'b1 && lane_sent[k] < lane_beats[k]) lane_stalls[k]++;
    if (fill_valid !== 1'b1 || rst_n !== 1'b1) return;

    lane = int'(fill_lane);
    if (fill_ready[lane] !== 1'b1) begin
      fail($sformatf("beat offered to lane %0d whose fill_ready is low", lane));
      return;
    end

    // count the beat and the throughput window
    index = lane_sent[lane];
    lane_sent[lane]++;
    beats_accepted++;
    last_progress = cycle;
    if (fill_last) lane_finished[lane] = 1'b1;
    if (measure_on) begin
      if (!measure_started && index == measure_first_segment * SEGMENT_BEATS) begin
        measure_started = 1'b1;
        measure_start_cycle = cycle + 1;
        measure_start_time = $realtime;
      end
      if (measure_started && !measure_done) measure_beats++;
      if (index == (measure_last_segment + 1) * SEGMENT_BEATS - 1) begin
        measure_lanes[lane] = 1'b1;
        if (measure_lanes == case_lane_enable[3:0]) begin
          measure_done = 1'b1;
          measure_end_cycle = cycle + 1;
          measure_end_time = $realtime;
        end
      end
    end
  endfunction

  // Trace DRAM controller: offer a beat only to a ready lane, round-robin over ready lanes
  function automatic void drive_fill();
    int lane;
    lane = -1;

    // a burst serves one lane at every clk_fill edge and ends early if its ready falls
    if (burst_left > 0 && rst_n === 1'b1) begin
      if (fill_ready[burst_lane] === 1'b1 && lane_sent[burst_lane] < lane_beats[burst_lane]) begin
        lane = burst_lane;
        burst_left--;
      end else begin
        burst_left = 0;
        burst_cut = 1'b1;
      end
    end else if (fill_enable && !fill_paused && rst_n === 1'b1
                 && random_range(RANDOM_FILL, 0, 99) >= fill_idle_percent) begin
      for (int i = 0; i < LANES; i++) begin
        int candidate;
        candidate = (fill_next_lane + i) % LANES;
        if (lane < 0 && fill_ready[candidate] === 1'b1 && lane_sent[candidate] < lane_beats[candidate])
          lane = candidate;
      end
    end
    if (lane >= 0) begin
      fill_valid = 1'b1;
      fill_lane = 2'(lane);
      fill_last = lane_sent[lane] == lane_beats[lane] - 1;
      fill_data = beat_memory[lane_first[lane] + lane_sent[lane]];
      fill_next_lane = (lane + 1) % LANES;
    end else begin
      fill_valid = 1'b0;
      fill_lane = 2'(random_word(RANDOM_FILL));
      fill_last = random_word(RANDOM_FILL) % 2 == 1;
      fill_data = random_beat(RANDOM_FILL);
    end
  endfunction

  // The controller sees ready fall at once when rst_n asserts
  always @(negedge rst_n) fill_valid = 1'b0;

  // Match port: transfers at a clk_seq edge
  function automatic string word_text(logic [127:0] word);
    return $sformatf("rule_hits %h hits %h lane %0d len_m1 %0d ts %h tlp %h",
                     word[127:124], word[123:112], word[111:110], word[109:104],
                     word[103:56], word[55:0]);
  endfunction

  function automatic void match_edge_sample();
    if (rst_n !== 1'b1 || reset_quiet < 2) begin
      match_held = 1'b0;
      return;
    end
    if (match_held && (match_valid !== 1'b1 || match_data !== held_word))
      fail("match port dropped or changed a word before it was taken");
    match_held = 1'b0;
    if (match_valid === 1'b1 && match_ready) begin
      if (match_data[123:112] >> PREDICATES != 12'h0)
        fail($sformatf("case %s result word %0d has hits at or above predicate %0d: %s",
                       case_name, words_seen, PREDICATES, word_text(match_data)));
      if (words_seen >= words_expected) begin
        fail($sformatf("unexpected result word %0d in case %s: %s", words_seen, case_name,
                       word_text(match_data)));
      end else if (match_data !== word_memory[words_seen]) begin
        fail($sformatf("case %s result word %0d\n    got      %s\n    expected %s", case_name,
                       words_seen, word_text(match_data), word_text(word_memory[words_seen])));
      end
      words_seen++;
      last_progress = cycle;
    end else if (match_valid === 1'b1) begin
      match_waits++;
      match_held = 1'b1;
      held_word = match_data;
    end else if (match_valid !== 1'b0 && stable_check_on) begin
      fail("match_valid is unknown");
    end
  endfunction

  // Host DMA block: ready always, random with long low stretches, or held low
  function automatic void drive_match_ready();
    if (match_ready_mode == READY_ALWAYS) begin
      match_ready = 1'b1;
    end else if (match_ready_mode == READY_LOW) begin
      match_ready = 1'b0;
    end else if (match_low_left > 0) begin
      match_low_left--;
      match_ready = 1'b0;
    end else if (random_range(RANDOM_MATCH, 0, 999) < 5) begin
      match_low_left = random_range(RANDOM_MATCH, 20, 200);
      match_ready = 1'b0;
    end else begin
      match_ready = random_range(RANDOM_MATCH, 0, 99) < 60;
    end
  endfunction

  // APB3 master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit dropped);
    int waits;
    read_data = 32'h0;
    error = 1'b0;
    dropped = 1'b0;
    waits = 0;

    // setup phase, straight after the last access phase while the bus is still held
    apb_release_due = 1'b0;
    @(apb_after);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_word(RANDOM_APB);
    apb_outstanding.push_back('{write, address, apb_pwdata});
    apb_issued++;
    @(apb_after);
    apb_penable = 1'b1;

    // wait states
    forever begin
      @(apb_before);
      if (presetn !== 1'b1) begin
        dropped = 1'b1;
        break;
      end
      a_apb_judged_in_access: assert (apb_psel === 1'b1 && apb_penable === 1'b1)
        else fail($sformatf("APB master judged PREADY of 0x%03h outside an access phase", address));
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to 0x%03h got no pready in 200 pclk cycles", address));
        finish_run();
      end
    end

    // the reset took the transfer off the bus
    if (dropped) begin
      apb_dropped++;
      void'(apb_outstanding.pop_back());
    end

    // keep PSEL high for a next access, which then begins with its setup phase at once
    if (apb_back_to_back && !dropped) begin
      apb_release_due = 1'b1;
      return;
    end
    @(apb_after);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // End a run of back-to-back accesses
  task automatic apb_release();
    apb_back_to_back = 1'b0;
    if (!apb_release_due) return;
    @(apb_after);
    if (apb_release_due) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_release_due = 1'b0;
    end
  endtask

  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_release_due = 1'b0;
  end

  // APB monitor
  // The answer is judged only in the access phase, because PSLVERR and PRDATA hold from
  // one transfer's end into the next transfer's setup phase and wait states.
  localparam int BUS_IDLE = 0;
  localparam int BUS_SETUP = 1;
  localparam int BUS_ACCESS = 2;
  int bus_phase = BUS_IDLE;
  bit bus_ready = 1'b0;
  apb_transfer bus_transfer;

  always @(apb_before) apb_monitor();

  function automatic void apb_monitor();
    int phase;
    apb_transfer seen;
    if (presetn !== 1'b1) begin
      bus_phase = BUS_IDLE;
      bus_ready = 1'b0;
      apb_waits = 0;
      return;
    end
    phase = apb_psel !== 1'b1 ? BUS_IDLE : apb_penable !== 1'b1 ? BUS_SETUP : BUS_ACCESS;
    seen = '{apb_pwrite, apb_paddr, apb_pwdata};

    // check the master's phases
    if (phase == BUS_ACCESS && bus_phase == BUS_IDLE)
      fail($sformatf("APB access phase to 0x%03h without a setup phase", apb_paddr));
    if (phase == BUS_ACCESS && bus_phase == BUS_ACCESS && bus_ready)
      fail($sformatf("APB access phase to 0x%03h held after PREADY", apb_paddr));
    if (phase != BUS_ACCESS && (bus_phase == BUS_SETUP || bus_phase == BUS_ACCESS && !bus_ready))
      fail($sformatf("APB transfer to 0x%03h left before PREADY", bus_transfer.address));
    if (phase == BUS_ACCESS && bus_phase != BUS_IDLE && seen != bus_transfer)
      fail($sformatf("APB address, direction or data moved in the access phase to 0x%03h",
                     apb_paddr));
    if (phase == BUS_SETUP && bus_phase == BUS_ACCESS && bus_ready) apb_chained++;

    // take the answer in the access phase only, once for each issued transfer
    if (phase == BUS_ACCESS && apb_pready === 1'b1) begin
      a_apb_answer_issued: assert (apb_outstanding.size() > 0 && apb_outstanding[0] == seen)
        else fail($sformatf("APB %s 0x%03h answered, but the master's next open transfer is %s",
                            seen.write ? "write" : "read", seen.address,
                            apb_outstanding.size() == 0 ? "none" :
                            $sformatf("0x%03h", apb_outstanding[0].address)));
      if (apb_outstanding.size() > 0) void'(apb_outstanding.pop_front());
      apb_completed++;
      if (apb_pslverr === 1'b1) apb_errors++;
      if (apb_waits > apb_most_waits) apb_most_waits = apb_waits;
      apb_waits = 0;
    end else begin
      a_apb_answer_in_access: assert (apb_pready !== 1'b1)
        else fail($sformatf("APB PREADY in the %s phase answers no open transfer",
                            phase == BUS_IDLE ? "idle" : "setup"));
      if (apb_pslverr === 1'b1) apb_stale_errors++;
      if (phase == BUS_ACCESS) apb_waits++;
    end
    bus_phase = phase;
    bus_ready = phase == BUS_ACCESS && apb_pready === 1'b1;
    bus_transfer = seen;
  endfunction

  // Every issued transfer was answered once or dropped by presetn
  // The error is counted here and not through fail, which would call finish_run again.
  function automatic void apb_account();
    if (apb_accounted) return;
    apb_accounted = 1'b1;
    note($sformatf("APB: %0d transfers issued, %0d answered, %0d dropped by presetn, %0d back to back",
                   apb_issued, apb_completed, apb_dropped, apb_chained));
    note($sformatf("APB: %0d answers with PSLVERR, up to %0d wait states, PSLVERR high in %0d cycles outside an answer",
                   apb_errors, apb_most_waits, apb_stale_errors));
    a_apb_all_answered: assert (apb_issued == apb_completed + apb_dropped
                                && apb_outstanding.size() == 0)
      else begin
        error_count++;
        $display("%0t ERROR: APB transfers: %0d issued, %0d answered, %0d dropped by presetn, %0d open",
                 $time, apb_issued, apb_completed, apb_dropped, apb_outstanding.size());
      end
  endfunction

  task automatic apb_check(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error, input logic [31:0] expect_data,
                           input logic [31:0] check_mask);
    logic [31:0] read_data;
    bit error;
    bit dropped;
    apb_access(write, address, data, read_data, error, dropped);
    if (dropped) begin
      fail($sformatf("APB %s 0x%03h dropped", write ? "write" : "read", address));
    end else if (error !== expect_error) begin
      fail($sformatf("APB %s 0x%03h: PSLVERR %b, expected %b", write ? "write" : "read", address,
                     error, expect_error));
    end else if (!write && !error && (read_data & check_mask) !== (expect_data & check_mask)) begin
      fail($sformatf("APB read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address,
                     read_data, expect_data, check_mask));
    end
  endtask

  // Configuration as last written, for program_case
  logic [31:0] register_shadow [1024];

  function automatic void reset_shadow();
    for (int i = 0; i < 1024; i++) register_shadow[i] = 32'h0;
    register_shadow[ADDR_LANE_EN[11:2]] = LANE_EN_RESET;
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_check(1'b1, address, data, 1'b0, 32'h0, 32'h0);
    register_shadow[address[11:2]] = data;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit dropped;
    apb_access(1'b0, address, 32'h0, data, error, dropped);
    if (error || dropped) fail($sformatf("APB read 0x%03h failed", address));
  endtask

  task automatic run_apb_list(input string name);
    int count;
    for (int i = 0; i < MAX_APB; i++) apb_memory[i] = 32'h0;
    $readmemh({"tests/cases/", name, ".hex"}, apb_memory);
    if (apb_memory[0] !== APB_MAGIC) begin
      fail($sformatf("APB list %s missing or unreadable", name));
      finish_run();
    end
    if (apb_memory[1] !== 32'(PREDICATES)) begin
      fail($sformatf("APB list %s was generated for %0d predicates, the RTL has %0d", name,
                     apb_memory[1], PREDICATES));
      finish_run();
    end
    count = int'(apb_memory[2]);
    note($sformatf("APB list %s: %0d accesses", name, count));
    for (int i = 0; i < count; i++) begin
      int at;
      at = 3 + 5 * i;
      apb_check(apb_memory[at][0], apb_memory[at + 1][11:0], apb_memory[at + 2], apb_memory[at][1],
                apb_memory[at + 3], apb_memory[at + 4]);
      if (apb_memory[at][0]) register_shadow[apb_memory[at + 1][11:2]] = 'x;
    end
  endtask

  // Write the top predicate, then check that the one above it is unmapped
  task automatic check_predicate_range();
    logic [11:0] top;
    logic [11:0] above;
    for (int word = 0; word < PRED_WORDS; word++) begin
      top = ADDR_PRED_BASE + 12'(PRED_STRIDE * (PREDICATES - 1) + 4 * word);
      above = ADDR_PRED_BASE + 12'(PRED_STRIDE * PREDICATES + 4 * word);
      apb_write(top, 32'h0);
      apb_check(1'b1, above, 32'hFFFF_FFFF, 1'b1, 32'h0, 32'h0);
      apb_check(1'b0, above, 32'h0, 1'b1, 32'h0, 32'h0);
    end
    note($sformatf("predicate %0d written, predicate %0d refused with PSLVERR", PREDICATES - 1,
                   PREDICATES));
  endtask

  // Cases
  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < MAX_SETUP; i++) setup_memory[i] = 32'h0;
    $readmemh({"tests/cases/", name, ".setup.hex"}, setup_memory);
    if (setup_memory[0] !== SETUP_MAGIC) begin
      fail($sformatf("case %s: setup file missing or unreadable", name));
      finish_run();
    end
    if (setup_memory[SETUP_PREDICATES_AT] !== 32'(PREDICATES)) begin
      fail($sformatf("case %s was generated for %0d predicates, the RTL has %0d", name,
                     setup_memory[SETUP_PREDICATES_AT], PREDICATES));
      finish_run();
    end
    case_lane_enable = setup_memory[1];
    total_beats = 0;
    for (int k = 0; k < LANES; k++) begin
      lane_first[k] = total_beats;
      lane_beats[k] = int'(setup_memory[2 + k]);
      total_beats += lane_beats[k];
    end
    expected_status = setup_memory[6];
    expected_matches = setup_memory[7];
    words_expected = int'(setup_memory[8]);
    if (total_beats >= MAX_BEATS || words_expected >= MAX_WORDS) begin
      fail($sformatf("case %s is larger than the bench memories", name));
      finish_run();
    end

    // beats and words, each followed by a sentinel that proves the whole file was read
    beat_memory[total_beats] = '0;
    word_memory[words_expected] = '0;
    $readmemh({"tests/cases/", name, ".beats.hex"}, beat_memory);
    $readmemh({"tests/cases/", name, ".words.hex"}, word_memory);
    if (beat_memory[total_beats] !== BEAT_SENTINEL || word_memory[words_expected] !== WORD_SENTINEL) begin
      fail($sformatf("case %s: beat or word file missing or short", name));
      finish_run();
    end
    note($sformatf("case %s: beats %0d %0d %0d %0d, %0d result words, LANE_EN %h", name,
             lane_beats[0], lane_beats[1], lane_beats[2], lane_beats[3], words_expected,
             case_lane_enable[3:0]));
  endtask

  // Skip writes that would not change a register, to keep the runs short
  task automatic program_case();
    int count;
    int written;
    count = int'(setup_memory[9]);
    written = 0;
    for (int i = 0; i < count; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = setup_memory[SETUP_CONFIG_AT + 2 * i][11:0];
      data = setup_memory[SETUP_CONFIG_AT + 2 * i + 1];
      if (register_shadow[address[11:2]] !== data) begin
        apb_write(address, data);
        written++;
      end
    end
    note($sformatf("case %s: %0d of %0d configuration writes needed", case_name, written, count));
  endtask

  task automatic start_window();
    for (int k = 0; k < LANES; k++) begin
      lane_sent[k] = 0;
      lane_finished[k] = 1'b0;
    end
    beats_accepted = 0;
    words_seen = 0;
    match_waits = 0;
    for (int k = 0; k < LANES; k++) lane_stalls[k] = 0;
    match_held = 1'b0;
    measure_started = 1'b0;
    measure_done = 1'b0;
    measure_lanes = 4'h0;
    measure_beats = 0;
    last_progress = cycle;
    start_issued = 1'b1;
    window_running = 1'b1;
    fill_enable = 1'b1;
    apb_write(ADDR_CTRL, 32'h1);
    note($sformatf("case %s: window started", case_name));
  endtask

  task automatic wait_beats(input int count);
    while (beats_accepted < count) @(search_tick);
  endtask

  task automatic abandon_window();
    fill_enable = 1'b0;
    window_running = 1'b0;
    start_issued = 1'b0;
    note($sformatf("case %s: window abandoned after %0d beats and %0d words", case_name,
             beats_accepted, words_seen));
    words_expected = 0;
  endtask

  task automatic finish_window();
    logic [31:0] value;
    int polls;

    // all beats in, all words out
    while (beats_accepted < total_beats || words_seen < words_expected) @(search_tick);
    window_running = 1'b0;
    note($sformatf("case %s: %0d beats taken, %0d result words checked", case_name,
             beats_accepted, words_seen));
    note($sformatf("case %s: clk_fill edges with ready low and data left %0d %0d %0d %0d, words held by match_ready %0d",
                   case_name, lane_stalls[0], lane_stalls[1], lane_stalls[2], lane_stalls[3], match_waits));

    // wait for DONE
    polls = 0;
    value = 32'h0;
    while ((value & STATUS_DONE) == 0) begin
      apb_read(ADDR_STATUS, value);
      polls++;
      if (polls > 200) begin
        fail($sformatf("case %s: STATUS.DONE not set, STATUS 0x%08h", case_name, value));
        finish_run();
      end
    end

    // final status and counters
    if (value !== expected_status)
      fail($sformatf("case %s: STATUS 0x%03h, expected 0x%03h", case_name, value, expected_status));
    apb_read(ADDR_MATCH_COUNT, value);
    if (value !== expected_matches)
      fail($sformatf("case %s: MATCH_COUNT %0d, expected %0d", case_name, value, expected_matches));
    apb_read(ADDR_RESULT_COUNT, value);
    if (value !== 32'(words_expected))
      fail($sformatf("case %s: RESULT_COUNT %0d, expected %0d", case_name, value, words_expected));
    repeat (40) @(search_tick);
    fill_enable = 1'b0;
    start_issued = 1'b0;
    note($sformatf("case %s: STATUS, MATCH_COUNT and RESULT_COUNT checked", case_name));
  endtask

  task automatic run_case(input string name);
    load_case(name);
    program_case();
    start_window();
    finish_window();
  endtask

  // Resets
  task automatic wait_random_time(input real low_ns, input real high_ns);
    #(low_ns + (high_ns - low_ns) * real'(random_range(RANDOM_TEST, 0, 1000)) / 1000.0);
  endtask

  task automatic power_up();
    // Assert both resets with an edge before the first clock edge, so that
    // every register is reset from any start state before a clock samples it
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_shadow();
    repeat (12) @(search_tick);
    wait_random_time(0.5, period_ns - 0.5);
    presetn = 1'b1;
    repeat (2) @(search_tick);
    wait_random_time(0.5, period_ns - 0.5);
    rst_n = 1'b1;
    repeat (4) @(search_tick);
    phase_check_on = 1'b1;
    stable_check_on = 1'b1;
    apb_check(1'b0, ADDR_ID, 32'h0, 1'b0, ID_VALUE, 32'hFFFF_FFFF);
    apb_check(1'b0, ADDR_PARAM, 32'h0, 1'b0, PARAM_VALUE, 32'hFFFF_FFFF);
  endtask

  // Start a case that runs on the reset configuration, so that START can be the first access
  task automatic restart_window();
    int count;
    count = int'(setup_memory[9]);
    for (int i = 0; i < count; i++) begin
      logic [11:0] address;
      address = setup_memory[SETUP_CONFIG_AT + 2 * i][11:0];
      if (register_shadow[address[11:2]] !== setup_memory[SETUP_CONFIG_AT + 2 * i + 1]) begin
        fail($sformatf("case %s writes 0x%03h, so START cannot be the first access", case_name,
                       address));
        finish_run();
      end
    end
    start_window();
    finish_window();
  endtask

  // Assert rst_n while a STATUS read waits, then check the APB side during the reset
  // With a restart case, the first access after the release is the START of that case.
  task automatic search_reset_pulse(input int hold_cycles, input int release_phase,
                                    input string restart_case);
    logic [31:0] read_data;
    bit error;
    bit dropped;
    fork
      apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, error, dropped);
      begin
        wait (apb_psel && apb_penable);
        wait_random_time(0.5, 2.0 * PCLK_HALF_NS - 0.5);
        rst_n = 1'b0;
        note("rst_n asserted");
      end
    join
    reset_shadow();
    if (dropped || !error) fail("access waiting when rst_n asserted did not end with PSLVERR");
    abandon_window();

    // the reset dropped the old window's beats, so the next case can be loaded now
    if (restart_case != "") load_case(restart_case);

    // APB keeps working during the reset
    apb_check(1'b0, ADDR_ID, 32'h0, 1'b0, ID_VALUE, 32'hFFFF_FFFF);
    apb_check(1'b0, ADDR_STATUS, 32'h0, 1'b1, 32'h0, 32'h0);
    apb_check(1'b1, ADDR_LANE_EN, 32'h3, 1'b1, 32'h0, 32'h0);
    apb_check(1'b0, ADDR_PARAM, 32'h0, 1'b0, PARAM_VALUE, 32'hFFFF_FFFF);

    // release at a chosen divider phase and a random point in the cycle
    repeat (hold_cycles) @(search_tick);
    while (phase_count != release_phase) @(search_tick);
    wait_random_time(0.3, period_ns - 2.0 * GUARD_NS - 0.3);
    rst_n = 1'b1;
    note($sformatf("rst_n released at divider count %0d", release_phase));

    // an access in the first pclk cycle after the release is seen
    repeat (2) @(search_tick);
    if (restart_case != "") begin
      restart_window();
    end else begin
      apb_check(1'b0, ADDR_STATUS, 32'h0, 1'b0, 32'h0, 32'hFFFF_FFFF);
      apb_check(1'b0, ADDR_LANE_EN, 32'h0, 1'b0, LANE_EN_RESET, 32'hFFFF_FFFF);
      apb_check(1'b0, ADDR_MATCH_COUNT, 32'h0, 1'b0, 32'h0, 32'hFFFF_FFFF);
    end
  endtask

  // Pulse rst_n while idle. The release falls in the cycle after a clk_srch edge that the
  // divider leaves at divider_count and that the next pclk edge follows by phase_ns.
  task automatic aligned_reset_pulse(input real phase_ns, input int divider_count);
    int ahead;
    realtime release_edge;
    realtime rise;
    real stretch;
    real measured;
    rst_n = 1'b0;
    reset_shadow();
    repeat (3) @(search_tick);

    // pick an edge at least 25 ns ahead, past the next pclk edge
    @(apb_after);
    ahead = 1;
    release_edge = search_edge_time + search_period;
    while (release_edge < $realtime + 25.0 || (phase_count + ahead) % 4 != divider_count) begin
      ahead++;
      release_edge += search_period;
    end

    // stretch the next pclk low phase to move the pclk edges to the chosen phase
    rise = pclk_rise_time + 2.0 * PCLK_HALF_NS;
    stretch = release_edge + phase_ns - rise;
    stretch -= 2.0 * PCLK_HALF_NS * $floor(stretch / (2.0 * PCLK_HALF_NS));
    pclk_stretch_ns = stretch;

    // release in the cycle after that edge, and measure the phase reached
    repeat (ahead) @(search_tick);
    if (phase_count != divider_count) fail("rst_n release missed its divider count");
    release_edge = search_edge_time;
    fork
      begin
        wait_random_time(0.3, period_ns - 2.0 * GUARD_NS - 0.3);
        rst_n = 1'b1;
      end
      begin
        @(posedge pclk);
        measured = $realtime - release_edge;
      end
    join
    if (measured > phase_ns + 0.01 || measured < phase_ns - 0.01)
      fail($sformatf("pclk edge %0.3f ns after the clk_srch edge, expected %0.3f ns",
                     measured, phase_ns));
    repeat (2) @(search_tick);
  endtask

  // START as the first access after each release, at pclk phases 1 ns apart and both
  // divider parities. The credits that a lane returns just after its reset must not land
  // on top of the counters that START loads.
  task automatic restart_sweep(input string name);
    load_case(name);
    for (int parity = 0; parity < 2; parity++) begin
      for (int step = 0; step < PHASE_STEPS; step++) begin
        real phase_ns;
        phase_ns = (real'(step) + 0.5) * 2.0 * PCLK_HALF_NS / real'(PHASE_STEPS);
        aligned_reset_pulse(phase_ns, parity);
        note($sformatf("rst_n released with pclk %0.1f ns after clk_srch, divider count %0d",
                       phase_ns, parity));
        restart_window();
      end
    end
  endtask

  // Offer beats to one lane on consecutive clk_fill edges while the others wait
  task automatic fill_burst(input int lane, input int beats, output bit whole);
    while (fill_ready[lane] !== 1'b1) @(search_tick);
    burst_lane = lane;
    burst_cut = 1'b0;
    burst_left = beats;
    while (burst_left > 0) @(search_tick);
    whole = !burst_cut;
  endtask

  // Hold phase_sync high while a lane writes two beats, so that both entries free up
  // within one stretched clk_fill period. After a pause every entry is free again, and
  // the lane must take three beats back to back, or a credit was lost.
  task automatic held_strobe_burst(input int lane);
    bit whole;
    fill_burst(lane, 3, whole);
    if (!whole) fail($sformatf("lane %0d took fewer than 3 beats back to back at the start", lane));

    // wait until the first two beats have passed the lanes before it
    repeat (lane) @(fill_tick);
    held_strobes = 8;
    note($sformatf("phase_sync held high for %0d cycles after a burst to lane %0d", held_strobes,
                   lane));

    repeat (80) @(search_tick);
    fill_burst(lane, 3, whole);
    if (!whole)
      fail($sformatf("lane %0d took fewer than 3 beats back to back after the held strobe", lane));
    else
      note($sformatf("lane %0d took 3 beats back to back after the held strobe", lane));
  endtask

  // Tests
  task automatic test_workload();
    measure_on = 1'b1;
    run_case("workload");
    if (!measure_done) begin
      fail("throughput window not reached");
    end else begin
      longint unsigned cycles;
      longint unsigned figure;
      cycles = measure_end_cycle - measure_start_cycle + 2;
      figure = longint'(measure_beats) * 64 * 1000 / cycles;
      say($sformatf("throughput: %0d beats of 64 bytes in %0d clk_srch cycles, segments %0d to %0d of every lane",
                    measure_beats, cycles, measure_first_segment, measure_last_segment));
      say($sformatf("FIGURE scan_bytes_per_kcycle %0d", figure));
      say($sformatf("FIGURE steady_start_ns %0d", longint'(measure_start_time)));
      say($sformatf("FIGURE steady_end_ns %0d", longint'(measure_end_time)));
      if (figure < 32000)
        fail($sformatf("throughput %0d is below the specification's minimum of 32000", figure));
    end
  endtask

  task automatic test_reset_search();
    fill_idle_percent = 10;
    load_case("basic");
    program_case();
    start_window();
    wait_beats(total_beats * 2 / 5);
    search_reset_pulse(random_range(RANDOM_TEST, 3, 20), random_range(RANDOM_TEST, 0, 3),
                       "restart");
    restart_sweep("restart");
    run_case("basic");
  endtask

  task automatic test_reset_apb();
    logic [31:0] read_data;
    bit error;
    bit dropped;
    fill_idle_percent = 10;
    load_case("basic");
    program_case();
    start_window();
    wait_beats(total_beats * 2 / 5);

    // assert presetn while a read waits
    fork
      apb_access(1'b0, ADDR_STATUS, 32'h0, read_data, error, dropped);
      begin
        wait (apb_psel && apb_penable);
        wait_random_time(0.5, 2.0 * PCLK_HALF_NS - 0.5);
        presetn = 1'b0;
        note("presetn asserted");
      end
    join
    if (!dropped) fail("access waiting when presetn asserted was not dropped");
    repeat (random_range(RANDOM_TEST, 3, 12)) @(apb_after);
    wait_random_time(0.5, 2.0 * PCLK_HALF_NS - 0.5);
    presetn = 1'b1;
    note("presetn released");

    // an access in the first pclk cycle after the release; the search side kept its registers
    apb_check(1'b0, ADDR_LANE_EN, 32'h0, 1'b0, case_lane_enable, 32'hFFFF_FFFF);
    apb_check(1'b0, ADDR_STATUS, 32'h0, 1'b0, STATUS_BUSY, STATUS_BUSY | STATUS_DONE);
    finish_window();
  endtask

  task automatic test_backpressure();
    match_ready_mode = READY_RANDOM;
    load_case("pressure");
    program_case();
    start_window();

    // hold match_ready low long enough to fill the result FIFO and the lanes behind it
    while (words_seen < 20) @(search_tick);
    match_low_left = 250;
    note("match_ready held low for 250 clk_seq cycles");
    finish_window();
  endtask

  // The window with format errors goes first, so the next one shows LANE_ERROR cleared at START
  task automatic test_straddle();
    fill_idle_percent = 5;
    run_case("errors");
    run_case("straddle");
    run_case("stamps");
    run_case("edges");
  endtask

  task automatic test_drift();
    run_case("drift");
    run_case("held");
  endtask

  task automatic test_ties();
    fill_idle_percent = 20;
    match_ready_mode = READY_RANDOM;
    run_case("ties");
    match_ready_mode = READY_ALWAYS;
    run_case("disabled");
  endtask

  task automatic test_phase();
    int release_phase;
    fill_idle_percent = 10;
    load_case("basic");
    program_case();
    fill_paused = 1'b1;
    start_window();
    for (int lane = 0; lane < LANES; lane++) held_strobe_burst(lane);
    fill_paused = 1'b0;
    wait_beats(total_beats / 4);
    stray_strobes = 1;
    wait_beats(total_beats / 2);
    stray_strobes = 1;
    finish_window();

    // rst_n in mid-traffic, released at a random root phase
    load_case("basic");
    program_case();
    start_window();
    wait_beats(total_beats / 3);
    release_phase = random_range(RANDOM_TEST, 0, 3);
    search_reset_pulse(random_range(RANDOM_TEST, 1, 9), release_phase, "");
    run_case("basic");
  endtask

  task automatic test_config();
    run_apb_list("apb_idle");
    check_predicate_range();
    load_case("basic");
    program_case();
    match_ready_mode = READY_LOW;
    start_window();
    run_apb_list("apb_busy");
    match_ready_mode = READY_ALWAYS;
    finish_window();
    apb_write(ADDR_LANE_EN, 32'h5);
    apb_check(1'b0, ADDR_LANE_EN, 32'h0, 1'b0, 32'h5, 32'hFFFF_FFFF);
  endtask

  task automatic test_scan();
    int shifts;

    // stop the functional clocks low, then switch the root muxes to scan_clk
    phase_check_on = 1'b0;
    stable_check_on = 1'b0;
    @(search_tick);
    search_clock_on = 1'b0;
    apb_clock_on = 1'b0;
    #(4.0 * PCLK_HALF_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    shifts = random_range(RANDOM_TEST, 150, 300);
    note($sformatf("scan_shift: %0d scan_clk cycles", shifts));
    for (int i = 0; i < shifts; i++) begin
      scan_in = 20'(random_word(RANDOM_TEST));
      #(SCAN_HALF_NS);
      scan_clk = 1'b1;
      #(SCAN_HALF_NS);
      scan_clk = 1'b0;
    end
    #(SCAN_HALF_NS);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'h0;
    #(SCAN_HALF_NS);

    // back to functional mode, then reset both domains
    rst_n = 1'b0;
    presetn = 1'b0;
    search_clock_on = 1'b1;
    apb_clock_on = 1'b1;
    note("scan_shift left, resets asserted");
    power_up();
    run_case("basic");
  endtask

  task automatic test_rules();
    fill_idle_percent = 10;
    run_case("rules_a");
    run_case("rules_b");
  endtask

  // PSEL held from each access phase into the next setup phase, through reads after writes,
  // error responses, a window start and a search reset
  task automatic test_apb_burst();
    int first;

    // registers while idle
    apb_back_to_back = 1'b1;
    run_apb_list("apb_idle");
    run_apb_list("apb_burst");
    apb_release();
    note($sformatf("APB: %0d of %0d transfers back to back", apb_chained, apb_completed));

    // program and start a window, then writes refused while it runs
    load_case("basic");
    apb_back_to_back = 1'b1;
    program_case();
    match_ready_mode = READY_LOW;
    start_window();
    run_apb_list("apb_busy");
    apb_release();
    match_ready_mode = READY_ALWAYS;
    finish_window();

    // accesses while rst_n holds the search domain
    rst_n = 1'b0;
    reset_shadow();
    note("rst_n asserted");
    repeat (8) @(search_tick);
    first = apb_completed;
    apb_back_to_back = 1'b1;
    run_apb_list("apb_reset");
    apb_release();
    note($sformatf("APB: %0d transfers in reset, up to %0d wait states", apb_completed - first,
                   apb_most_waits));
    @(search_tick);
    wait_random_time(0.3, period_ns - 2.0 * GUARD_NS - 0.3);
    rst_n = 1'b1;
    note("rst_n released");
    repeat (4) @(search_tick);

    // reset values after the release, then a write and its read
    apb_back_to_back = 1'b1;
    apb_check(1'b0, ADDR_LANE_EN, 32'h0, 1'b0, LANE_EN_RESET, 32'hFFFF_FFFF);
    apb_write(ADDR_LANE_EN, 32'h6);
    apb_check(1'b0, ADDR_ID, 32'h0, 1'b0, ID_VALUE, 32'hFFFF_FFFF);
    apb_check(1'b0, ADDR_LANE_EN, 32'h0, 1'b0, 32'h6, 32'hFFFF_FFFF);
    apb_check(1'b0, ADDR_STATUS, 32'h0, 1'b0, 32'h0, 32'hFFFF_FFFF);
    apb_release();
  endtask

  task automatic test_latency();
    run_case("latency");
  endtask

`ifdef TSE_RTL_CHECKS
  // Lane partition checks
  // These read the lanes' ports and one decoder register through the hierarchy of the RTL,
  // which the netlists and the sign-off's mutant builds do not keep, so only the RTL runs
  // of the bench define TSE_RTL_CHECKS.
  `define TSE_LANES(name) {dut.u_lane3.name, dut.u_lane2.name, dut.u_lane1.name, dut.u_lane0.name}

  localparam logic [6:0] LANE_ADDR_START = 7'h7E;

  wire [LANES-1:0] lane_clk_srch = `TSE_LANES(clk_srch);
  wire [LANES-1:0] lane_clk_fill = `TSE_LANES(clk_fill);
  wire [LANES-1:0] lane_rst_n = `TSE_LANES(rst_n);
  wire [LANES-1:0] lane_test_mode = `TSE_LANES(test_mode);
  wire [LANES-1:0] lane_cfg_valid = `TSE_LANES(cfg_valid);
  wire [7*LANES-1:0] lane_cfg_addr = `TSE_LANES(cfg_addr);
  wire [LANES-1:0] lane_fill_valid = `TSE_LANES(fill_in_valid);
  wire [2*LANES-1:0] lane_fill_lane = `TSE_LANES(fill_in_lane);
  wire [LANES-1:0] lane_fill_last = `TSE_LANES(fill_in_last);
  wire [LANES-1:0] lane_fill_credit = `TSE_LANES(fill_credit);
  wire [LANES-1:0] lane_match_valid = `TSE_LANES(match_valid);
  wire [LANES-1:0] lane_pair_taken = `TSE_LANES(u_decoder.scan_valid_b);
  wire [15*LANES-1:0] lane_position = `TSE_LANES(u_decoder.position);

  `undef TSE_LANES

  // Counts for the summary
  int lane_starts [LANES] = '{0, 0, 0, 0};
  int lane_kept [LANES] = '{0, 0, 0, 0};
  int lane_pairs [LANES] = '{0, 0, 0, 0};
  int lane_farthest [LANES] = '{0, 0, 0, 0};

  for (genvar k = 0; k < LANES; k++) begin : g_lane_check
    wire clock = lane_clk_srch[k];
    wire fill_clock = lane_clk_fill[k];
    wire reset_n = lane_rst_n[k];
    wire test = lane_test_mode[k];
    wire start_write = lane_cfg_valid[k] && lane_cfg_addr[7*k +: 7] == LANE_ADDR_START;
    wire kept = lane_fill_valid[k] && lane_fill_lane[2*k +: 2] == 2'd0;
    wire [14:0] position = lane_position[15*k +: 15];

    // Count edges since the first start write after reset, up to 3
    int start_age = 0;
    int start_number = 0;

    always @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        start_age <= 0;
        start_number <= 0;
      end else begin
        if (start_age > 0 && start_age < 3) start_age <= start_age + 1;
        else if (start_age == 0 && start_write) start_age <= 1;
        if (start_write) begin
          start_number <= start_number + 1;
          lane_starts[k]++;
        end
      end
    end

    // Count kept beats and credits, and close the window at the last beat
    int beats_kept = 0;
    int credits_back = 0;
    int closed_number = 0;

    always @(posedge fill_clock or negedge reset_n) begin
      if (!reset_n) begin
        beats_kept <= 0;
        credits_back <= 0;
        closed_number <= 0;
      end else if (!test) begin
        if (kept) begin
          beats_kept <= beats_kept + 1;
          lane_kept[k]++;
        end
        if (lane_fill_credit[k]) credits_back <= credits_back + 1;
        if (kept && lane_fill_last[k]) closed_number <= start_number;
      end
    end

    // Check that the lane word is valid from the second edge after the boundary register
    // takes the first start, and never before
    a_lane_valid_after_start: assert property (@(posedge clock) disable iff (!reset_n || test)
        lane_match_valid[k] == (start_age == 3))
      else fail($sformatf("a_lane_valid_after_start: lane %0d match_valid is %b %s", k,
                          $sampled(lane_match_valid[k]), $sampled(start_age) == 3 ?
                          "after its window start" : "before its first window start since reset"));

    // Check that beats arrive only between a start write and the lane's last beat
    a_lane_beat_in_window: assert property (@(posedge fill_clock) disable iff (!reset_n || test)
        kept |-> start_number != closed_number)
      else fail($sformatf("a_lane_beat_in_window: lane %0d kept a beat %s", k,
                          $sampled(start_number) == 0 ? "after reset before any window start" :
                          "after its last beat, before the next window start"));

    // Check that every kept beat is credited back before a start write
    a_lane_drained_at_start: assert property (@(posedge clock) disable iff (!reset_n || test)
        start_write |-> beats_kept == credits_back)
      else fail($sformatf("a_lane_drained_at_start: window start reaches lane %0d with %0d of its beats not credited back",
                          k, $sampled(beats_kept) - $sampled(credits_back)));

    // Check that a two-record step ends at most three words past the header's word. The
    // loop register keeps the second record's flag while the loop stands still, and the
    // position then holds.
    logic [14:0] position_before = '0;
    wire [10:0] pair_reach = position[14:4] - position_before[14:4];

    a_decoder_pair_in_window: assert property (@(posedge clock) disable iff (!reset_n || test)
        lane_pair_taken[k] |-> pair_reach <= 11'd3)
      else fail($sformatf("a_decoder_pair_in_window: lane %0d took two records from word %0d to word %0d",
                          k, $sampled(position_before[14:4]), $sampled(position[14:4])));

    // Count two-record steps and their reach
    always @(posedge clock) begin
      if (reset_n && !test && lane_pair_taken[k] && position != position_before) begin
        lane_pairs[k]++;
        if (int'(pair_reach) > lane_farthest[k]) lane_farthest[k] = int'(pair_reach);
      end
      position_before <= position;
    end
  end

  function automatic void lane_check_summary();
    for (int k = 0; k < LANES; k++)
      note($sformatf("lane %0d checks: %0d window starts, %0d beats kept, %0d two-record steps reaching up to %0d words",
                     k, lane_starts[k], lane_kept[k], lane_pairs[k], lane_farthest[k]));
  endfunction
`endif

  // Scenario
  initial begin : scenario
    wait (settings_ready);
    power_up();
    case (test_name)
      "workload": test_workload();
      "reset_search": test_reset_search();
      "reset_apb": test_reset_apb();
      "backpressure": test_backpressure();
      "straddle": test_straddle();
      "drift": test_drift();
      "ties": test_ties();
      "phase": test_phase();
      "config": test_config();
      "scan": test_scan();
      "rules": test_rules();
      "latency": test_latency();
      "apb_burst": test_apb_burst();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(search_tick);
    finish_run();
  end

endmodule
