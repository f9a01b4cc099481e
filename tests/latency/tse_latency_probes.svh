// Internal signals for the latency measurement

// Lane 0 SRAM macros, one of each ping-pong half, at the kit's pin names
`define LATENCY_SRAM_HALF0 bench.dut.u_lane0.u_bank.u_sram0.u_macro
`define LATENCY_SRAM_HALF1 bench.dut.u_lane0.u_bank.u_sram2.u_macro

// Lane 0 decoder: a word entering the window, its {segment[1:0], word[8:0]} address,
// and the loop's next header as {segment[1:0], byte address[12:0]}
`define LATENCY_WINDOW_TAKE bench.dut.u_lane0.u_decoder.take
`define LATENCY_WINDOW_WORD bench.dut.u_lane0.u_decoder.fill_word
`define LATENCY_LOOP_POSITION bench.dut.u_lane0.u_decoder.position

// Sequence unit capture: high in the clk_srch cycle that ends on the clk_seq edge at
// which the sequence unit takes a merged match
`define LATENCY_CAPTURE (bench.dut.u_seq.take && bench.dut.u_clkrst.seq_edge)
`define LATENCY_CAPTURE_TS bench.dut.u_seq.match_ts
