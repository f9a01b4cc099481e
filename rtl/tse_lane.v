// Mancos-TSE lane partition

`include "tse_defs.vh"

module tse_lane #(
    parameter PREDICATES = `TSE_PREDICATES
) (
    input  wire                  clk_srch,
    input  wire                  clk_fill,
    input  wire                  rst_n,

    input  wire                  fill_in_valid,
    input  wire [1:0]            fill_in_lane,
    input  wire                  fill_in_last,
    input  wire [511:0]          fill_in_data,
    output wire                  fill_out_valid,
    output wire [1:0]            fill_out_lane,
    output wire                  fill_out_last,
    output wire [511:0]          fill_out_data,
    output wire                  fill_credit,

    input  wire                  cfg_valid,
    input  wire [6:0]            cfg_addr,
    input  wire [31:0]           cfg_wdata,

    output wire                  match_valid,
    output wire                  match_head,
    output wire                  match_done,
    output wire                  match_tag,
    output wire [47:0]           match_ts,
    output wire [PREDICATES-1:0] match_hits,
    output wire [5:0]            match_len,
    output wire [55:0]           match_tlp,
    input  wire                  match_pop,

    output reg                   stat_busy,
    output reg                   stat_error,

    // Scan inputs are connected when the chains are stitched after placement
    input  wire                  test_mode,
    input  wire                  scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]            scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]            scan_out
);

    // Configuration addresses
    localparam [6:0] ADDR_WIN_START = 7'h7E;
    localparam [6:0] ADDR_PRED_EN = 7'h7F;

    // Boundary registers
    reg                  cfg_valid_q;
    reg  [6:0]           cfg_addr_q;
    reg  [31:0]          cfg_wdata_q;
    reg                  pop_q;

    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid_q <= 1'b0;
            cfg_addr_q <= 7'd0;
            cfg_wdata_q <= 32'd0;
            pop_q <= 1'b0;
        end else begin
            cfg_valid_q <= cfg_valid;
            cfg_addr_q <= cfg_addr;
            cfg_wdata_q <= cfg_wdata;
            pop_q <= match_pop;
        end
    end

    // Decode configuration writes
    reg                  win_start;
    reg  [PREDICATES-1:0] pred_enable;

    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            win_start <= 1'b0;
            pred_enable <= {PREDICATES{1'b0}};
        end else begin
            win_start <= cfg_valid_q && (cfg_addr_q == ADDR_WIN_START);
            if (cfg_valid_q && cfg_addr_q == ADDR_PRED_EN)
                pred_enable <= cfg_wdata_q[PREDICATES-1:0];
        end
    end

    // Fill writer
    wire                 wr_en;
    wire                 wr_half;
    wire [8:0]           wr_addr;
    wire [127:0]         wr_data;
    wire                 fill_half;
    wire                 fill_half_free;
    wire                 seg_written;
    wire                 seg_written_last;
    wire [9:0]           seg_words;

    tse_fill_writer u_fill_writer (
        .clk_fill         (clk_fill),
        .clk_srch         (clk_srch),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .win_start        (win_start),
        .fill_in_valid    (fill_in_valid),
        .fill_in_lane     (fill_in_lane),
        .fill_in_last     (fill_in_last),
        .fill_in_data     (fill_in_data),
        .fill_out_valid   (fill_out_valid),
        .fill_out_lane    (fill_out_lane),
        .fill_out_last    (fill_out_last),
        .fill_out_data    (fill_out_data),
        .fill_credit      (fill_credit),
        .wr_en            (wr_en),
        .wr_half          (wr_half),
        .wr_addr          (wr_addr),
        .wr_data          (wr_data),
        .fill_half        (fill_half),
        .fill_half_free   (fill_half_free),
        .seg_written      (seg_written),
        .seg_written_last (seg_written_last),
        .seg_words        (seg_words)
    );

    // SRAM bank
    wire                 rd_en;
    wire                 rd_half;
    wire [8:0]           rd_addr;
    wire [63:0]          dout0;
    wire [63:0]          dout1;
    wire [63:0]          dout2;
    wire [63:0]          dout3;

    tse_sram_bank u_bank (
        .clk_srch  (clk_srch),
        .test_mode (test_mode),
        .wr_en     (wr_en),
        .wr_half   (wr_half),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_en     (rd_en),
        .rd_half   (rd_half),
        .rd_addr   (rd_addr),
        .dout0     (dout0),
        .dout1     (dout1),
        .dout2     (dout2),
        .dout3     (dout3)
    );

    // Reader
    wire                 word_valid;
    wire [127:0]         word_data;
    wire [8:0]           word_index;
    wire                 word_final;
    wire                 seg_last;
    wire                 word_ready;
    wire                 seg_done;

    tse_reader u_reader (
        .clk_srch         (clk_srch),
        .rst_n            (rst_n),
        .win_start        (win_start),
        .scan_en          (scan_en),
        .seg_written      (seg_written),
        .seg_written_last (seg_written_last),
        .seg_words        (seg_words),
        .fill_half        (fill_half),
        .fill_half_free   (fill_half_free),
        .rd_en            (rd_en),
        .rd_half          (rd_half),
        .rd_addr          (rd_addr),
        .dout0            (dout0),
        .dout1            (dout1),
        .dout2            (dout2),
        .dout3            (dout3),
        .word_valid       (word_valid),
        .word_data        (word_data),
        .word_index       (word_index),
        .word_final       (word_final),
        .seg_last         (seg_last),
        .word_ready       (word_ready),
        .seg_done         (seg_done)
    );

    // Decoder
    wire                 advance;
    wire                 record_valid_a;
    wire                 record_valid_b;
    wire [71:0]          record_key_a;
    wire [71:0]          record_key_b;
    wire [47:0]          record_ts_a;
    wire [47:0]          record_ts_b;
    wire                 record_end;
    wire                 format_error;

    tse_decoder u_decoder (
        .clk_srch       (clk_srch),
        .rst_n          (rst_n),
        .win_start      (win_start),
        .advance        (advance),
        .scan_en        (scan_en),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_index     (word_index),
        .word_final     (word_final),
        .seg_last       (seg_last),
        .word_ready     (word_ready),
        .seg_done       (seg_done),
        .record_valid_a (record_valid_a),
        .record_valid_b (record_valid_b),
        .record_key_a   (record_key_a),
        .record_key_b   (record_key_b),
        .record_ts_a    (record_ts_a),
        .record_ts_b    (record_ts_b),
        .record_end     (record_end),
        .format_error   (format_error)
    );

    // Predicates
    wire [PREDICATES-1:0] hits_a;
    wire [PREDICATES-1:0] hits_b;

    genvar p;
    generate
        for (p = 0; p < PREDICATES; p = p + 1) begin : g_predicate
            localparam [3:0] INDEX = p;

            tse_predicate u_predicate (
                .clk_srch  (clk_srch),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .cfg_write (cfg_valid_q && (cfg_addr_q[6:3] == INDEX) && (cfg_addr_q[2:0] < 3'd6)),
                .cfg_word  (cfg_addr_q[2:0]),
                .cfg_data  (cfg_wdata_q),
                .enable    (pred_enable[p]),
                .key_a     (record_key_a),
                .key_b     (record_key_b),
                .hit_a     (hits_a[p]),
                .hit_b     (hits_b[p])
            );
        end
    endgenerate

    // Match FIFO
    tse_match_fifo u_match_fifo (
        .clk_srch    (clk_srch),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .win_start   (win_start),
        .room        (advance),
        .in_valid_a  (record_valid_a),
        .in_valid_b  (record_valid_b),
        .in_end      (record_end),
        .in_hits_a   (hits_a),
        .in_hits_b   (hits_b),
        .in_len_a    (record_key_a[69:64]),
        .in_len_b    (record_key_b[69:64]),
        .in_tlp_a    (record_key_a[55:0]),
        .in_tlp_b    (record_key_b[55:0]),
        .in_ts_a     (record_ts_a),
        .in_ts_b     (record_ts_b),
        .pop         (pop_q),
        .match_valid (match_valid),
        .match_head  (match_head),
        .match_done  (match_done),
        .match_tag   (match_tag),
        .match_ts    (match_ts),
        .match_hits  (match_hits),
        .match_len   (match_len),
        .match_tlp   (match_tlp)
    );

    // Status
    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            stat_busy <= 1'b0;
            stat_error <= 1'b0;
        end else if (win_start) begin
            stat_busy <= 1'b1;
            stat_error <= 1'b0;
        end else begin
            stat_busy <= stat_busy && !(match_valid && match_done);
            stat_error <= stat_error || format_error;
        end
    end

    // Tie scan outputs until stitching
    assign scan_out = 4'b0000;

endmodule
