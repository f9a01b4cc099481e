// Mancos-TSE top
`include "tse_defs.vh"

module mancos_tse (
    input  wire         clk_srch,
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         presetn,
    input  wire         phase_sync,
    output wire         phase_fill,
    output wire         phase_match,
    input  wire         fill_valid,
    input  wire [1:0]   fill_lane,
    input  wire         fill_last,
    input  wire [511:0] fill_data,
    output wire [3:0]   fill_ready,
    output wire         match_valid,
    input  wire         match_ready,
    output wire [127:0] match_data,
    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq,
    input  wire         scan_clk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out
);

    localparam PREDICATES = `TSE_PREDICATES;

    // Clocks, resets and phases
    wire                    srch_clk;
    wire                    fill_clk;
    wire                    seq_clk;
    wire                    apb_clk;
    wire                    srch_rst_n;
    wire                    lane_rst_n;
    wire                    apb_rst_n;
    wire                    fill_edge;
    wire                    seq_edge;

    // Register crossing
    wire                    req;
    wire [9:0]              req_addr;
    wire                    req_write;
    wire [31:0]             req_wdata;
    wire                    ack;
    wire                    search_ready;
    wire [31:0]             rdata;
    wire                    err;
    wire                    irq_level;

    // Configuration and window control
    wire                    cfg_valid;
    wire [6:0]              cfg_addr;
    wire [31:0]             cfg_wdata;
    wire                    win_start;
    wire                    seq_clear;
    wire                    fill_start;
    wire [3:0]              lane_en;
    wire [PREDICATES-1:0]   report_mask;
    wire [4*PREDICATES-1:0] rule_a_sel;
    wire [4*PREDICATES-1:0] rule_b_sel;
    wire [4*32-1:0]         rule_window;
    wire [3:0]              done_lanes;
    wire                    merge_idle;
    wire                    seq_idle;
    wire [31:0]             match_count;
    wire [31:0]             result_count;

    // Fill bus along the lanes
    wire [3:0]              bus_valid;
    wire [7:0]              bus_lane;
    wire [3:0]              bus_last;
    wire [4*512-1:0]        bus_data;
    wire [3:0]              lane_credit;

    // Lane words
    wire [3:0]              word_valid;
    wire [3:0]              word_head;
    wire [3:0]              word_done;
    wire [3:0]              word_tag;
    wire [4*48-1:0]         word_ts;
    wire [4*PREDICATES-1:0] word_hits;
    wire [4*6-1:0]          word_len;
    wire [4*56-1:0]         word_tlp;
    wire [3:0]              word_pop;
    wire [3:0]              lane_error;

    // Merge to sequence unit
    wire                    merged_valid;
    wire [47:0]             merged_ts;
    wire [PREDICATES-1:0]   merged_hits;
    wire [1:0]              merged_lane;
    wire [5:0]              merged_len;
    wire [55:0]             merged_tlp;
    wire                    seq_ready;
    wire                    seq_busy;

    // Sequence unit to result FIFO
    wire                    result_valid;
    wire [127:0]            result_data;
    wire [4:0]              fifo_level_next;

    tse_clkrst u_clkrst (
        .clk_srch    (clk_srch),
        .pclk        (pclk),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .rst_n       (rst_n),
        .presetn     (presetn),
        .phase_sync  (phase_sync),
        .srch_clk    (srch_clk),
        .fill_clk    (fill_clk),
        .seq_clk     (seq_clk),
        .apb_clk     (apb_clk),
        .srch_rst_n  (srch_rst_n),
        .lane_rst_n  (lane_rst_n),
        .apb_rst_n   (apb_rst_n),
        .fill_edge   (fill_edge),
        .seq_edge    (seq_edge),
        .phase_fill  (phase_fill),
        .phase_match (phase_match)
    );

    tse_fill_port u_fill_port (
        .clk         (fill_clk),
        .rst_n       (srch_rst_n),
        .start       (fill_start),
        .lane_en     (lane_en),
        .fill_valid  (fill_valid),
        .fill_lane   (fill_lane),
        .fill_last   (fill_last),
        .fill_data   (fill_data),
        .fill_ready  (fill_ready),
        .lane_credit (lane_credit),
        .beat_valid  (bus_valid[0]),
        .beat_lane   (bus_lane[1:0]),
        .beat_last   (bus_last[0]),
        .beat_data   (bus_data[511:0])
    );

    tse_apb_regs u_apb_regs (
        .clk          (apb_clk),
        .rst_n        (apb_rst_n),
        .apb_paddr    (apb_paddr[11:2]),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .req          (req),
        .req_addr     (req_addr),
        .req_write    (req_write),
        .req_wdata    (req_wdata),
        .ack          (ack),
        .search_ready (search_ready),
        .rdata        (rdata),
        .err          (err),
        .irq_level    (irq_level),
        .irq          (irq)
    );

    tse_cfg_bus u_cfg_bus (
        .clk          (srch_clk),
        .rst_n        (srch_rst_n),
        .test_mode    (test_mode),
        .fill_edge    (fill_edge),
        .seq_edge     (seq_edge),
        .req          (req),
        .req_addr     (req_addr),
        .req_write    (req_write),
        .req_wdata    (req_wdata),
        .ack          (ack),
        .search_ready (search_ready),
        .rdata        (rdata),
        .err          (err),
        .cfg_valid    (cfg_valid),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .win_start    (win_start),
        .seq_clear    (seq_clear),
        .fill_start   (fill_start),
        .lane_en      (lane_en),
        .report_mask  (report_mask),
        .rule_a_sel   (rule_a_sel),
        .rule_b_sel   (rule_b_sel),
        .rule_window  (rule_window),
        .done_lanes   (done_lanes),
        .merge_idle   (merge_idle),
        .seq_idle     (seq_idle),
        .match_count  (match_count),
        .result_count (result_count),
        .lane_error   (lane_error),
        .irq_level    (irq_level)
    );

    tse_merge u_merge (
        .clk        (srch_clk),
        .rst_n      (srch_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .win_start  (win_start),
        .lane_en    (lane_en),
        .seq_edge   (seq_edge),
        .seq_ready  (seq_ready),
        .lane_valid (word_valid),
        .lane_head  (word_head),
        .lane_done  (word_done),
        .lane_tag   (word_tag),
        .lane_ts    (word_ts),
        .lane_hits  (word_hits),
        .lane_len   (word_len),
        .lane_tlp   (word_tlp),
        .lane_pop   (word_pop),
        .out_valid  (merged_valid),
        .out_ts     (merged_ts),
        .out_hits   (merged_hits),
        .out_lane   (merged_lane),
        .out_len    (merged_len),
        .out_tlp    (merged_tlp),
        .done_lanes (done_lanes),
        .idle       (merge_idle)
    );

    tse_seq u_seq (
        .clk             (seq_clk),
        .rst_n           (srch_rst_n),
        .scan_en         (scan_en),
        .clear           (seq_clear),
        .match_valid     (merged_valid),
        .match_ts        (merged_ts),
        .match_hits      (merged_hits),
        .match_lane      (merged_lane),
        .match_len       (merged_len),
        .match_tlp       (merged_tlp),
        .ready           (seq_ready),
        .busy            (seq_busy),
        .report_mask     (report_mask),
        .rule_a_sel      (rule_a_sel),
        .rule_b_sel      (rule_b_sel),
        .rule_window     (rule_window),
        .fifo_level_next (fifo_level_next),
        .result_valid    (result_valid),
        .result_data     (result_data),
        .match_count     (match_count),
        .result_count    (result_count)
    );

    assign seq_idle = !seq_busy;

    tse_result_fifo u_result_fifo (
        .clk        (seq_clk),
        .rst_n      (srch_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .in_valid   (result_valid),
        .in_data    (result_data),
        .out_valid  (match_valid),
        .out_data   (match_data),
        .out_ready  (match_ready),
        .level_next (fifo_level_next)
    );

    // Lanes
    // Each lane passes the fill bus on to the next. Lane 3's fill outputs end there.
    tse_lane u_lane0 (
        .clk_srch       (srch_clk),
        .clk_fill       (fill_clk),
        .rst_n          (lane_rst_n),
        .fill_in_valid  (bus_valid[0]),
        .fill_in_lane   (bus_lane[1:0]),
        .fill_in_last   (bus_last[0]),
        .fill_in_data   (bus_data[511:0]),
        .fill_out_valid (bus_valid[1]),
        .fill_out_lane  (bus_lane[3:2]),
        .fill_out_last  (bus_last[1]),
        .fill_out_data  (bus_data[1023:512]),
        .fill_credit    (lane_credit[0]),
        .cfg_valid      (cfg_valid),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .match_valid    (word_valid[0]),
        .match_head     (word_head[0]),
        .match_done     (word_done[0]),
        .match_tag      (word_tag[0]),
        .match_ts       (word_ts[47:0]),
        .match_hits     (word_hits[PREDICATES-1:0]),
        .match_len      (word_len[5:0]),
        .match_tlp      (word_tlp[55:0]),
        .match_pop      (word_pop[0]),
        .stat_busy      (),
        .stat_error     (lane_error[0]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0])
    );

    tse_lane u_lane1 (
        .clk_srch       (srch_clk),
        .clk_fill       (fill_clk),
        .rst_n          (lane_rst_n),
        .fill_in_valid  (bus_valid[1]),
        .fill_in_lane   (bus_lane[3:2]),
        .fill_in_last   (bus_last[1]),
        .fill_in_data   (bus_data[1023:512]),
        .fill_out_valid (bus_valid[2]),
        .fill_out_lane  (bus_lane[5:4]),
        .fill_out_last  (bus_last[2]),
        .fill_out_data  (bus_data[1535:1024]),
        .fill_credit    (lane_credit[1]),
        .cfg_valid      (cfg_valid),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .match_valid    (word_valid[1]),
        .match_head     (word_head[1]),
        .match_done     (word_done[1]),
        .match_tag      (word_tag[1]),
        .match_ts       (word_ts[95:48]),
        .match_hits     (word_hits[1*PREDICATES +: PREDICATES]),
        .match_len      (word_len[11:6]),
        .match_tlp      (word_tlp[111:56]),
        .match_pop      (word_pop[1]),
        .stat_busy      (),
        .stat_error     (lane_error[1]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4])
    );

    tse_lane u_lane2 (
        .clk_srch       (srch_clk),
        .clk_fill       (fill_clk),
        .rst_n          (lane_rst_n),
        .fill_in_valid  (bus_valid[2]),
        .fill_in_lane   (bus_lane[5:4]),
        .fill_in_last   (bus_last[2]),
        .fill_in_data   (bus_data[1535:1024]),
        .fill_out_valid (bus_valid[3]),
        .fill_out_lane  (bus_lane[7:6]),
        .fill_out_last  (bus_last[3]),
        .fill_out_data  (bus_data[2047:1536]),
        .fill_credit    (lane_credit[2]),
        .cfg_valid      (cfg_valid),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .match_valid    (word_valid[2]),
        .match_head     (word_head[2]),
        .match_done     (word_done[2]),
        .match_tag      (word_tag[2]),
        .match_ts       (word_ts[143:96]),
        .match_hits     (word_hits[2*PREDICATES +: PREDICATES]),
        .match_len      (word_len[17:12]),
        .match_tlp      (word_tlp[167:112]),
        .match_pop      (word_pop[2]),
        .stat_busy      (),
        .stat_error     (lane_error[2]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8])
    );

    tse_lane u_lane3 (
        .clk_srch       (srch_clk),
        .clk_fill       (fill_clk),
        .rst_n          (lane_rst_n),
        .fill_in_valid  (bus_valid[3]),
        .fill_in_lane   (bus_lane[7:6]),
        .fill_in_last   (bus_last[3]),
        .fill_in_data   (bus_data[2047:1536]),
        .fill_out_valid (),
        .fill_out_lane  (),
        .fill_out_last  (),
        .fill_out_data  (),
        .fill_credit    (lane_credit[3]),
        .cfg_valid      (cfg_valid),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .match_valid    (word_valid[3]),
        .match_head     (word_head[3]),
        .match_done     (word_done[3]),
        .match_tag      (word_tag[3]),
        .match_ts       (word_ts[191:144]),
        .match_hits     (word_hits[3*PREDICATES +: PREDICATES]),
        .match_len      (word_len[23:18]),
        .match_tlp      (word_tlp[223:168]),
        .match_pop      (word_pop[3]),
        .stat_busy      (),
        .stat_error     (lane_error[3]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12])
    );

    // Top chains are stitched after placement
    assign scan_out[19:16] = 4'd0;

endmodule
