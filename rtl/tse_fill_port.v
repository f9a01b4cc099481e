// Fill port and lane credits
module tse_fill_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [3:0]   lane_en,
    input  wire         fill_valid,
    input  wire [1:0]   fill_lane,
    input  wire         fill_last,
    input  wire [511:0] fill_data,
    output reg  [3:0]   fill_ready,
    input  wire [3:0]   lane_credit,
    output reg          beat_valid,
    output reg  [1:0]   beat_lane,
    output reg          beat_last,
    output reg  [511:0] beat_data
);

    reg  [3:0] credit_q;
    reg  [1:0] credits [0:3];
    reg  [3:0] open;

    reg  [1:0] credits_next [0:3];
    reg  [3:0] open_next;
    wire [3:0] take;

    integer k;

    // Take a beat only for a lane whose ready is high
    assign take = {4{fill_valid}} & fill_ready & (4'd1 << fill_lane);

    // Pin registers toward lane 0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= |take;
    end

    always @(posedge clk) begin
        beat_lane <= fill_lane;
        beat_last <= fill_last;
        beat_data <= fill_data;
    end

    // Credit returns from the lanes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit_q <= 4'd0;
        else
            credit_q <= lane_credit;
    end

    // Credit counters and open lanes
    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (start) begin
                credits_next[k] = lane_en[k] ? 2'd3 : 2'd0;
                open_next[k]    = lane_en[k];
            end else begin
                credits_next[k] = credits[k] - {1'b0, take[k]} + {1'b0, credit_q[k]};
                open_next[k]    = open[k] && !(take[k] && fill_last);
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 4; k = k + 1)
                credits[k] <= 2'd0;
            open       <= 4'd0;
            fill_ready <= 4'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                credits[k]    <= credits_next[k];
                fill_ready[k] <= open_next[k] && (credits_next[k] != 2'd0);
            end
            open <= open_next;
        end
    end

endmodule
