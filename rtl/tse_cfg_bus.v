// Search-side registers
`include "tse_defs.vh"

module tse_cfg_bus #(
    parameter PREDICATES = `TSE_PREDICATES
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    test_mode,
    input  wire                    fill_edge,
    input  wire                    seq_edge,
    input  wire                    req,
    input  wire [9:0]              req_addr,
    input  wire                    req_write,
    input  wire [31:0]             req_wdata,
    output reg                     ack,
    output reg                     search_ready,
    output reg  [31:0]             rdata,
    output reg                     err,
    output reg                     cfg_valid,
    output reg  [6:0]              cfg_addr,
    output reg  [31:0]             cfg_wdata,
    output reg                     win_start,
    output reg                     seq_clear,
    output reg                     fill_start,
    output reg  [3:0]              lane_en,
    output reg  [PREDICATES-1:0]   report_mask,
    output reg  [4*PREDICATES-1:0] rule_a_sel,
    output reg  [4*PREDICATES-1:0] rule_b_sel,
    output reg  [4*32-1:0]         rule_window,
    input  wire [3:0]              done_lanes,
    input  wire                    merge_idle,
    input  wire                    seq_idle,
    input  wire [31:0]             match_count,
    input  wire [31:0]             result_count,
    input  wire [3:0]              lane_error,
    output reg                     irq_level
);

    // Word addresses
    localparam [9:0] WORD_CTRL         = 10'd2;
    localparam [9:0] WORD_LANE_EN      = 10'd3;
    localparam [9:0] WORD_STATUS       = 10'd4;
    localparam [9:0] WORD_PRED_EN      = 10'd5;
    localparam [9:0] WORD_REPORT_MASK  = 10'd6;
    localparam [9:0] WORD_MATCH_COUNT  = 10'd7;
    localparam [9:0] WORD_RESULT_COUNT = 10'd8;
    localparam [9:0] WORD_IRQ_STATUS   = 10'd9;
    localparam [9:0] WORD_IRQ_ENABLE   = 10'd10;
    localparam [9:0] WORD_RULE_BASE    = 10'd16;
    localparam [9:0] WORD_PRED_BASE    = 10'd64;
    localparam [9:0] WORD_PRED_END     = WORD_PRED_BASE + 10'd8 * PREDICATES;

    // Lane configuration addresses
    localparam [6:0] CFG_WIN_START = 7'h7E;
    localparam [6:0] CFG_PRED_EN   = 7'h7F;

    reg  [PREDICATES-1:0] pred_en;
    reg                   busy;
    reg                   done;
    reg  [3:0]            lane_error_q;
    reg                   done_seen;
    reg  [3:0]            lane_error_seen;
    reg  [4:0]            irq_status;
    reg  [4:0]            irq_enable;

    wire                  req_seen;
    wire                  access;
    wire [6:0]            pred_offset;
    wire [1:0]            rule;
    integer               index;
    wire                  is_ctrl;
    wire                  is_lane_en;
    wire                  is_status;
    wire                  is_pred_en;
    wire                  is_report_mask;
    wire                  is_match_count;
    wire                  is_result_count;
    wire                  is_irq_status;
    wire                  is_irq_enable;
    wire                  is_irq;
    wire                  is_rule;
    wire                  is_pred;
    wire                  is_known;
    wire                  is_read_only;
    wire                  is_config;
    wire                  refuse;
    wire                  do_write;
    wire                  start_now;
    wire                  finish;
    wire [31:0]           status;
    wire [4:0]            irq_set;
    wire [4:0]            irq_clear;
    reg  [31:0]           read_value;

    // Request synchronizer
    tse_sync u_sync_req (
        .clk (clk),
        .d   (req),
        .q   (req_seen)
    );

    // Handshake
    // After reset no request is taken until the line has been seen low, so a request
    // raised before the reset is never replayed.
    assign access = search_ready && req_seen && !ack;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_ready <= 1'b0;
            ack          <= 1'b0;
        end else begin
            if (!req_seen)
                search_ready <= 1'b1;
            if (access)
                ack <= 1'b1;
            else if (!req_seen)
                ack <= 1'b0;
        end
    end

    // Decode
    assign pred_offset = req_addr[6:0] - WORD_PRED_BASE[6:0];
    assign rule        = req_addr[3:2];

    assign is_ctrl         = req_addr == WORD_CTRL;
    assign is_lane_en      = req_addr == WORD_LANE_EN;
    assign is_status       = req_addr == WORD_STATUS;
    assign is_pred_en      = req_addr == WORD_PRED_EN;
    assign is_report_mask  = req_addr == WORD_REPORT_MASK;
    assign is_match_count  = req_addr == WORD_MATCH_COUNT;
    assign is_result_count = req_addr == WORD_RESULT_COUNT;
    assign is_irq_status   = req_addr == WORD_IRQ_STATUS;
    assign is_irq_enable   = req_addr == WORD_IRQ_ENABLE;
    assign is_irq          = is_irq_status || is_irq_enable;
    assign is_rule         = (req_addr[9:4] == WORD_RULE_BASE[9:4]) && (req_addr[1:0] != 2'd3);
    assign is_pred         = (req_addr >= WORD_PRED_BASE) && (req_addr < WORD_PRED_END)
                             && (req_addr[2:0] < 3'd6);

    assign is_read_only = is_status || is_match_count || is_result_count;
    assign is_config    = is_ctrl || is_lane_en || is_pred_en || is_report_mask || is_rule || is_pred;
    assign is_known     = is_read_only || is_config || is_irq;

    // Refuse unknown words, writes to read-only words and configuration while busy
    assign refuse    = !is_known || (req_write && is_read_only) || (req_write && is_config && busy);
    assign do_write  = access && req_write && !refuse;
    assign start_now = do_write && is_ctrl && req_wdata[0];

    // Read data
    assign status = {22'd0, lane_error_q, done_lanes, done, busy};

    always @(*) begin
        read_value = 32'd0;
        if (is_lane_en)
            read_value[3:0] = lane_en;
        if (is_status)
            read_value = status;
        if (is_pred_en)
            read_value[PREDICATES-1:0] = pred_en;
        if (is_report_mask)
            read_value[PREDICATES-1:0] = report_mask;
        if (is_match_count)
            read_value = match_count;
        if (is_result_count)
            read_value = result_count;
        if (is_irq_status)
            read_value[4:0] = irq_status;
        if (is_irq_enable)
            read_value[4:0] = irq_enable;
        for (index = 0; index < 4; index = index + 1) begin
            if (is_rule && rule == index && req_addr[1:0] == 2'd0)
                read_value[PREDICATES-1:0] = rule_a_sel[index*PREDICATES +: PREDICATES];
            if (is_rule && rule == index && req_addr[1:0] == 2'd1)
                read_value[PREDICATES-1:0] = rule_b_sel[index*PREDICATES +: PREDICATES];
            if (is_rule && rule == index && req_addr[1:0] == 2'd2)
                read_value = rule_window[index*32 +: 32];
        end
    end

    // Response registers
    // They have no reset, so a response already on its way to the APB side survives
    // a search reset that follows it.
    always @(posedge clk) begin
        if (access) begin
            rdata <= read_value;
            err   <= refuse;
        end
    end

    // Top registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_en     <= 4'hF;
            pred_en     <= {PREDICATES{1'b0}};
            report_mask <= {PREDICATES{1'b0}};
            rule_a_sel  <= {4*PREDICATES{1'b0}};
            rule_b_sel  <= {4*PREDICATES{1'b0}};
            rule_window <= 128'd0;
        end else if (do_write) begin
            if (is_lane_en)
                lane_en <= req_wdata[3:0];
            if (is_pred_en)
                pred_en <= req_wdata[PREDICATES-1:0];
            if (is_report_mask)
                report_mask <= req_wdata[PREDICATES-1:0];
            // Write the addressed rule word, with a constant select for each rule
            for (index = 0; index < 4; index = index + 1) begin
                if (is_rule && rule == index && req_addr[1:0] == 2'd0)
                    rule_a_sel[index*PREDICATES +: PREDICATES] <= req_wdata[PREDICATES-1:0];
                if (is_rule && rule == index && req_addr[1:0] == 2'd1)
                    rule_b_sel[index*PREDICATES +: PREDICATES] <= req_wdata[PREDICATES-1:0];
                if (is_rule && rule == index && req_addr[1:0] == 2'd2)
                    rule_window[index*32 +: 32] <= req_wdata;
            end
        end
    end

    // Lane configuration bus
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_valid <= 1'b0;
        else
            cfg_valid <= do_write && (is_pred || is_pred_en || start_now);
    end

    always @(posedge clk) begin
        if (access) begin
            cfg_wdata <= req_wdata;
            if (is_pred)
                cfg_addr <= pred_offset;
            else if (is_pred_en)
                cfg_addr <= CFG_PRED_EN;
            else
                cfg_addr <= CFG_WIN_START;
        end
    end

    // Window control
    assign finish = busy && !win_start && (&done_lanes) && merge_idle && seq_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            done      <= 1'b0;
            win_start <= 1'b0;
        end else begin
            win_start <= start_now;
            if (start_now) begin
                busy <= 1'b1;
                done <= 1'b0;
            end else if (finish) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end
    end

    // Start requests to the divided domains
    // Each holds until a clk_seq or clk_fill edge has taken it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_clear  <= 1'b0;
            fill_start <= 1'b0;
        end else begin
            if (start_now)
                seq_clear <= 1'b1;
            else if (seq_edge)
                seq_clear <= 1'b0;
            if (start_now)
                fill_start <= 1'b1;
            else if (fill_edge)
                fill_start <= 1'b0;
        end
    end

    // Lane error status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lane_error_q <= 4'd0;
        else
            lane_error_q <= lane_error;
    end

    // Interrupt causes
    // A cause is a 0-to-1 step of a STATUS register against its copy from
    // the edge before, so that no cause gate sits on the long paths into
    // STATUS.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_seen       <= 1'b0;
            lane_error_seen <= 4'd0;
        end else begin
            done_seen       <= done;
            lane_error_seen <= lane_error_q;
        end
    end

    assign irq_set   = {lane_error_q & ~lane_error_seen, done & ~done_seen};
    assign irq_clear = (do_write && is_irq_status) ? req_wdata[4:0] : 5'd0;

    // Interrupt registers
    // A cause wins over a clearing write to the same bit.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 5'd0;
            irq_enable <= 5'd0;
            irq_level  <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            if (do_write && is_irq_enable)
                irq_enable <= req_wdata[4:0];
            irq_level <= |(irq_status & irq_enable);
        end
    end

    // Crossing checks
    a_seq_clear_held: assert property (@(posedge clk) disable iff (test_mode || !rst_n)
        !$past(seq_clear) || seq_clear || $past(seq_edge));

    a_fill_start_held: assert property (@(posedge clk) disable iff (test_mode || !rst_n)
        !$past(fill_start) || fill_start || $past(fill_edge));

    a_config_held: assert property (@(posedge clk) disable iff (test_mode || !rst_n)
        !$past(busy) || {lane_en, report_mask, rule_a_sel, rule_b_sel, rule_window}
        == $past({lane_en, report_mask, rule_a_sel, rule_b_sel, rule_window}));

endmodule
