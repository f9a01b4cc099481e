// Timestamp-order merge
`include "tse_defs.vh"

module tse_merge #(
    parameter PREDICATES = `TSE_PREDICATES
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    win_start,
    input  wire [3:0]              lane_en,
    input  wire                    seq_edge,
    input  wire                    seq_ready,
    input  wire [3:0]              lane_valid,
    input  wire [3:0]              lane_head,
    input  wire [3:0]              lane_done,
    input  wire [3:0]              lane_tag,
    input  wire [4*48-1:0]         lane_ts,
    input  wire [4*PREDICATES-1:0] lane_hits,
    input  wire [4*6-1:0]          lane_len,
    input  wire [4*56-1:0]         lane_tlp,
    output reg  [3:0]              lane_pop,
    output reg                     out_valid,
    output reg  [47:0]             out_ts,
    output reg  [PREDICATES-1:0]   out_hits,
    output reg  [1:0]              out_lane,
    output reg  [5:0]              out_len,
    output reg  [55:0]             out_tlp,
    output wire [3:0]              done_lanes,
    output wire                    idle
);

    // Lane words take this many cycles after a window start to show the new window
    localparam [3:0] START_HOLD = 4'd15;

    reg  [3:0]            in_valid;
    reg  [3:0]            in_head;
    reg  [3:0]            in_done;
    reg  [3:0]            in_tag;
    reg  [47:0]           in_ts   [0:3];
    reg  [PREDICATES-1:0] in_hits [0:3];
    reg  [5:0]            in_len  [0:3];
    reg  [55:0]           in_tlp  [0:3];

    reg  [3:0]            enabled;
    reg                   started;
    reg  [3:0]            hold_count;
    reg  [3:0]            pending;
    reg  [3:0]            pop_tag;

    wire                  active;
    wire [3:0]            known;
    wire [3:0]            finished;
    wire [3:0]            has_head;
    wire [5:0]            order;
    wire [3:0]            marked;
    wire [3:0]            release_lane;
    wire                  consume;
    wire                  slot_free;
    wire [3:0]            take;

    reg  [47:0]           pick_ts;
    reg  [PREDICATES-1:0] pick_hits;
    reg  [1:0]            pick_lane;
    reg  [5:0]            pick_len;
    reg  [55:0]           pick_tlp;

    integer k;

    // Merge input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 4'd0;
            in_head  <= 4'd0;
            in_done  <= 4'd0;
            in_tag   <= 4'd0;
        end else begin
            in_valid <= lane_valid;
            in_head  <= lane_head;
            in_done  <= lane_done;
            in_tag   <= lane_tag;
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            in_ts[k]   <= lane_ts[k*48 +: 48];
            in_hits[k] <= lane_hits[k*PREDICATES +: PREDICATES];
            in_len[k]  <= lane_len[k*6 +: 6];
            in_tlp[k]  <= lane_tlp[k*56 +: 56];
        end
    end

    // Window start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled    <= 4'd0;
            started    <= 1'b0;
            hold_count <= 4'd0;
        end else if (win_start) begin
            enabled    <= lane_en;
            started    <= 1'b1;
            hold_count <= START_HOLD;
        end else if (hold_count != 4'd0) begin
            hold_count <= hold_count - 4'd1;
        end
    end

    assign active = started && (hold_count == 4'd0);

    // Lane state
    // A popped lane stays unknown until its word shows the toggled tag.
    assign known    = {4{active}} & in_valid & ~(pending & ~(in_tag ^ pop_tag));
    assign finished = ~enabled | (known & in_done & ~in_head);
    assign has_head = enabled & known & in_head;

    // Order each pair by timestamp, ties to the lower lane
    assign order[0] = in_ts[0] <= in_ts[1];
    assign order[1] = in_ts[0] <= in_ts[2];
    assign order[2] = in_ts[0] <= in_ts[3];
    assign order[3] = in_ts[1] <= in_ts[2];
    assign order[4] = in_ts[1] <= in_ts[3];
    assign order[5] = in_ts[2] <= in_ts[3];

    // Release a head that no other lane can precede
    assign marked = enabled & known;

    assign release_lane[0] = has_head[0]
                             && (finished[1] || (marked[1] && order[0]))
                             && (finished[2] || (marked[2] && order[1]))
                             && (finished[3] || (marked[3] && order[2]));

    assign release_lane[1] = has_head[1]
                             && (finished[0] || (marked[0] && !order[0]))
                             && (finished[2] || (marked[2] && order[3]))
                             && (finished[3] || (marked[3] && order[4]));

    assign release_lane[2] = has_head[2]
                             && (finished[0] || (marked[0] && !order[1]))
                             && (finished[1] || (marked[1] && !order[3]))
                             && (finished[3] || (marked[3] && order[5]));

    assign release_lane[3] = has_head[3]
                             && (finished[0] || (marked[0] && !order[2]))
                             && (finished[1] || (marked[1] && !order[4]))
                             && (finished[2] || (marked[2] && !order[5]));

    // Hand-off slot
    assign consume   = seq_edge && seq_ready && out_valid;
    assign slot_free = !out_valid || consume;
    assign take      = release_lane & {4{slot_free}};

    // Select the released head
    always @(*) begin
        pick_ts   = 48'd0;
        pick_hits = {PREDICATES{1'b0}};
        pick_lane = 2'd0;
        pick_len  = 6'd0;
        pick_tlp  = 56'd0;
        for (k = 0; k < 4; k = k + 1) begin
            if (release_lane[k]) begin
                pick_ts   = in_ts[k];
                pick_hits = in_hits[k];
                pick_lane = k[1:0];
                pick_len  = in_len[k];
                pick_tlp  = in_tlp[k];
            end
        end
    end

    // Pop and pending tags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_pop <= 4'd0;
            pending  <= 4'd0;
            pop_tag  <= 4'd0;
        end else begin
            lane_pop <= take;
            pending  <= take | (pending & ~(in_tag ^ pop_tag));
            for (k = 0; k < 4; k = k + 1) begin
                if (take[k])
                    pop_tag[k] <= in_tag[k];
            end
        end
    end

    // Merge choice register
    // The sequence unit reads it at the next clk_seq edge, so a valid word must hold
    // until a clk_seq edge takes it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (|take)
            out_valid <= 1'b1;
        else if (consume)
            out_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (slot_free) begin
            out_ts   <= pick_ts;
            out_hits <= pick_hits;
            out_lane <= pick_lane;
            out_len  <= pick_len;
            out_tlp  <= pick_tlp;
        end
    end

    // Status
    assign done_lanes = {4{active}} & finished;
    assign idle       = !out_valid;

    // Hand-off checks
    a_out_held: assert property (@(posedge clk) disable iff (!rst_n)
        !$past(out_valid) || $past(seq_edge)
        || (out_valid && {out_ts, out_hits, out_lane, out_len, out_tlp}
            == $past({out_ts, out_hits, out_lane, out_len, out_tlp})));

    a_ready_held: assert property (@(posedge clk) disable iff (!rst_n)
        $past(seq_edge) || seq_ready == $past(seq_ready));

endmodule
