// Timestamp-order merge
`include "tse_defs.vh"

module tse_merge #(
    parameter PREDICATES = `TSE_PREDICATES
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    test_mode,
    input  wire                    scan_en,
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

    // Release hold after a window start
    // The new window's lane words reach the order stage four edges after win_start is
    // seen here, so any hold of four or more keeps the old window's words out.
    localparam [3:0] START_HOLD = 4'd15;

    reg  [3:0]              in_valid;
    reg  [3:0]              in_head;
    reg  [3:0]              in_done;
    reg  [3:0]              in_tag;
    reg  [4*48-1:0]         in_ts;
    reg  [4*PREDICATES-1:0] in_hits;
    reg  [4*6-1:0]          in_len;
    reg  [4*56-1:0]         in_tlp;

    reg  [3:0]              state_valid;
    reg  [3:0]              state_head;
    reg  [3:0]              state_done;
    reg  [3:0]              state_tag;
    reg  [5:0]              order;
    wire [5:0]              order_next;

    reg  [3:0]              enabled;
    reg                     started;
    reg  [3:0]              hold_count;
    reg                     active;
    reg  [3:0]              pending;
    reg  [3:0]              pop_tag;

    wire [3:0]              known;
    wire [3:0]              finished;
    wire [3:0]              has_head;
    wire [3:0]              marked;
    wire [3:0]              release_lane;
    wire                    consume;
    wire                    slot_free;
    wire [3:0]              take;

    reg  [47:0]             pick_ts;
    reg  [PREDICATES-1:0]   pick_hits;
    reg  [5:0]              pick_len;
    reg  [55:0]             pick_tlp;
    wire [1:0]              pick_lane;

    integer k;

    // Timestamp compare
    // Build a > b as a prefix tree. Synthesis maps a plain 48-bit compare to a ripple
    // chain about 48 gates deep, which does not fit in one clk_srch cycle.
    function later_than;
        input [47:0] a;
        input [47:0] b;
        reg   [63:0] greater;
        reg   [63:0] equal;
        integer      width;
        integer      i;
        begin
            greater = {16'd0, a & ~b};
            equal   = {16'hFFFF, ~(a ^ b)};
            for (width = 32; width >= 1; width = width / 2) begin
                for (i = 0; i < width; i = i + 1) begin
                    greater[i] = greater[2*i+1] | (equal[2*i+1] & greater[2*i]);
                    equal[i]   = equal[2*i+1] & equal[2*i];
                end
            end
            later_than = greater[0];
        end
    endfunction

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
        in_ts   <= lane_ts;
        in_hits <= lane_hits;
        in_len  <= lane_len;
        in_tlp  <= lane_tlp;
    end

    // Order each pair by timestamp, ties to the lower lane
    assign order_next[0] = !later_than(in_ts[47:0], in_ts[95:48]);
    assign order_next[1] = !later_than(in_ts[47:0], in_ts[143:96]);
    assign order_next[2] = !later_than(in_ts[47:0], in_ts[191:144]);
    assign order_next[3] = !later_than(in_ts[95:48], in_ts[143:96]);
    assign order_next[4] = !later_than(in_ts[95:48], in_ts[191:144]);
    assign order_next[5] = !later_than(in_ts[143:96], in_ts[191:144]);

    // Order stage
    // Keep the pair order with the lane state of the same words.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_valid <= 4'd0;
            state_head  <= 4'd0;
            state_done  <= 4'd0;
            state_tag   <= 4'd0;
            order       <= 6'd0;
        end else begin
            state_valid <= in_valid;
            state_head  <= in_head;
            state_done  <= in_done;
            state_tag   <= in_tag;
            order       <= order_next;
        end
    end

    // Window start
    // Raise active at the edge where the hold count reaches 0, so that the release
    // decision starts from a register.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled    <= 4'd0;
            started    <= 1'b0;
            hold_count <= 4'd0;
            active     <= 1'b0;
        end else if (win_start) begin
            enabled    <= lane_en;
            started    <= 1'b1;
            hold_count <= START_HOLD;
            active     <= 1'b0;
        end else begin
            if (hold_count != 4'd0)
                hold_count <= hold_count - 4'd1;
            active <= started && (hold_count <= 4'd1);
        end
    end

    // Lane state
    // A popped lane stays unknown until its word shows the toggled tag.
    assign known    = {4{active}} & state_valid & ~(pending & ~(state_tag ^ pop_tag));
    assign finished = ~enabled | (known & state_done & ~state_head);
    assign has_head = enabled & known & state_head;
    assign marked   = enabled & known;

    // Release a head that no other lane can precede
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

    // Select the released head from the input register
    // The input register is one word ahead of the order stage, but a lane that can be
    // released has no pop in flight, so its head there is still the compared one.
    always @(*) begin
        pick_ts   = 48'd0;
        pick_hits = {PREDICATES{1'b0}};
        pick_len  = 6'd0;
        pick_tlp  = 56'd0;
        for (k = 0; k < 4; k = k + 1) begin
            pick_ts   = pick_ts   | ({48{release_lane[k]}} & in_ts[k*48 +: 48]);
            pick_hits = pick_hits | ({PREDICATES{release_lane[k]}} & in_hits[k*PREDICATES +: PREDICATES]);
            pick_len  = pick_len  | ({6{release_lane[k]}} & in_len[k*6 +: 6]);
            pick_tlp  = pick_tlp  | ({56{release_lane[k]}} & in_tlp[k*56 +: 56]);
        end
    end

    assign pick_lane = {release_lane[3] | release_lane[2], release_lane[3] | release_lane[1]};

    // Pop and pending tags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_pop <= 4'd0;
            pending  <= 4'd0;
            pop_tag  <= 4'd0;
        end else begin
            lane_pop <= take;
            pending  <= take | (pending & ~(state_tag ^ pop_tag));
            pop_tag  <= (take & state_tag) | (~take & pop_tag);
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

    wire                    out_clock;

    tse_clock_gate u_gate_out (
        .clk_in      (clk),
        .enable      (slot_free),
        .test_enable (scan_en),
        .clk_out     (out_clock)
    );

    always @(posedge out_clock) begin
        out_ts   <= pick_ts;
        out_hits <= pick_hits;
        out_lane <= pick_lane;
        out_len  <= pick_len;
        out_tlp  <= pick_tlp;
    end

    // Status
    assign done_lanes = {4{active}} & finished;
    assign idle       = !out_valid;

    // Hand-off checks
    a_out_held: assert property (@(posedge clk) disable iff (test_mode || !rst_n)
        !$past(out_valid) || $past(seq_edge)
        || (out_valid && {out_ts, out_hits, out_lane, out_len, out_tlp}
            == $past({out_ts, out_hits, out_lane, out_len, out_tlp})));

    a_ready_held: assert property (@(posedge clk) disable iff (test_mode || !rst_n)
        $past(seq_edge) || seq_ready == $past(seq_ready));

    // Release checks
    a_release_one: assert property (@(posedge clk) disable iff (test_mode || !rst_n)
        (release_lane & (release_lane - 4'd1)) == 4'd0);

    // Spell the word out in each operand, because Verilator gives wrong $past values
    // for a wire declared inside a generate block.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_check
            a_head_steady: assert property (@(posedge clk) disable iff (test_mode || !rst_n)
                !release_lane[lane]
                || {in_ts[lane*48 +: 48], in_hits[lane*PREDICATES +: PREDICATES],
                    in_len[lane*6 +: 6], in_tlp[lane*56 +: 56]}
                == $past({in_ts[lane*48 +: 48], in_hits[lane*PREDICATES +: PREDICATES],
                    in_len[lane*6 +: 6], in_tlp[lane*56 +: 56]}));
        end
    endgenerate

endmodule
