// SRAM read to sequence unit latency

`timescale 1ns / 1ps

module tse_latency_tb;

  `include "tse_latency_probes.svh"

  localparam int LIMIT = 16;
  localparam int MAX_TARGETS = 256;
  localparam int SEGMENT_WORDS = 512;
  localparam int SEGMENT_BEATS = 128;
  localparam logic [95:0] TARGET_SENTINEL = {12{8'h5A}};

  // The top-level testbench runs the latency case with every check
  tse_tb bench ();

  logic [95:0] targets [MAX_TARGETS];
  int target_count = 0;
  longint read_edge [int];
  int read_phase [int];
  int half_segment [2] = '{-1, -1};
  longint port_edge [MAX_TARGETS];
  longint capture_edge [MAX_TARGETS];
  logic last_valid = 1'b0;
  logic [127:0] last_data = '0;
  int errors = 0;

  initial begin : load_targets
    for (int i = 0; i < MAX_TARGETS; i++) begin
      targets[i] = TARGET_SENTINEL;
      port_edge[i] = -1;
      capture_edge[i] = -1;
    end
    $readmemh("tests/cases/latency.targets.hex", targets);
    while (target_count < MAX_TARGETS && targets[target_count] !== TARGET_SENTINEL) target_count++;
    $display("latency: %0d target records", target_count);
  end

  function automatic int target_of(logic [47:0] ts);
    for (int i = 0; i < target_count; i++)
      if (targets[i][95:48] == ts) return i;
    return -1;
  endfunction

  // Find which segment a half holds from the word written at address 0
  function automatic int segment_of_word(logic [63:0] data);
    for (int s = 0; s * SEGMENT_BEATS < bench.lane_beats[0]; s++)
      if (bench.beat_memory[bench.lane_first[0] + s * SEGMENT_BEATS][63:0] == data) return s;
    return -1;
  endfunction

  // Sample the SRAM pins in mid-cycle, for the edge that comes next
  always @(negedge bench.clk_srch) begin
    longint next_edge;
    next_edge = longint'(bench.cycle) + 1;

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
    int count [4];
    int worst;
    for (int p = 0; p < 4; p++) begin
      worst_capture[p] = -1;
      worst_port[p] = -1;
      count[p] = 0;
    end

    for (int i = 0; i < target_count; i++) begin
      int key;
      int phase;
      key = int'(targets[i][47:32]) * SEGMENT_WORDS + int'(targets[i][31:16]);
      if (!read_edge.exists(key) || port_edge[i] < 0) begin
        $display("LATENCY ERROR target %0d (ts %0d): read or result word not seen", i, targets[i][95:48]);
        errors++;
        continue;
      end
      phase = read_phase[key];
      count[phase]++;
      $display("LATENCY record %0d ts %0d segment %0d word %0d read edge %0d phase %0d capture %0d port %0d",
               i, targets[i][95:48], targets[i][47:32], targets[i][31:16], read_edge[key], phase,
               capture_edge[i] < 0 ? -1 : capture_edge[i] - read_edge[key], port_edge[i] - read_edge[key]);
      if (int'(port_edge[i] - read_edge[key]) > worst_port[phase])
        worst_port[phase] = int'(port_edge[i] - read_edge[key]);
      if (capture_edge[i] >= 0 && int'(capture_edge[i] - read_edge[key]) > worst_capture[phase])
        worst_capture[phase] = int'(capture_edge[i] - read_edge[key]);
    end

    worst = -1;
    for (int p = 0; p < 4; p++) begin
      $display("LATENCY phase %0d records %0d capture %0d port %0d", p, count[p], worst_capture[p],
               worst_port[p]);
      if (worst_capture[p] > worst) worst = worst_capture[p];
    end
`ifdef LATENCY_CAPTURE
    $display("LATENCY worst %0d limit %0d errors %0d", worst, LIMIT, errors);
`else
    $display("LATENCY worst unmeasured limit %0d errors %0d", LIMIT, errors);
`endif
  end

endmodule
