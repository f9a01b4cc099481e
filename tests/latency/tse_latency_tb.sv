// SRAM read to sequence unit latency

`timescale 1ns / 1ps

module tse_latency_tb;

  `include "tse_latency_probes.svh"

  localparam int LIMIT = 16;
  localparam int MAX_TARGETS = 256;
  localparam int SEGMENT_WORDS = 512;
  localparam int SEGMENT_BEATS = 128;
  localparam logic [111:0] TARGET_SENTINEL = {14{8'h5A}};

  // The top-level testbench runs the latency case with every check
  tse_tb bench ();

  logic [111:0] targets [MAX_TARGETS];
  int target_count = 0;
  longint read_edge [int];
  int read_phase [int];
  int half_segment [2] = '{-1, -1};
  longint port_edge [MAX_TARGETS];
  longint capture_edge [MAX_TARGETS];
  longint window_edge [MAX_TARGETS];
  bit loop_ready [MAX_TARGETS];
  int loop_checks [$];
  logic last_valid = 1'b0;
  logic [127:0] last_data = '0;
  int errors = 0;

  initial begin : load_targets
    for (int i = 0; i < MAX_TARGETS; i++) begin
      targets[i] = TARGET_SENTINEL;
      port_edge[i] = -1;
      capture_edge[i] = -1;
      window_edge[i] = -1;
      loop_ready[i] = 1'b0;
    end
    $readmemh("tests/cases/latency.targets.hex", targets);
    while (target_count < MAX_TARGETS && targets[target_count] !== TARGET_SENTINEL) target_count++;
    $display("latency: %0d target records", target_count);
  end

  // Target fields
  function automatic logic [47:0] target_ts(int i);
    return targets[i][111:64];
  endfunction

  function automatic int target_segment(int i);
    return int'(targets[i][63:48]);
  endfunction

  function automatic int target_word(int i);
    return int'(targets[i][47:32]);
  endfunction

  function automatic int target_header(int i);
    return int'(targets[i][15:0]);
  endfunction

  function automatic int target_of(logic [47:0] ts);
    for (int i = 0; i < target_count; i++)
      if (target_ts(i) == ts) return i;
    return -1;
  endfunction

  // The loop has reached the record's header, or passed it, so no earlier record waits
  function automatic bit loop_at_or_past(int i, logic [14:0] position);
    logic [1:0] segment;
    segment = 2'(target_segment(i));
    if (position[14:13] == segment) return int'(position[12:0]) >= target_header(i);
    return position[14:13] == segment + 2'd1;
  endfunction

  // Find which segment a half holds from the word written at address 0
  function automatic int segment_of_word(logic [63:0] data);
    for (int s = 0; s * SEGMENT_BEATS < bench.lane_beats[0]; s++)
      if (bench.beat_memory[bench.lane_first[0] + s * SEGMENT_BEATS][63:0] == data) return s;
    return -1;
  endfunction

  // Sample in mid-cycle, for the edge that comes next
  always @(negedge bench.clk_srch) begin
    longint next_edge;
    next_edge = longint'(bench.cycle) + 1;

    // where the loop stands after the edge that loaded a target's word
    foreach (loop_checks[n]) loop_ready[loop_checks[n]] = loop_at_or_past(loop_checks[n],
                                                                            `LATENCY_LOOP_POSITION);
    loop_checks.delete();

    // SRAM writes tell the segment in each half, reads give the read edge
    if (`LATENCY_SRAM_HALF0.A_MEN && `LATENCY_SRAM_HALF0.A_WEN && `LATENCY_SRAM_HALF0.A_ADDR == 0)
      half_segment[0] = segment_of_word(`LATENCY_SRAM_HALF0.A_DIN);
    if (`LATENCY_SRAM_HALF1.A_MEN && `LATENCY_SRAM_HALF1.A_WEN && `LATENCY_SRAM_HALF1.A_ADDR == 0)
      half_segment[1] = segment_of_word(`LATENCY_SRAM_HALF1.A_DIN);
    if (`LATENCY_SRAM_HALF0.A_MEN && `LATENCY_SRAM_HALF0.A_REN && half_segment[0] >= 0) begin
      read_edge[half_segment[0] * SEGMENT_WORDS + int'(`LATENCY_SRAM_HALF0.A_ADDR)] = next_edge;
      read_phase[half_segment[0] * SEGMENT_WORDS + int'(`LATENCY_SRAM_HALF0.A_ADDR)] = bench.phase_count;
    end
    if (`LATENCY_SRAM_HALF1.A_MEN && `LATENCY_SRAM_HALF1.A_REN && half_segment[1] >= 0) begin
      read_edge[half_segment[1] * SEGMENT_WORDS + int'(`LATENCY_SRAM_HALF1.A_ADDR)] = next_edge;
      read_phase[half_segment[1] * SEGMENT_WORDS + int'(`LATENCY_SRAM_HALF1.A_ADDR)] = bench.phase_count;
    end

    // a target's last word entering the decoder window
    if (`LATENCY_WINDOW_TAKE) begin
      for (int i = 0; i < target_count; i++) begin
        if (window_edge[i] < 0 && `LATENCY_WINDOW_WORD == {2'(target_segment(i)), 9'(target_word(i))}) begin
          window_edge[i] = next_edge;
          loop_checks.push_back(i);
        end
      end
    end

`ifdef LATENCY_CAPTURE
    // capture by the sequence unit at the coming clk_seq edge
    if (bench.phase_count == 3 && (`LATENCY_CAPTURE)) begin
      int index;
      index = target_of(`LATENCY_CAPTURE_TS);
      if (index >= 0 && capture_edge[index] < 0) capture_edge[index] = next_edge;
    end
`endif

    // a new result word on the match port appeared at the last edge
    if (bench.match_valid && (!last_valid || bench.match_data != last_data)) begin
      int index;
      index = target_of(bench.match_data[103:56]);
      if (index >= 0 && port_edge[index] < 0) port_edge[index] = longint'(bench.cycle);
    end
    last_valid = bench.match_valid;
    last_data = bench.match_data;
  end

  // Report the worst count at each clk_seq phase of the read edge
  final begin
    int worst_capture [4];
    int worst_port [4];
    int worst_any [4];
    int count [4];
    int clean_count [4];
    int worst;
    longint previous_done;
    previous_done = -1;
    for (int p = 0; p < 4; p++) begin
      worst_capture[p] = -1;
      worst_port[p] = -1;
      worst_any[p] = -1;
      count[p] = 0;
      clean_count[p] = 0;
    end

    for (int i = 0; i < target_count; i++) begin
      int key;
      int phase;
      int capture;
      int port;
      bit clean;
      string verdict;
      key = target_segment(i) * SEGMENT_WORDS + target_word(i);
      if (!read_edge.exists(key) || port_edge[i] < 0 || window_edge[i] < 0) begin
        $display("LATENCY ERROR target %0d (ts %0d): read, window or result word not seen", i,
                 target_ts(i));
        errors++;
        continue;
      end
      phase = read_phase[key];
      capture = capture_edge[i] < 0 ? -1 : int'(capture_edge[i] - read_edge[key]);
      port = int'(port_edge[i] - read_edge[key]);

      // Contention: an earlier match still on its way to the sequence unit, or an earlier
      // record of the lane still in the loop when this record's last word arrived
      clean = 1'b1;
      verdict = "clean";
      if (previous_done > read_edge[key]) begin
        clean = 1'b0;
        verdict = "contention: earlier match in flight";
      end else if (!loop_ready[i]) begin
        clean = 1'b0;
        verdict = "contention: earlier record in the loop";
      end
      previous_done = capture_edge[i] >= 0 ? capture_edge[i] : port_edge[i];

      $display("LATENCY record %0d ts %0d segment %0d word %0d read edge %0d phase %0d window %0d capture %0d port %0d %s",
               i, target_ts(i), target_segment(i), target_word(i), read_edge[key], phase,
               window_edge[i] - read_edge[key], capture, port, verdict);
      count[phase]++;
      if (capture > worst_any[phase]) worst_any[phase] = capture;
      if (!clean) continue;
      clean_count[phase]++;
      if (port > worst_port[phase]) worst_port[phase] = port;
      if (capture > worst_capture[phase]) worst_capture[phase] = capture;
    end

    worst = -1;
    for (int p = 0; p < 4; p++) begin
      $display("LATENCY phase %0d records %0d clean %0d capture %0d port %0d all %0d", p, count[p],
               clean_count[p], worst_capture[p], worst_port[p], worst_any[p]);
      if (worst_capture[p] > worst) worst = worst_capture[p];
    end
`ifdef LATENCY_CAPTURE
    $display("LATENCY worst %0d limit %0d errors %0d", worst, LIMIT, errors);
`else
    $display("LATENCY worst unmeasured limit %0d errors %0d", LIMIT, errors);
`endif
  end

endmodule
