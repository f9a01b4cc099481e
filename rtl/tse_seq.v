// Sequence rule unit
`include "tse_defs.vh"

module tse_seq #(
    parameter PREDICATES = `TSE_PREDICATES
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    clear,
    input  wire                    match_valid,
    input  wire [47:0]             match_ts,
    input  wire [PREDICATES-1:0]   match_hits,
    input  wire [1:0]              match_lane,
    input  wire [5:0]              match_len,
    input  wire [55:0]             match_tlp,
    output reg                     ready,
    output wire                    busy,
    input  wire [PREDICATES-1:0]   report_mask,
    input  wire [4*PREDICATES-1:0] rule_a_sel,
    input  wire [4*PREDICATES-1:0] rule_b_sel,
    input  wire [4*32-1:0]         rule_window,
    input  wire [4:0]              fifo_level_next,
    output reg                     result_valid,
    output reg  [127:0]            result_data,
    output reg  [31:0]             match_count,
    output reg  [31:0]             result_count
);

    reg                   cap_valid;
    reg  [47:0]           cap_ts;
    reg  [PREDICATES-1:0] cap_hits;
    reg  [1:0]            cap_lane;
    reg  [5:0]            cap_len;
    reg  [55:0]           cap_tlp;

    reg  [3:0]            armed;

    wire                  take;
    wire [3:0]            a_hit;
    wire [3:0]            complete;
    wire [11:0]           hits_field;
    wire                  report;
    wire [5:0]            level_after;
    wire                  capture_clock;
    wire                  result_clock;

    genvar  r;

    // Capture one merged match per cycle
    assign take = match_valid && ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cap_valid <= 1'b0;
        else
            cap_valid <= take;
    end

    tse_clock_gate u_gate_capture (
        .clk_in      (clk),
        .enable      (take),
        .test_enable (scan_en),
        .clk_out     (capture_clock)
    );

    always @(posedge capture_clock) begin
        cap_ts   <= match_ts;
        cap_hits <= match_hits;
        cap_lane <= match_lane;
        cap_len  <= match_len;
        cap_tlp  <= match_tlp;
    end

    // Rules
    // B is tested against the stored A before the same match may arm the rule again.
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_rule
            wire        b_hit;
            wire [47:0] gap;
            wire        a_clock;
            reg  [47:0] a_ts;

            assign a_hit[r]    = |(cap_hits & rule_a_sel[r*PREDICATES +: PREDICATES]);
            assign b_hit       = |(cap_hits & rule_b_sel[r*PREDICATES +: PREDICATES]);
            assign gap         = cap_ts - a_ts;
            assign complete[r] = cap_valid && armed[r] && b_hit
                                 && (gap <= {16'd0, rule_window[r*32 +: 32]});

            // Store the timestamp of A
            tse_clock_gate u_gate_a_ts (
                .clk_in      (clk),
                .enable      (cap_valid && a_hit[r]),
                .test_enable (scan_en),
                .clk_out     (a_clock)
            );

            always @(posedge a_clock) begin
                a_ts <= cap_ts;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            armed <= 4'd0;
        else if (clear)
            armed <= 4'd0;
        else if (cap_valid)
            armed <= a_hit | (armed & ~complete);
    end

    // Result register
    // The configuration registers are on clk_srch, so the rule decision is registered
    // here to keep their paths within one clk_srch period.
    generate
        if (PREDICATES < 12) begin : g_pad
            assign hits_field[11:PREDICATES] = {(12-PREDICATES){1'b0}};
        end
    endgenerate

    assign hits_field[PREDICATES-1:0] = cap_hits;

    assign report = (|complete) || (|(cap_hits & report_mask));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            result_valid <= 1'b0;
        else
            result_valid <= cap_valid && report;
    end

    tse_clock_gate u_gate_result (
        .clk_in      (clk),
        .enable      (cap_valid),
        .test_enable (scan_en),
        .clk_out     (result_clock)
    );

    always @(posedge result_clock) begin
        result_data <= {complete, hits_field, cap_lane, cap_len, cap_ts, cap_tlp};
    end

    assign busy = cap_valid || result_valid;

    // Counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_count  <= 32'd0;
            result_count <= 32'd0;
        end else if (clear) begin
            match_count  <= 32'd0;
            result_count <= 32'd0;
        end else begin
            match_count  <= match_count + {31'd0, cap_valid};
            result_count <= result_count + {31'd0, result_valid};
        end
    end

    // Back-pressure to the merge
    // Room is kept for the words in the capture and result registers and for one more
    // match taken at the next edge.
    assign level_after = {1'b0, fifo_level_next} + {5'd0, take} + {5'd0, cap_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= level_after < 6'd16;
    end

endmodule
