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
  wire irq;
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
    .irq(irq),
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
    irq_summary();
`ifdef TSE_RTL_CHECKS
    irq_rtl_summary();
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
  int pclk_edges = 0;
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
  longint unsigned last_beat_cycle = 0;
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
      pclk_edges++;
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
    last_beat_cycle = cycle;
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

  // Interrupt pin
  // The pin is sampled before every pclk edge, and irq_after[n] holds its value after edge n.
  // The bench learns of most events only when their transfer ends, so the hold checks judge
  // the pin IRQ_LAG edges late, once every event that bounds those edges is known.
  localparam int IRQ_HISTORY = 512;
  localparam int IRQ_LAG = 4;
  localparam int EDGE_NEVER = 32'h7FFF_FFFF;

  logic irq_after [IRQ_HISTORY];
  logic [31:0] irq_enable_shadow = 32'h0;
  logic [31:0] irq_status_shadow = 32'h0;
  logic [31:0] irq_watch = 32'h0;
  bit irq_check_on = 1'b1;
  int irq_judged = 0;
  int irq_low_from = 0;
  int irq_low_until = EDGE_NEVER;
  int irq_high_from = EDGE_NEVER;
  int irq_high_until = EDGE_NEVER;
  int irq_high_due = -1;
  string irq_high_reason = "";
  int apb_answer_edge = 0;
  int apb_release_edge = 0;
  int irq_rises = 0;
  int irq_falls = 0;
  int irq_bounds_checked = 0;

  function automatic logic irq_at(input int edge_number);
    if (edge_number < 0 || edge_number > pclk_edges - 1 || edge_number <= pclk_edges - IRQ_HISTORY)
      return 1'bx;
    return irq_after[edge_number % IRQ_HISTORY];
  endfunction

  task automatic irq_wait_edge(input int edge_number);
    while (pclk_edges <= edge_number) @(apb_after);
  endtask

  // Check a rise: low after early_edge unless it is negative, high from late_edge on, one step
  function automatic void irq_judge_rise(input int early_edge, input int late_edge, input string what);
    bit stepped;
    bit ok;
    ok = irq_at(late_edge) === 1'b1;
    if (early_edge >= 0) begin
      ok = ok && irq_at(early_edge) === 1'b0;
      stepped = 1'b0;
      for (int n = early_edge + 1; n <= late_edge; n++)
        if (irq_at(n) !== irq_at(n - 1)) begin
          if (stepped) ok = 1'b0;
          stepped = 1'b1;
        end
    end
    irq_bounds_checked++;
    irq_tally("a_irq_rise_bound");
    a_irq_rise_bound: assert (ok)
      else fail($sformatf("a_irq_rise_bound: %s: irq %b after pclk edge %0d and %b after edge %0d, expected a single rise between them",
                          what, irq_at(early_edge), early_edge, irq_at(late_edge), late_edge));
  endfunction

  // Check a fall: high after early_edge unless it is negative, low from late_edge on, one step
  function automatic void irq_judge_fall(input int early_edge, input int late_edge, input string what);
    bit stepped;
    bit ok;
    ok = irq_at(late_edge) === 1'b0;
    if (early_edge >= 0) begin
      ok = ok && irq_at(early_edge) === 1'b1;
      stepped = 1'b0;
      for (int n = early_edge + 1; n <= late_edge; n++)
        if (irq_at(n) !== irq_at(n - 1)) begin
          if (stepped) ok = 1'b0;
          stepped = 1'b1;
        end
    end
    irq_bounds_checked++;
    irq_tally("a_irq_fall_bound");
    a_irq_fall_bound: assert (ok)
      else fail($sformatf("a_irq_fall_bound: %s: irq %b after pclk edge %0d and %b after edge %0d, expected a single fall between them",
                          what, irq_at(early_edge), early_edge, irq_at(late_edge), late_edge));
  endfunction

  // Hold requirements that the tests and the register writes set
  function automatic void irq_require_low(input int from_edge);
    irq_low_from = from_edge;
    irq_low_until = EDGE_NEVER;
  endfunction

  function automatic void irq_end_low(input int until_edge);
    if (irq_low_until > until_edge) irq_low_until = until_edge;
  endfunction

  function automatic void irq_require_high(input int from_edge);
    irq_high_from = from_edge;
    irq_high_until = EDGE_NEVER;
  endfunction

  function automatic void irq_end_high(input int until_edge);
    if (irq_high_until > until_edge) irq_high_until = until_edge;
  endfunction

  function automatic bit irq_low_required(input int edge_number);
    return edge_number >= irq_low_from && edge_number <= irq_low_until;
  endfunction

  // Sample the pin, then judge the edges that every known event now bounds
  always @(apb_before) irq_monitor();

  function automatic void irq_monitor();
    irq_after[pclk_edges % IRQ_HISTORY] = irq;
    if (test_mode !== 1'b0 || !irq_check_on) begin
      irq_judged = pclk_edges;
      return;
    end
    irq_tally("a_irq_presetn_low");
    a_irq_presetn_low: assert (presetn !== 1'b0 || irq === 1'b0)
      else fail($sformatf("a_irq_presetn_low: irq is %b while presetn is low", irq));
    irq_tally("a_irq_known");
    a_irq_known: assert (presetn !== 1'b1 || irq === 1'b0 || irq === 1'b1)
      else fail($sformatf("a_irq_known: irq is %b", irq));

    while (irq_judged <= pclk_edges - IRQ_LAG) begin
      if (irq_low_required(irq_judged)) begin
        irq_tally("a_irq_masked_low");
        a_irq_masked_low: assert (irq_at(irq_judged) === 1'b0)
          else fail($sformatf("a_irq_masked_low: irq is %b after pclk edge %0d, where no enabled bit can be set",
                              irq_at(irq_judged), irq_judged));
      end
      if (irq_judged >= irq_high_from && irq_judged <= irq_high_until) begin
        irq_tally("a_irq_held_high");
        a_irq_held_high: assert (irq_at(irq_judged) === 1'b1)
          else fail($sformatf("a_irq_held_high: irq is %b after pclk edge %0d, while an enabled bit stays set",
                              irq_at(irq_judged), irq_judged));
      end
      irq_judged++;
    end
    if (pclk_edges > 0 && irq_at(pclk_edges - 1) === 1'b0 && irq === 1'b1) irq_rises++;
    if (pclk_edges > 0 && irq_at(pclk_edges - 1) === 1'b1 && irq === 1'b0) irq_falls++;

    // an enabled bit seen set raises irq by the pclk edge after the read's PREADY
    if (irq_high_due >= 0 && irq_high_due < pclk_edges) begin
      irq_judge_rise(-1, irq_high_due, irq_high_reason);
      irq_high_due = -1;
    end
  endfunction

  always @(negedge presetn) begin
    #(GUARD_NS / 2.0);
    if (test_mode === 1'b0 && irq_check_on) begin
      irq_tally("a_irq_presetn_low_at_once");
      a_irq_presetn_low_at_once: assert (irq === 1'b0)
        else fail($sformatf("a_irq_presetn_low_at_once: irq is %b %0.2f ns after presetn asserted",
                            irq, GUARD_NS / 2.0));
    end
    irq_high_due = -1;
    irq_end_high(pclk_edges);
  end

  // rst_n clears both registers at once, and irq follows by the fourth pclk edge
  always @(negedge rst_n) begin
    if (irq_enable_shadow != 32'h0 || !irq_low_required(pclk_edges) || irq_low_until != EDGE_NEVER)
      irq_require_low(pclk_edges + 4);
    irq_enable_shadow = 32'h0;
    irq_status_shadow = 32'h0;
    irq_high_due = -1;
    irq_end_high(pclk_edges + 2);
  end

  // Follow the interrupt registers through every transfer that ends
  function automatic void irq_transfer_done(input bit write, input logic [11:0] address,
                                            input logic [31:0] data, input logic [31:0] read_data,
                                            input bit error, input int answer_edge);
    logic [31:0] previous;
    if (error) return;
    if (write && address[11:2] == ADDR_IRQ_ENABLE[11:2]) begin
      previous = irq_enable_shadow;
      irq_enable_shadow = data & IRQ_MASK;
      if (irq_enable_shadow == 32'h0 && previous != 32'h0) irq_require_low(answer_edge + 2);
      if (irq_enable_shadow != 32'h0) irq_end_low(answer_edge - 2);
    end
    if (write && address[11:2] == ADDR_IRQ_STATUS[11:2]) irq_status_shadow &= ~data;
    if (!write && address[11:2] == ADDR_IRQ_STATUS[11:2]) begin
      if ((read_data & irq_enable_shadow) != 32'h0) begin
        irq_high_due = answer_edge + 1;
        irq_high_reason = $sformatf("IRQ_STATUS read 0x%02h with IRQ_ENABLE 0x%02h, PREADY at pclk edge %0d",
                                    read_data, irq_enable_shadow, answer_edge);
      end
    end

    // a STATUS cause that the test watches sets its bit at the edge after the one at which
    // the read took STATUS, so irq may rise up to two pclk edges after the read's PREADY
    if (!write && address[11:2] == ADDR_STATUS[11:2]) begin
      logic [31:0] causes;
      causes = ((read_data & STATUS_DONE) != 0 ? IRQ_DONE : 32'h0)
               | (read_data >> STATUS_ERROR_SHIFT & 32'hF) << IRQ_ERROR_SHIFT;
      if ((causes & irq_watch & irq_enable_shadow) != 32'h0) begin
        irq_high_due = answer_edge + 2;
        irq_high_reason = $sformatf("STATUS read 0x%03h with IRQ_ENABLE 0x%02h, PREADY at pclk edge %0d",
                                    read_data, irq_enable_shadow, answer_edge);
        irq_watch = 32'h0;
      end
    end
  endfunction

  // Checks made by each named interrupt assertion, for the run's summary
  int irq_checks [string];

  function automatic void irq_tally(input string name);
    if (irq_checks.exists(name)) irq_checks[name]++;
    else irq_checks[name] = 1;
  endfunction

  function automatic void irq_summary();
    note($sformatf("irq: %0d rises and %0d falls at the pin, %0d bounds checked", irq_rises,
                   irq_falls, irq_bounds_checked));
    foreach (irq_checks[name])
      note($sformatf("irq: %s checked %0d times", name, irq_checks[name]));
  endfunction

`ifdef TSE_RTL_CHECKS
  // Interrupt registers rebuilt cycle by cycle from the configuration bus of release 1.1 and
  // compared with the registers that the design names, and the pin checked against the
  // level register two or three pclk edges late
  wire irq_rtl_reset_n = dut.u_cfg_bus.rst_n;
  wire irq_rtl_done = dut.u_cfg_bus.done;
  wire [3:0] irq_rtl_errors = dut.u_cfg_bus.lane_error_q;
  wire irq_rtl_ack = dut.u_cfg_bus.ack;
  wire irq_rtl_write = dut.u_cfg_bus.req_write;
  wire [9:0] irq_rtl_address = dut.u_cfg_bus.req_addr;
  wire [31:0] irq_rtl_data = dut.u_cfg_bus.req_wdata;
  wire [4:0] irq_rtl_status = dut.u_cfg_bus.irq_status;
  wire [4:0] irq_rtl_enable = dut.u_cfg_bus.irq_enable;
  wire irq_rtl_level = dut.u_cfg_bus.irq_level;

  logic [4:0] model_status = '0;
  logic [4:0] model_enable = '0;
  logic model_level = 1'b0;
  logic model_done = 1'b0;
  logic [3:0] model_errors = '0;
  logic model_done_seen = 1'b0;
  logic [3:0] model_errors_seen = '0;
  logic model_ack = 1'b0;
  logic level_at_edge [IRQ_HISTORY];
  longint unsigned rtl_done_cycle = 0;
  longint unsigned rtl_ack_cycle = 0;
  longint unsigned clear_ack_cycle = 0;
  int clears_before = 0;
  int clears_at = 0;
  int clears_after = 0;
  int preset_quiet = 0;
  int level_checks = 0;
  int register_checks = 0;

  always @(search_tick) begin
    logic [4:0] causes;
    logic [4:0] clear;
    if (irq_rtl_reset_n !== 1'b1) begin
      model_status = '0;
      model_enable = '0;
      model_level = 1'b0;
      model_done = 1'b0;
      model_errors = '0;
      model_done_seen = 1'b0;
      model_errors_seen = '0;
      model_ack = 1'b0;
    end else begin
      // a step of STATUS at the edge before, against its copy from the edge before that
      model_level = |(model_status & model_enable);
      causes = {model_errors & ~model_errors_seen, model_done & !model_done_seen};
      clear = '0;
      if (irq_rtl_ack && !model_ack) begin
        rtl_ack_cycle = cycle;
        if (irq_rtl_write && irq_rtl_address == 10'(ADDR_IRQ_STATUS >> 2)) clear = irq_rtl_data[4:0];
        if (irq_rtl_write && irq_rtl_address == 10'(ADDR_IRQ_ENABLE >> 2)) model_enable = irq_rtl_data[4:0];
      end
      if (irq_rtl_done && !model_done) rtl_done_cycle = cycle;
      model_status = model_status & ~clear | causes;
      model_done_seen = model_done;
      model_errors_seen = model_errors;
      model_done = irq_rtl_done;
      model_errors = irq_rtl_errors;
      model_ack = irq_rtl_ack;
    end
    if (test_mode === 1'b0 && irq_check_on && reset_quiet > 0) begin
      register_checks++;
      irq_tally("a_irq_registers_rtl");
      a_irq_registers_rtl: assert (irq_rtl_status === model_status && irq_rtl_enable === model_enable
                                   && irq_rtl_level === model_level)
        else fail($sformatf("a_irq_registers_rtl: after clk_srch edge %0d IRQ_STATUS %b, IRQ_ENABLE %b, level %b, expected %b, %b, %b",
                            cycle, irq_rtl_status, irq_rtl_enable, irq_rtl_level, model_status,
                            model_enable, model_level));
    end
  end

  // The level as the first synchronizer stage takes it at each pclk edge
  always @(posedge pclk) level_at_edge[pclk_edges % IRQ_HISTORY] = irq_rtl_level;

  always @(apb_before) begin
    if (presetn === 1'b1 && test_mode === 1'b0) preset_quiet++;
    else preset_quiet = 0;
    if (preset_quiet > 8 && irq_check_on) begin
      logic pin;
      logic late2;
      logic late3;
      pin = irq;
      late2 = level_at_edge[(pclk_edges - 2) % IRQ_HISTORY];
      late3 = level_at_edge[(pclk_edges - 3) % IRQ_HISTORY];
      level_checks++;
      irq_tally("a_irq_level_to_pin");
      a_irq_level_to_pin: assert (pin === late2 || pin === late3)
        else fail($sformatf("a_irq_level_to_pin: irq is %b after pclk edge %0d, the masked level was %b and %b three and two edges before",
                            pin, pclk_edges, late3, late2));
    end
  end

  function automatic void irq_rtl_summary();
    note($sformatf("irq: registers compared after %0d clk_srch edges, pin after %0d pclk edges",
                   register_checks, level_checks));
  endfunction

  // Clears of the sweep by the edge at which the search side took them, against the edge
  // after DONE's, at which DONE_IRQ sets. The sweep's own verdict on each clear must agree.
  function automatic void irq_collision_classify(input bit hit, input bit outcome, input string what);
    longint unsigned set_cycle;
    set_cycle = rtl_done_cycle + 1;
    if (clear_ack_cycle < set_cycle) clears_before++;
    else if (clear_ack_cycle > set_cycle) clears_after++;
    else clears_at++;
    irq_tally("a_irq_cause_kept_rtl");
    a_irq_cause_kept_rtl: assert (hit == (clear_ack_cycle == set_cycle) && (!hit || outcome))
      else fail($sformatf("a_irq_cause_kept_rtl: %s taken at clk_srch edge %0d, DONE at %0d; the sweep %s it at the edge after, outcome %s",
                          what, clear_ack_cycle, rtl_done_cycle, hit ? "placed" : "did not place",
                          outcome ? "as specified" : "wrong"));
  endfunction
`endif

  // APB3 master
  // One process drives the bus and judges each answer. The tasks that the tests call only
  // hand it their transfer and wait, because the simulator copies a task's body into every
  // call, and a master in each of several hundred calls made the bench slow to compile.
  localparam int JUDGE_NONE = 0;
  localparam int JUDGE_CHECK = 1;
  localparam int JUDGE_READ = 2;

  bit request_pending = 1'b0;
  int request_judge = JUDGE_NONE;
  apb_transfer request = '0;
  bit request_expect_error = 1'b0;
  logic [31:0] request_expect_data = 32'h0;
  logic [31:0] request_mask = 32'h0;
  logic [31:0] answer_data = 32'h0;
  bit answer_error = 1'b0;
  bit answer_dropped = 1'b0;

  task automatic apb_request(input int judge, input bit write, input logic [11:0] address,
                             input logic [31:0] data, input bit expect_error,
                             input logic [31:0] expect_data, input logic [31:0] check_mask);
    request_judge = judge;
    request = '{write, address, data};
    request_expect_error = expect_error;
    request_expect_data = expect_data;
    request_mask = check_mask;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit dropped);
    apb_request(JUDGE_NONE, write, address, data, 1'b0, 32'h0, 32'h0);
    read_data = answer_data;
    error = answer_error;
    dropped = answer_dropped;
  endtask

  initial begin : apb_master
    forever begin
      wait (request_pending);
      apb_drive(request.write, request.address, request.data, answer_data, answer_error,
                answer_dropped);
      if (request_judge == JUDGE_CHECK)
        apb_judge(request.write, request.address, answer_data, answer_error, answer_dropped,
                  request_expect_error, request_expect_data, request_mask);
      if (request_judge == JUDGE_READ && (answer_error || answer_dropped))
        fail($sformatf("APB read 0x%03h failed", request.address));
      request_pending = 1'b0;
    end
  end

  task automatic apb_drive(input bit write, input logic [11:0] address, input logic [31:0] data,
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
        apb_answer_edge = pclk_edges;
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
    end else begin
      irq_transfer_done(write, address, data, read_data, error, apb_answer_edge);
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

  function automatic void apb_judge(input bit write, input logic [11:0] address,
                                    input logic [31:0] read_data, input bit error, input bit dropped,
                                    input bit expect_error, input logic [31:0] expect_data,
                                    input logic [31:0] check_mask);
    if (dropped) begin
      fail($sformatf("APB %s 0x%03h dropped", write ? "write" : "read", address));
    end else if (error !== expect_error) begin
      fail($sformatf("APB %s 0x%03h: PSLVERR %b, expected %b", write ? "write" : "read", address,
                     error, expect_error));
    end else if (!write && !error && (read_data & check_mask) !== (expect_data & check_mask)) begin
      fail($sformatf("APB read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address,
                     read_data, expect_data, check_mask));
    end
  endfunction

  task automatic apb_check(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error, input logic [31:0] expect_data,
                           input logic [31:0] check_mask);
    apb_request(JUDGE_CHECK, write, address, data, expect_error, expect_data, check_mask);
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
    apb_request(JUDGE_READ, 1'b0, address, 32'h0, 1'b0, 32'h0, 32'h0);
    data = answer_data;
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
    irq_status_shadow |= IRQ_DONE | (expected_status >> STATUS_ERROR_SHIFT & 32'hF) << IRQ_ERROR_SHIFT;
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
    irq_require_low(pclk_edges);
    irq_end_high(pclk_edges);
    irq_enable_shadow = 32'h0;
    irq_status_shadow = 32'h0;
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
    run_case("truncated");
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

  // Interrupt tests
  localparam int IRQ_RESET_PHASES = 6;
  localparam int IRQ_PRESET_PHASES = 4;
  localparam int IRQ_SWEEP_STEPS = 8;
  localparam int IRQ_SWEEP_ROWS = 3;
  localparam int IRQ_SEARCH_LIMIT = 256;

  task automatic irq_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what,
                     address == ADDR_IRQ_STATUS ? "IRQ_STATUS" : "IRQ_ENABLE", value, expected));
  endtask

  // Enable a set bit, and check the rise against the write's PREADY edge R: low after R - 2,
  // high after R + 2
  task automatic irq_enable_rise(input logic [31:0] enable, input string what);
    int answer;
    apb_write(ADDR_IRQ_ENABLE, enable);
    answer = apb_answer_edge;
    irq_wait_edge(answer + 2);
    irq_judge_rise(answer - 2, answer + 2, what);
  endtask

  // Take the last enabled bit away, by IRQ_ENABLE or by a clear, and check the fall in the
  // same way. A clear is followed as in the handler, by a STATUS read that acts on the bits,
  // then the read-back of IRQ_STATUS. irq must be low when the first access after the write
  // completes, whose PREADY comes at least five pclk edges after the write's.
  task automatic irq_take_down(input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] status_after, input string what);
    int answer;
    logic [31:0] value;
    apb_write(address, data);
    answer = apb_answer_edge;
    apb_read(address == ADDR_IRQ_STATUS ? ADDR_STATUS : ADDR_IRQ_STATUS, value);
    irq_wait_edge(apb_answer_edge);
    irq_tally("a_irq_low_before_readback");
    a_irq_low_before_readback: assert (irq_at(apb_answer_edge) === 1'b0 && apb_answer_edge >= answer + 5)
      else fail($sformatf("a_irq_low_before_readback: %s: irq is %b at the PREADY of the next access, %0d pclk edges after the write's",
                          what, irq_at(apb_answer_edge), apb_answer_edge - answer));
    if (address == ADDR_IRQ_STATUS) apb_read(ADDR_IRQ_STATUS, value);
    if (value !== status_after)
      fail($sformatf("%s: IRQ_STATUS reads 0x%02h after it, expected 0x%02h", what, value,
                     status_after));
    irq_wait_edge(answer + 2);
    irq_judge_fall(answer - 2, answer + 2, what);
  endtask

  // A window of a case with an IRQ_ENABLE value. The watch mask names the causes whose
  // STATUS bit, once read, must have raised irq. A quiet window sets no enabled bit, so irq
  // stays low from the enable write until the caller ends that.
  task automatic irq_window(input string name, input logic [31:0] enable, input logic [31:0] watch,
                            input bit quiet);
    load_case(name);
    program_case();
    if (irq_enable_shadow !== enable) apb_write(ADDR_IRQ_ENABLE, enable);
    if (quiet) irq_require_low(apb_answer_edge + 2);
    irq_watch = watch;
    start_window();
    finish_window();
    irq_watch = 32'h0;
  endtask

  // Each cause alone with its enable on and off, enables written while bits are set, writes
  // of 0 and START with bits set
  task automatic test_irq_causes();
    logic [31:0] error_bit;
    logic [31:0] expected;
    note("irq: causes");
    irq_expect(ADDR_IRQ_STATUS, irq_status_shadow, "from the earlier windows");
    irq_expect(ADDR_IRQ_ENABLE, 32'h0, "from reset");
    apb_write(ADDR_IRQ_STATUS, IRQ_MASK);

    // DONE with its enable off
    irq_window("restart", IRQ_MASK & ~IRQ_DONE, 32'h0, 1'b1);
    irq_expect(ADDR_IRQ_STATUS, IRQ_DONE, "DONE with its enable off");
    irq_end_low(pclk_edges);

    // an enable written while its bit is set, writes of 0 and of other bits
    irq_enable_rise(IRQ_DONE, "IRQ_ENABLE written while DONE_IRQ is set");
    irq_require_high(pclk_edges);
    apb_write(ADDR_IRQ_STATUS, 32'h0);
    apb_write(ADDR_IRQ_STATUS, IRQ_MASK & ~IRQ_DONE);
    irq_expect(ADDR_IRQ_STATUS, IRQ_DONE, "writes of 0 to a set bit");
    irq_end_high(pclk_edges);
    irq_take_down(ADDR_IRQ_ENABLE, 32'h0, IRQ_DONE, "IRQ_ENABLE cleared while DONE_IRQ is set");
    irq_enable_rise(IRQ_DONE, "IRQ_ENABLE set again");

    // START with the bit set: irq stays high through the window, whose DONE finds it set
    irq_require_high(pclk_edges);
    irq_window("restart", IRQ_DONE, 32'h0, 1'b0);
    irq_expect(ADDR_IRQ_STATUS, IRQ_DONE, "START with DONE_IRQ set");
    irq_end_high(pclk_edges);

    // a clear by a write of 1, then DONE with its enable on
    irq_take_down(ADDR_IRQ_STATUS, IRQ_DONE, 32'h0, "DONE_IRQ cleared");
    irq_window("restart", IRQ_DONE, IRQ_DONE, 1'b0);
    irq_expect(ADDR_IRQ_STATUS, IRQ_DONE, "DONE with its enable on");
    irq_take_down(ADDR_IRQ_STATUS, IRQ_DONE, 32'h0, "DONE_IRQ cleared after its window");

    // each lane's format error with its enable on, then off with the other errors enabled
    for (int lane = 0; lane < LANES; lane++) begin
      error_bit = 32'h1 << (IRQ_ERROR_SHIFT + lane);
      expected = IRQ_DONE | error_bit;
      irq_window($sformatf("irq_error%0d", lane), error_bit, error_bit, 1'b0);
      irq_expect(ADDR_IRQ_STATUS, expected, $sformatf("lane %0d error with its enable on", lane));
      irq_take_down(ADDR_IRQ_STATUS, expected, 32'h0, $sformatf("lane %0d error cleared", lane));

      irq_window($sformatf("irq_error%0d", lane), IRQ_MASK & ~IRQ_DONE & ~error_bit, 32'h0, 1'b1);
      irq_expect(ADDR_IRQ_STATUS, expected, $sformatf("lane %0d error with its enable off", lane));
      irq_end_low(pclk_edges);
      apb_write(ADDR_IRQ_STATUS, IRQ_MASK);
      irq_expect(ADDR_IRQ_STATUS, 32'h0, $sformatf("lane %0d error cleared with its enable off", lane));
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    note("irq: every cause raised its bit alone, and irq with its enable alone");
  endtask

  // Start the restart case with a pclk edge phase_ns after a clk_srch edge at divider count 0,
  // so that every attempt repeats the same timing. Returns the clk_srch cycle of that edge.
  task automatic irq_aligned_start(input real phase_ns, output longint unsigned aligned_cycle);
    int ahead;
    realtime target;
    real stretch;
    @(apb_after);
    ahead = 1;
    target = search_edge_time + search_period;
    while (target < $realtime + 25.0 || (phase_count + ahead) % 4 != 0) begin
      ahead++;
      target += search_period;
    end
    stretch = target + phase_ns - (pclk_rise_time + 2.0 * PCLK_HALF_NS);
    stretch -= 2.0 * PCLK_HALF_NS * $floor(stretch / (2.0 * PCLK_HALF_NS));
    pclk_stretch_ns = stretch;
    aligned_cycle = cycle + longint'(ahead);
    do @(posedge pclk); while ($realtime < target + phase_ns - 1.0);
    fill_next_lane = 0;
    burst_left = 0;
    start_window();
  endtask

  // One attempt: after START, stretch one pclk period by delay_ns, wait edges pclk edges,
  // then make the probe's access. Returns what the access saw, or for a clear whether the
  // outcome was the one expected, and the cycle of the last beat after the aligned edge,
  // which must repeat from attempt to attempt.
  localparam int PROBE_STATUS = 0;
  localparam int PROBE_BIT = 1;
  localparam int PROBE_CLEAR = 2;
  localparam int PROBE_OTHER = 3;
  localparam logic [31:0] IRQ_OTHER = 32'h1 << IRQ_ERROR_SHIFT;

  int irq_clear_answer = 0;
  int irq_clear_setup = 0;
  int irq_probe_answer = 0;

  task automatic irq_sweep_attempt(input int edges, input real delay_ns, input int probe,
                                   output bit seen, output bit stayed_high,
                                   output longint unsigned beat_cycle);
    longint unsigned aligned;
    logic [31:0] value;

    // clear DONE_IRQ ahead of START, so that only this window's DONE can set it
    if (probe == PROBE_BIT || probe == PROBE_OTHER) apb_write(ADDR_IRQ_STATUS, IRQ_DONE);
    irq_aligned_start(10.0, aligned);
    pclk_stretch_ns = delay_ns;
    repeat (edges) @(apb_after);
    if (probe == PROBE_CLEAR || probe == PROBE_OTHER) begin
      irq_clear_setup = pclk_edges + 1;
      apb_write(ADDR_IRQ_STATUS, probe == PROBE_CLEAR ? IRQ_DONE : IRQ_OTHER);
      irq_clear_answer = apb_answer_edge;
`ifdef TSE_RTL_CHECKS
      clear_ack_cycle = rtl_ack_cycle;
`endif
    end else begin
      apb_read(probe == PROBE_STATUS ? ADDR_STATUS : ADDR_IRQ_STATUS, value);
      irq_probe_answer = apb_answer_edge;
      seen = probe == PROBE_STATUS ? (value & STATUS_DONE) != 0 : (value & IRQ_DONE) != 0;
    end
    finish_window();
    beat_cycle = last_beat_cycle - aligned;
    stayed_high = 1'b1;
    if (probe == PROBE_CLEAR || probe == PROBE_OTHER) begin
      irq_wait_edge(irq_clear_answer + 4);
      for (int n = irq_clear_setup; n <= irq_clear_answer + 4; n++)
        if (irq_at(n) !== 1'b1) stayed_high = 1'b0;
      apb_read(ADDR_IRQ_STATUS, value);
      if (probe == PROBE_CLEAR) seen = (value & IRQ_DONE) != 0;
      else seen = value == IRQ_DONE;
    end
  endtask

  task automatic irq_sweep_repeats(input longint unsigned beat_cycle, input longint unsigned reference);
    if (beat_cycle != reference)
      fail($sformatf("last beat at cycle %0d after the aligned edge, %0d before", beat_cycle, reference));
  endtask

  // Accesses swept over the clk_srch edges around DONE, in steps of 2.5 ns, so that no step
  // moves an access by more than one edge. At each timing a STATUS read tells whether the
  // access came after the edge C at which DONE rose, an IRQ_STATUS read (with DONE_IRQ
  // cleared before START) whether it came after the edge at which DONE_IRQ set, and a clear
  // of DONE_IRQ, with the bit set and enabled beforehand, must keep the bit exactly when that
  // read missed it. The timings whose STATUS read saw DONE and whose IRQ_STATUS read missed
  // DONE_IRQ took their access at C + 1, where the bit must stay set and irq high. There a
  // clear of another bit is also tried, which must take that bit while DONE_IRQ sets.
  task automatic test_irq_collision();
    localparam int ATTEMPTS = IRQ_SWEEP_ROWS * IRQ_SWEEP_STEPS;
    localparam real STEP_NS = 2.0 * PCLK_HALF_NS / real'(IRQ_SWEEP_STEPS);
    bit seen;
    bit high;
    bit status_seen [ATTEMPTS];
    bit bit_seen [ATTEMPTS];
    bit kept [ATTEMPTS];
    bit stayed_high [ATTEMPTS];
    int timing_edges [ATTEMPTS];
    real timing_delay [ATTEMPTS];
    longint unsigned reference;
    longint unsigned beat_cycle;
    int low;
    int middle;
    int upper;
    int status_flips;
    int bit_flips;
    int hits;
    int fewest;
    int most;
    int other_hits;
    note("irq: clears of DONE_IRQ swept across the DONE of a window");
    fill_idle_percent = 0;
    match_ready_mode = READY_ALWAYS;
    load_case("restart");
    program_case();
    if (irq_enable_shadow !== IRQ_DONE) apb_write(ADDR_IRQ_ENABLE, IRQ_DONE);

    // find the first pclk count after START whose STATUS read sees DONE
    irq_sweep_attempt(IRQ_SEARCH_LIMIT, 0.0, PROBE_STATUS, seen, high, reference);
    if (!seen) fail($sformatf("STATUS read %0d pclk edges after START misses DONE", IRQ_SEARCH_LIMIT));
    low = 0;
    upper = IRQ_SEARCH_LIMIT;
    while (upper - low > 1) begin
      middle = (low + upper) / 2;
      irq_sweep_attempt(middle, 0.0, PROBE_STATUS, seen, high, beat_cycle);
      irq_sweep_repeats(beat_cycle, reference);
      if (seen) upper = middle;
      else low = middle;
    end
    note($sformatf("irq: a STATUS read %0d pclk edges after START is the first to see DONE", upper));

    // sweep over two pclk periods before that read and one after it
    for (int index = 0; index < ATTEMPTS; index++) begin
      int edges;
      real delay_ns;
      edges = upper - IRQ_SWEEP_ROWS + 1 + index / IRQ_SWEEP_STEPS;
      delay_ns = real'(index % IRQ_SWEEP_STEPS) * STEP_NS;
      timing_edges[index] = edges;
      timing_delay[index] = delay_ns;
      irq_sweep_attempt(edges, delay_ns, PROBE_STATUS, status_seen[index], high, beat_cycle);
      irq_sweep_repeats(beat_cycle, reference);
      irq_sweep_attempt(edges, delay_ns, PROBE_BIT, bit_seen[index], high, beat_cycle);
      irq_sweep_repeats(beat_cycle, reference);

      // a read at C + 1 has its PREADY at the third or fourth pclk edge after C + 1, and irq
      // rises at the third or fourth after C + 2
      if (status_seen[index] && !bit_seen[index])
        irq_judge_rise(irq_probe_answer - 2, irq_probe_answer + 2, "DONE_IRQ set at the edge after DONE's");
      irq_sweep_attempt(edges, delay_ns, PROBE_CLEAR, kept[index], stayed_high[index], beat_cycle);
      irq_sweep_repeats(beat_cycle, reference);
`ifdef TSE_RTL_CHECKS
      irq_collision_classify(status_seen[index] && !bit_seen[index],
                             kept[index] && stayed_high[index], "clear of DONE_IRQ");
`endif

      // RW1C with the cause first: the clear takes the bit only once the bit is set
      irq_tally("a_irq_clear_meets_cause");
      a_irq_clear_meets_cause: assert (kept[index] == !bit_seen[index])
        else fail($sformatf("a_irq_clear_meets_cause: clear %0d edges and %0.1f ns after START left DONE_IRQ %s, while an IRQ_STATUS read at that timing %s it",
                            edges, delay_ns, kept[index] ? "set" : "clear",
                            bit_seen[index] ? "saw" : "missed"));
      if (status_seen[index] && !bit_seen[index]) begin
        irq_tally("a_irq_cause_kept");
        a_irq_cause_kept: assert (kept[index] && stayed_high[index])
          else fail($sformatf("a_irq_cause_kept: clear %0d edges and %0.1f ns after START, at the edge after DONE's, left DONE_IRQ %s and irq %s",
                              edges, delay_ns, kept[index] ? "set" : "clear",
                              stayed_high[index] ? "high" : "falling"));
      end
      if (!kept[index])
        irq_judge_fall(irq_clear_answer - 2, irq_clear_answer + 2, "DONE_IRQ cleared after it set");
      note($sformatf("irq: access %0d edges and %0.1f ns after START: STATUS.DONE %s, DONE_IRQ %s, clear %s the bit, irq %s",
                     edges, delay_ns, status_seen[index] ? "seen" : "missed",
                     bit_seen[index] ? "seen" : "missed", kept[index] ? "kept" : "took",
                     stayed_high[index] ? "stayed high" : "fell"));
    end

    // DONE_IRQ sets exactly one clk_srch edge after DONE: the timings between the two reads'
    // steps span one clk_srch period, 3 or 4 steps of 2.5 ns
    status_flips = 0;
    bit_flips = 0;
    hits = 0;
    for (int index = 0; index < ATTEMPTS; index++) begin
      if (index > 0 && status_seen[index] != status_seen[index - 1]) status_flips++;
      if (index > 0 && bit_seen[index] != bit_seen[index - 1]) bit_flips++;
      if (status_seen[index] && !bit_seen[index]) hits++;
    end
    fewest = int'($floor(search_period / STEP_NS));
    most = int'($ceil(search_period / STEP_NS));
    irq_tally("a_irq_set_edge");
    a_irq_set_edge: assert (status_flips == 1 && bit_flips == 1 && !status_seen[0]
                            && bit_seen[ATTEMPTS - 1] && hits >= fewest && hits <= most)
      else fail($sformatf("a_irq_set_edge: over the sweep STATUS.DONE reads change %0d times and DONE_IRQ reads %0d times, first %b%b, last %b%b, and %0d timings see DONE without DONE_IRQ, expected %0d or %0d",
                          status_flips, bit_flips, status_seen[0], bit_seen[0], status_seen[ATTEMPTS - 1],
                          bit_seen[ATTEMPTS - 1], hits, fewest, most));
    for (int index = 0; index < ATTEMPTS; index++)
      if (bit_seen[index] && !status_seen[index])
        fail($sformatf("a_irq_set_edge: access %0d edges and %0.1f ns after START saw DONE_IRQ but not DONE",
                       timing_edges[index], timing_delay[index]));
    note($sformatf("irq: %0d clears swept, %0d met DONE_IRQ at the edge at which it set, each kept the bit with irq high",
                   ATTEMPTS, hits));

    // a clear of another bit at the edge at which DONE_IRQ sets, with both enabled
    other_hits = 0;
    apb_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_OTHER);
    for (int index = 0; index < ATTEMPTS; index++) begin
      if (!status_seen[index] || bit_seen[index]) continue;
      irq_window("irq_error0", IRQ_DONE | IRQ_OTHER, 32'h0, 1'b0);
      load_case("restart");
      program_case();
      irq_sweep_attempt(timing_edges[index], timing_delay[index], PROBE_OTHER, seen, high, beat_cycle);
      irq_sweep_repeats(beat_cycle, reference);
`ifdef TSE_RTL_CHECKS
      irq_collision_classify(1'b1, seen && high, "clear of ERROR_IRQ[0]");
`endif
      irq_tally("a_irq_cause_other_bit");
      a_irq_cause_other_bit: assert (seen && high)
        else fail($sformatf("a_irq_cause_other_bit: clear of ERROR_IRQ[0] %0d edges and %0.1f ns after START, at the edge at which DONE_IRQ sets, left IRQ_STATUS %s and irq %s",
                            timing_edges[index], timing_delay[index],
                            seen ? "at DONE_IRQ alone" : "wrong", high ? "high" : "falling"));
      if (seen && high) other_hits++;
    end
    note($sformatf("irq: %0d clears of ERROR_IRQ[0] at the edge at which DONE_IRQ set: the written bit cleared, DONE_IRQ set, irq stayed high",
                   other_hits));
`ifdef TSE_RTL_CHECKS
    note($sformatf("irq: the configuration bus took %0d clears before the edge at which DONE_IRQ sets, %0d at it and %0d after it",
                   clears_before, clears_at, clears_after));
`endif
    irq_take_down(ADDR_IRQ_STATUS, IRQ_MASK, 32'h0, "bits cleared after the sweep");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // rst_n alone in mid-window while irq is high, asserted at several phases against pclk
  task automatic test_irq_search_reset();
    note("irq: rst_n in mid-window with DONE_IRQ set and enabled");
    for (int step = 0; step < IRQ_RESET_PHASES; step++) begin
      real phase_ns;
      int asserted;
      phase_ns = (real'(step) + 0.5) * 2.0 * PCLK_HALF_NS / real'(IRQ_RESET_PHASES);
      irq_window("restart", IRQ_DONE, IRQ_DONE, 1'b0);
      irq_expect(ADDR_IRQ_STATUS, IRQ_DONE, "asserted rst_n");

      // a second window runs when rst_n asserts
      start_window();
      wait_beats(total_beats / 2);
      @(posedge pclk);
      #(phase_ns);
      asserted = pclk_edges;
      rst_n = 1'b0;
      reset_shadow();
      note($sformatf("rst_n asserted %0.1f ns after a pclk edge", phase_ns));
      abandon_window();
      irq_wait_edge(asserted + 4);
      irq_tally("a_irq_reset_fall");
      a_irq_reset_fall: assert (irq_at(asserted) === 1'b1 && irq_at(asserted + 2) === 1'b1
                                && irq_at(asserted + 4) === 1'b0)
        else fail($sformatf("a_irq_reset_fall: irq %b%b%b%b%b after the pclk edges 0 to 4 around rst_n, expected it to fall at the third or fourth",
                            irq_at(asserted), irq_at(asserted + 1), irq_at(asserted + 2),
                            irq_at(asserted + 3), irq_at(asserted + 4)));
      apb_check(1'b0, ADDR_IRQ_STATUS, 32'h0, 1'b1, 32'h0, 32'h0);

      // release, then read both registers in the first pclk cycle that the release allows
      repeat (random_range(RANDOM_TEST, 2, 6)) @(search_tick);
      wait_random_time(0.3, period_ns - 2.0 * GUARD_NS - 0.3);
      rst_n = 1'b1;
      repeat (2) @(search_tick);
      apb_check(1'b0, ADDR_IRQ_STATUS, 32'h0, 1'b0, 32'h0, 32'hFFFF_FFFF);
      apb_check(1'b0, ADDR_IRQ_ENABLE, 32'h0, 1'b0, 32'h0, 32'hFFFF_FFFF);
    end
    note($sformatf("irq: fell at the third or fourth pclk edge after rst_n at %0d phases", IRQ_RESET_PHASES));
  endtask

  // presetn alone while irq is high: low at once and in reset, back after the release
  task automatic test_irq_apb_reset();
    note("irq: presetn with DONE_IRQ set and enabled");
    irq_window("restart", IRQ_DONE, IRQ_DONE, 1'b0);
    irq_expect(ADDR_IRQ_STATUS, IRQ_DONE, "before presetn");
    for (int step = 0; step < IRQ_PRESET_PHASES; step++) begin
      real phase_ns;
      int released;
      phase_ns = (real'(step) + 0.5) * 2.0 * PCLK_HALF_NS / real'(IRQ_PRESET_PHASES);
      irq_wait_edge(pclk_edges + 2);
      if (irq !== 1'b1) fail("irq is not high before presetn");
      @(posedge pclk);
      #(phase_ns);
      presetn = 1'b0;
      repeat (random_range(RANDOM_TEST, 2, 6)) @(apb_after);
      @(posedge pclk);
      #(2.0 * PCLK_HALF_NS - phase_ns);
      released = pclk_edges;
      presetn = 1'b1;
      note($sformatf("presetn held from %0.1f ns after a pclk edge to %0.1f ns before one",
                     phase_ns, phase_ns));

      // an access in the first pclk cycle after the release reads the kept bit
      apb_check(1'b0, ADDR_IRQ_STATUS, 32'h0, 1'b0, IRQ_DONE, 32'hFFFF_FFFF);
      irq_wait_edge(released + 6);
      irq_judge_rise(released + 4, released + 6, "presetn released with DONE_IRQ set and enabled");
    end
    irq_expect(ADDR_IRQ_ENABLE, IRQ_DONE, "after presetn");
    irq_take_down(ADDR_IRQ_STATUS, IRQ_DONE, 32'h0, "DONE_IRQ cleared after presetn");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // The interrupt after scan shift and a reset
  task automatic test_irq_after_scan();
    note("irq: after scan shift and reset");
    irq_expect(ADDR_IRQ_ENABLE, 32'h0, "after scan and reset");
    irq_expect(ADDR_IRQ_STATUS, IRQ_DONE, "after scan, reset and a window");
    irq_enable_rise(IRQ_DONE, "DONE_IRQ enabled after scan");
    irq_take_down(ADDR_IRQ_STATUS, IRQ_DONE, 32'h0, "DONE_IRQ cleared after scan");
    irq_window("irq_error2", IRQ_MASK, IRQ_MASK, 1'b0);
    irq_expect(ADDR_IRQ_STATUS, IRQ_DONE | 32'h1 << (IRQ_ERROR_SHIFT + 2), "lane 2 error after scan");
    irq_take_down(ADDR_IRQ_STATUS, IRQ_MASK, 32'h0, "every bit cleared after scan");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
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
  // Each interrupt test has a single call, after the release 1.1 test that it follows, so
  // that the simulator copies its body into the scenario once.
  initial begin : scenario
    string irq_test;
    wait (settings_ready);
    power_up();
    irq_test = "";
    case (test_name)
      "workload": test_workload();
      "reset_search": begin
        test_reset_search();
        irq_test = "irq_search_reset";
      end
      "reset_apb": begin
        test_reset_apb();
        irq_test = "irq_apb_reset";
      end
      "backpressure": test_backpressure();
      "straddle": test_straddle();
      "drift": test_drift();
      "ties": begin
        test_ties();
        irq_test = "irq_collision";
      end
      "phase": test_phase();
      "config": begin
        test_config();
        irq_test = "irq_causes";
      end
      "scan": begin
        test_scan();
        irq_test = "irq_after_scan";
      end
      "rules": test_rules();
      "latency": test_latency();
      "apb_burst": test_apb_burst();
      "irq_causes", "irq_collision", "irq_search_reset", "irq_apb_reset": irq_test = test_name;
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // interrupt part
    case (irq_test)
      "irq_causes": test_irq_causes();
      "irq_collision": test_irq_collision();
      "irq_search_reset": test_irq_search_reset();
      "irq_apb_reset": test_irq_apb_reset();
      "irq_after_scan": test_irq_after_scan();
      default: ;
    endcase
    repeat (20) @(search_tick);
    finish_run();
  end

endmodule
