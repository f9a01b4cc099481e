// Reset X-propagation testbench

`timescale 1ns / 1ps

module xprop_tb;

  localparam real SRCH_HALF_NS = 8.333 / 2;
  localparam real PCLK_HALF_NS = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int SETTLE_SEQ_CYCLES = 4;
  localparam int CHECK_SEQ_CYCLES = 8;

  logic clk_srch = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic phase_sync = 1'b0;
  logic clocks_on = 1'b0;
  logic strobes_on = 1'b0;

  wire phase_fill;
  wire phase_match;
  wire [3:0] fill_ready;
  wire match_valid;
  wire [127:0] match_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [19:0] scan_out;

  int checks = 0;
  int unknown = 0;
  int seen_unknown [string];
  longint srch_cycle = 0;

  // Design in mode func, with no transfer offered and the data unknown
  mancos_tse dut (
      .clk_srch(clk_srch),
      .pclk(pclk),
      .scan_clk(1'b0),
      .rst_n(rst_n),
      .presetn(presetn),
      .phase_sync(phase_sync),
      .phase_fill(phase_fill),
      .phase_match(phase_match),
      .fill_valid(1'b0),
      .fill_lane(2'bxx),
      .fill_last(1'bx),
      .fill_data({512{1'bx}}),
      .fill_ready(fill_ready),
      .match_valid(match_valid),
      .match_ready(1'b0),
      .match_data(match_data),
      .apb_paddr({12{1'bx}}),
      .apb_psel(1'b0),
      .apb_penable(1'b0),
      .apb_pwrite(1'bx),
      .apb_pwdata({32{1'bx}}),
      .apb_prdata(apb_prdata),
      .apb_pready(apb_pready),
      .apb_pslverr(apb_pslverr),
      .irq(irq),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in({20{1'bx}}),
      .scan_out(scan_out)
  );

  // Clocks
  always begin
    #(SRCH_HALF_NS);
    if (clocks_on) clk_srch = ~clk_srch;
  end

  always begin
    #(PCLK_HALF_NS);
    if (clocks_on) pclk = ~pclk;
  end

  always @(posedge clk_srch) srch_cycle++;

  // Strobe phase_sync every fourth clk_srch cycle
  always @(negedge clk_srch) phase_sync <= strobes_on && (srch_cycle % 4 == 0);

  // Check one output for unknown bits
  task automatic check(string name, logic [31:0] value, int width);
    string bits = "";
    checks++;
    for (int i = width - 1; i >= 0; i--) bits = $sformatf("%s%b", bits, value[i]);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknown++;
        if (!seen_unknown.exists(name)) begin
          seen_unknown[name] = 0;
          $display("xprop: %s is %s at %0t ps, cycle %0d", name, bits, $realtime, srch_cycle);
          $error("%s unknown", name);
        end
        seen_unknown[name]++;
        break;
      end
    end
  endtask

  task automatic check_controls();
    check("fill_ready", 32'(fill_ready), 4);
    check("match_valid", 32'(match_valid), 1);
    check("apb_pready", 32'(apb_pready), 1);
    check("apb_pslverr", 32'(apb_pslverr), 1);
    check("phase_fill", 32'(phase_fill), 1);
    check("phase_match", 32'(phase_match), 1);
    check("irq", 32'(irq), 1);
  endtask

  function automatic int unknown_bits(logic [127:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += $isunknown(value[i]);
    return count;
  endfunction

  initial begin : run
    // Start the clocks and strobes with both resets asserted
    $display("xprop: from X, handshakes and resets low, data inputs unknown");
    #(4 * SRCH_HALF_NS);
    clocks_on = 1'b1;
    strobes_on = 1'b1;
    $display("xprop: clocks and phase_sync running, resets asserted");

    // Release the APB reset, then the search reset
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
    $display("xprop: presetn released at %0t ps", $realtime);
    while (srch_cycle < RESET_CYCLES) @(posedge clk_srch);
    @(negedge clk_srch) rst_n = 1'b1;
    $display("xprop: rst_n released at %0t ps, cycle %0d", $realtime, srch_cycle);

    // Let the synchronizers and the divided clocks settle
    repeat (4 * SETTLE_SEQ_CYCLES) @(posedge clk_srch);
    $display("xprop: checking control outputs for %0d clk_seq cycles from cycle %0d",
             CHECK_SEQ_CYCLES, srch_cycle);

    // Check every clk_srch cycle, 1 ns past the falling edge
    repeat (4 * CHECK_SEQ_CYCLES) begin
      @(negedge clk_srch);
      #1;
      check_controls();
    end

    $display("xprop: %0d samples, %0d unknown", checks, unknown);
    $display("xprop: unchecked data outputs: match_data %0d, apb_prdata %0d unknown bits",
             unknown_bits(match_data, 128), unknown_bits(128'(apb_prdata), 32));
    if (unknown > 0) $display("XPROP FAIL");
    else $display("XPROP PASS");
    $finish;
  end

endmodule
