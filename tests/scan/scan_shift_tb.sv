// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real HALF_NS = 20.0;
  localparam int PROGRESS_EVERY = 500;
  localparam int MIN_FIT_BITS = 32;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int extra = 100;
  int seed = 1;
  int shifts;
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  bit [31:0] state [CHAINS];

  // Design in mode scan_shift
  // Every functional input is X, so that any path from the functional
  // logic into a chain spoils the pattern.
`ifdef SCAN_TOP
  mancos_tse dut (
      .clk_srch(1'b0),
      .pclk(1'b0),
      .scan_clk(scan_clk),
      .rst_n(1'b1),
      .presetn(1'b1),
      .test_mode(1'b1),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .phase_sync(1'bx),
      .fill_valid(1'bx),
      .fill_lane(2'bxx),
      .fill_last(1'bx),
      .fill_data({512{1'bx}}),
      .match_ready(1'bx),
      .apb_paddr({12{1'bx}}),
      .apb_psel(1'bx),
      .apb_penable(1'bx),
      .apb_pwrite(1'bx),
      .apb_pwdata({32{1'bx}}),
      .phase_fill(),
      .phase_match(),
      .fill_ready(),
      .match_valid(),
      .match_data(),
      .apb_prdata(),
      .apb_pready(),
      .apb_pslverr()
  );
`else
  // Both clock ports carry scan_clk, as the top's root gates do in shift
  tse_lane dut (
      .clk_srch(scan_clk),
      .clk_fill(scan_clk),
      .rst_n(1'b1),
      .test_mode(1'b1),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .cfg_valid(1'bx),
      .cfg_addr({7{1'bx}}),
      .cfg_wdata({32{1'bx}}),
      .fill_in_valid(1'bx),
      .fill_in_lane(2'bxx),
      .fill_in_last(1'bx),
      .fill_in_data({512{1'bx}}),
      .match_pop(1'bx),
      .fill_out_valid(),
      .fill_out_lane(),
      .fill_out_last(),
      .fill_out_data(),
      .fill_credit(),
      .match_valid(),
      .match_head(),
      .match_done(),
      .match_tag(),
      .match_ts(),
      .match_hits(),
      .match_len(),
      .match_tlp(),
      .stat_busy(),
      .stat_error()
  );
`endif

  // Next bit of a chain's own pattern
  function automatic bit next_bit(int chain);
    bit [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  // Count wrong bits for a chain length
  // seen[k] is the output after k + 1 edges, where a chain of L flops shows
  // the bit sent before edge k + 2 - L.
  function automatic int mismatches(int chain, int chain_length, output int first);
    int count = 0;
    first = -1;
    for (int k = chain_length - 1; k < shifts; k++) begin
      if (seen[chain][k] !== logic'(sent[chain][k + 1 - chain_length])) begin
        if (first < 0) first = k + 1;
        count++;
      end
    end
    return count;
  endfunction

  // Shortest length that explains what a failed chain shifted out
  function automatic int measured_length(int chain);
    int first;
    for (int d = 1; d <= shifts - MIN_FIT_BITS; d++)
      if (mismatches(chain, d, first) == 0) return d;
    return -1;
  endfunction

  initial begin : run
    int longest;
    int failures;
    int first;
    int count;
    int measured;

    // Read the chain lengths
    longest = 0;
    failures = 0;
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("scan: no length for chain %0d", c);
        $error("chain length missing");
        $display("SCAN FAIL");
        $finish;
      end
      if (length[c] > longest) longest = length[c];
      state[c] = 32'h9E37_79B9 * (c + 1) ^ seed;
      if (state[c] == 0) state[c] = 32'h1;
    end
    shifts = longest + extra;
    $display("scan: %0d chains, longest %0d flops, %0d shifts at %0.1f ns", CHAINS, longest,
             shifts, 2 * HALF_NS);

    // Shift, sampling each output half a cycle after the edge
    for (int k = 0; k < shifts; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[c].push_back(next_bit(c));
        scan_in[c] = sent[c][k];
      end
      #(HALF_NS / 2) scan_clk = 1'b1;
      #(HALF_NS) scan_clk = 1'b0;
      #(HALF_NS / 2);
      for (int c = 0; c < CHAINS; c++) seen[c].push_back(scan_out[c]);
      if ((k + 1) % PROGRESS_EVERY == 0) $display("scan: %0d of %0d shifts", k + 1, shifts);
    end

    // Compare each chain with its pattern
    for (int c = 0; c < CHAINS; c++) begin
      count = mismatches(c, length[c], first);
      if (count == 0) begin
        $display("scan: chain %0d length %0d ok, %0d bits checked", c, length[c],
                 shifts - length[c] + 1);
      end else begin
        measured = measured_length(c);
        if (measured > 0)
          $display("scan: chain %0d length %0d FAILED, %0d of %0d bits wrong from edge %0d, the pattern arrives after %0d shifts",
                   c, length[c], count, shifts - length[c] + 1, first, measured);
        else
          $display("scan: chain %0d length %0d FAILED, %0d of %0d bits wrong from edge %0d, no length fits",
                   c, length[c], count, shifts - length[c] + 1, first);
        failures++;
      end
    end

    if (failures > 0) begin
      $error("%0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
