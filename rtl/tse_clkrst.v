// Clock and reset root
module tse_clkrst (
    input  wire       clk_srch,
    input  wire       pclk,
    input  wire       scan_clk,
    input  wire       test_mode,
    input  wire       rst_n,
    input  wire       presetn,
    input  wire       phase_sync,
    output wire       srch_clk,
    output wire       fill_clk,
    output wire       seq_clk,
    output wire       apb_clk,
    output wire       srch_rst_n,
    output wire       lane_rst_n,
    output wire       apb_rst_n,
    output wire       fill_edge,
    output reg        seq_edge,
    output reg        phase_fill,
    output reg        phase_match
);

    wire       root_clk;
    reg  [1:0] div_count;
    wire [1:0] div_next;
    reg        lane_rst_q;

    // Root muxes
    tse_clock_mux u_mux_srch (
        .clk_func    (clk_srch),
        .clk_scan    (scan_clk),
        .select_scan (test_mode),
        .clk_out     (root_clk)
    );

    tse_clock_mux u_mux_pclk (
        .clk_func    (pclk),
        .clk_scan    (scan_clk),
        .select_scan (test_mode),
        .clk_out     (apb_clk)
    );

    // Root gates
    // The clk_srch gate is always open. It is there so that all three related clocks
    // see the same root delay.
    tse_clock_gate u_gate_srch (
        .clk_in      (root_clk),
        .enable      (1'b1),
        .test_enable (test_mode),
        .clk_out     (srch_clk)
    );

    tse_clock_gate u_gate_fill (
        .clk_in      (root_clk),
        .enable      (fill_edge),
        .test_enable (test_mode),
        .clk_out     (fill_clk)
    );

    tse_clock_gate u_gate_seq (
        .clk_in      (root_clk),
        .enable      (seq_edge),
        .test_enable (test_mode),
        .clk_out     (seq_clk)
    );

    // Divider counter
    // No reset reaches the counter or its decodes. Every start state is a legal count,
    // and phase_sync sets the phase shared with the other engine and the neighbours.
    assign div_next = phase_sync ? 2'd0 : div_count + 2'd1;

    always @(posedge srch_clk) begin
        div_count   <= div_next;
        seq_edge    <= &div_next;
        phase_fill  <= div_next[0];
        phase_match <= &div_next;
    end

    assign fill_edge = div_count[0];

    // Reset synchronizers
    tse_reset_sync u_sync_rst_srch (
        .clk       (srch_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (srch_rst_n)
    );

    tse_reset_sync u_sync_rst_p (
        .clk       (apb_clk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_rst_n)
    );

    // Lane reset stage
    always @(posedge srch_clk or negedge srch_rst_n) begin
        if (!srch_rst_n)
            lane_rst_q <= 1'b0;
        else
            lane_rst_q <= 1'b1;
    end

    assign lane_rst_n = test_mode ? rst_n : lane_rst_q;

    // Divider checks
    a_seq_spacing: assert property (@(posedge srch_clk) disable iff (test_mode || !srch_rst_n)
        !seq_edge || !($past(seq_edge) || $past(seq_edge, 2) || $past(seq_edge, 3)));

    a_seq_period: assert property (@(posedge srch_clk) disable iff (test_mode || !srch_rst_n)
        seq_edge || !$past(seq_edge, 4) || $past(phase_sync) || $past(phase_sync, 2) || $past(phase_sync, 3));

    a_fill_spacing: assert property (@(posedge srch_clk) disable iff (test_mode || !srch_rst_n)
        !fill_edge || !$past(fill_edge));

    a_fill_with_seq: assert property (@(posedge srch_clk) disable iff (test_mode || !srch_rst_n)
        !seq_edge || fill_edge);

endmodule
