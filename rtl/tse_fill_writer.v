// Lane fill writer

module tse_fill_writer (
    input  wire         clk_fill,
    input  wire         clk_srch,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         win_start,
    input  wire         fill_in_valid,
    input  wire [1:0]   fill_in_lane,
    input  wire         fill_in_last,
    input  wire [511:0] fill_in_data,
    output reg          fill_out_valid,
    output reg  [1:0]   fill_out_lane,
    output reg          fill_out_last,
    output reg  [511:0] fill_out_data,
    output reg          fill_credit,
    output reg          wr_en,
    output reg          wr_half,
    output reg  [8:0]   wr_addr,
    output reg  [127:0] wr_data,
    input  wire         fill_half,
    input  wire         fill_half_free,
    output reg          seg_written,
    output reg          seg_written_last,
    output reg  [9:0]   seg_words
);

    // Fill bus pass-through register
    // Decode the lane field ahead of the flops, so that no gate follows a fill_out flop.
    reg keep_beat;

    always @(posedge clk_fill or negedge rst_n) begin
        if (!rst_n) begin
            keep_beat <= 1'b0;
            fill_out_valid <= 1'b0;
            fill_out_lane <= 2'd0;
            fill_out_last <= 1'b0;
            fill_out_data <= 512'd0;
        end else begin
            keep_beat <= fill_in_valid & (fill_in_lane == 2'd0);
            fill_out_valid <= fill_in_valid & (fill_in_lane != 2'd0);
            fill_out_lane <= fill_in_lane - 2'd1;
            fill_out_last <= fill_in_last;
            fill_out_data <= fill_in_data;
        end
    end

    // Fill clock phase seen on clk_srch
    reg fill_toggle;
    reg toggle_seen;

    always @(posedge clk_fill or negedge rst_n) begin
        if (!rst_n) begin
            fill_toggle <= 1'b0;
        end else begin
            fill_toggle <= ~fill_toggle;
        end
    end

    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
        end else begin
            toggle_seen <= fill_toggle;
        end
    end

    // High in the first clk_srch cycle after a clk_fill edge. It is derived
    // from the last edge instead of predicting the next one, which keeps it
    // correct when a divided period is stretched.
    wire fill_edge_seen = fill_toggle ^ toggle_seen;

    // Beat buffer state
    reg [2:0]   entry_last;
    reg [1:0]   entry_count;
    reg [1:0]   put_index;
    reg [1:0]   get_index;
    reg [1:0]   word_index;
    reg [6:0]   beat_index;
    reg         seg_half;
    reg         seg_pending;

    // Take the kept beat in the cycle after its clk_fill edge
    wire take_beat = keep_beat & fill_edge_seen & (entry_count != 2'd3);

    // Store beats
    // The entry gates sit on clk_srch, not clk_fill. A beat loads in the cycle after its
    // clk_fill edge, so its first word can reach the SRAM in the next cycle.
    wire        entry0_clock;
    wire        entry1_clock;
    wire        entry2_clock;
    reg [511:0] entry0;
    reg [511:0] entry1;
    reg [511:0] entry2;

    tse_clock_gate u_gate_entry0 (
        .clk_in      (clk_srch),
        .enable      (take_beat & (put_index == 2'd0)),
        .test_enable (scan_en),
        .clk_out     (entry0_clock)
    );

    tse_clock_gate u_gate_entry1 (
        .clk_in      (clk_srch),
        .enable      (take_beat & (put_index == 2'd1)),
        .test_enable (scan_en),
        .clk_out     (entry1_clock)
    );

    tse_clock_gate u_gate_entry2 (
        .clk_in      (clk_srch),
        .enable      (take_beat & (put_index == 2'd2)),
        .test_enable (scan_en),
        .clk_out     (entry2_clock)
    );

    always @(posedge entry0_clock) begin
        entry0 <= fill_out_data;
    end

    always @(posedge entry1_clock) begin
        entry1 <= fill_out_data;
    end

    always @(posedge entry2_clock) begin
        entry2 <= fill_out_data;
    end

    // Select the oldest beat and its word
    reg [511:0] oldest_beat;
    reg         oldest_last;

    always @(*) begin
        case (get_index)
            2'd0: begin
                oldest_beat = entry0;
                oldest_last = entry_last[0];
            end
            2'd1: begin
                oldest_beat = entry1;
                oldest_last = entry_last[1];
            end
            default: begin
                oldest_beat = entry2;
                oldest_last = entry_last[2];
            end
        endcase
    end

    wire [127:0] oldest_word = oldest_beat[word_index * 128 +: 128];

    // Write while the reader has handed over this segment's half
    wire write_word = (entry_count != 2'd0) & fill_half_free & (fill_half == seg_half);
    wire beat_done = write_word & (word_index == 2'd3);
    wire seg_end = beat_done & ((beat_index == 7'd127) | oldest_last);

    // Track buffer and segment position
    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            entry_last <= 3'd0;
            entry_count <= 2'd0;
            put_index <= 2'd0;
            get_index <= 2'd0;
            word_index <= 2'd0;
            beat_index <= 7'd0;
            seg_half <= 1'b0;
        end else if (win_start) begin
            entry_count <= 2'd0;
            put_index <= 2'd0;
            get_index <= 2'd0;
            word_index <= 2'd0;
            beat_index <= 7'd0;
            seg_half <= 1'b0;
        end else begin
            if (take_beat & (put_index == 2'd0)) begin
                entry_last[0] <= fill_out_last;
            end
            if (take_beat & (put_index == 2'd1)) begin
                entry_last[1] <= fill_out_last;
            end
            if (take_beat & (put_index == 2'd2)) begin
                entry_last[2] <= fill_out_last;
            end

            if (take_beat) begin
                put_index <= (put_index == 2'd2) ? 2'd0 : put_index + 2'd1;
            end

            case ({take_beat, beat_done})
                2'b10: entry_count <= entry_count + 2'd1;
                2'b01: entry_count <= entry_count - 2'd1;
                default: entry_count <= entry_count;
            endcase

            if (write_word) begin
                word_index <= word_index + 2'd1;
            end

            if (beat_done) begin
                get_index <= (get_index == 2'd2) ? 2'd0 : get_index + 2'd1;
                beat_index <= seg_end ? 7'd0 : beat_index + 7'd1;
            end

            if (seg_end) begin
                seg_half <= ~seg_half;
            end
        end
    end

    // Register the SRAM write
    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
            wr_half <= 1'b0;
            wr_addr <= 9'd0;
            wr_data <= 128'd0;
        end else begin
            wr_en <= write_word & ~win_start;
            if (write_word) begin
                wr_half <= seg_half;
                wr_addr <= {beat_index, word_index};
                wr_data <= oldest_word;
            end
        end
    end

    // Report the segment once its last word is in the SRAM
    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            seg_pending <= 1'b0;
            seg_written <= 1'b0;
            seg_written_last <= 1'b0;
            seg_words <= 10'd0;
        end else begin
            seg_pending <= seg_end & ~win_start;
            seg_written <= seg_pending & ~win_start;
            if (seg_end) begin
                seg_written_last <= oldest_last;
                seg_words <= {{1'b0, beat_index} + 8'd1, 2'b00};
            end
        end
    end

    // Count freed entries not yet credited
    reg [1:0] credits_owed;
    reg       credit_req;

    wire [1:0] credits_due = credits_owed + {1'b0, beat_done};
    wire       credit_now = credits_due != 2'd0;

    // Change credit_req only in the cycle after a clk_fill edge. Exactly one
    // clk_fill edge then samples each value, also in a stretched period.
    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            credits_owed <= 2'd0;
            credit_req <= 1'b0;
        end else if (fill_edge_seen) begin
            credits_owed <= credits_due - {1'b0, credit_now};
            credit_req <= credit_now;
        end else begin
            credits_owed <= credits_due;
        end
    end

    // Return credits on clk_fill
    always @(posedge clk_fill or negedge rst_n) begin
        if (!rst_n) begin
            fill_credit <= 1'b0;
        end else begin
            fill_credit <= credit_req;
        end
    end

    // Check that the pass-through register is steady at the clk_srch edge
    // that copies it, which needs the clk_fill edge before it to be the only
    // one within two clk_srch cycles. Both checks are off in test mode,
    // where scan shift loads arbitrary state.
    always @(posedge clk_fill) begin
        if (rst_n & ~test_mode) begin
            a_beat_steady: assert (fill_toggle == toggle_seen);
        end
    end

    // Check that credit_req holds across every clk_fill edge
    always @(posedge clk_srch) begin
        if (rst_n & ~test_mode & fill_edge_seen) begin
            a_credit_steady: assert (credit_req == fill_credit);
        end
    end

endmodule
