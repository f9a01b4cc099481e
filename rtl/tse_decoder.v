// Lane record decoder

module tse_decoder (
    input  wire         clk_srch,
    input  wire         rst_n,
    input  wire         win_start,
    input  wire         advance,
    input  wire         scan_en,

    input  wire         word_valid,
    input  wire [127:0] word_data,
    input  wire [8:0]   word_index,
    input  wire         word_final,
    input  wire         seg_last,
    output reg          word_ready,
    output reg          seg_done,

    output reg          record_valid_a,
    output reg          record_valid_b,
    output reg  [71:0]  record_key_a,
    output reg  [71:0]  record_key_b,
    output reg  [47:0]  record_ts_a,
    output reg  [47:0]  record_ts_b,
    output reg          record_end,
    output reg          format_error
);

    // Loop states
    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] SCAN = 2'd2;
    localparam [1:0] DONE = 2'd3;

    // Positions are {segment[1:0], raw byte address[12:0]}, pointer bytes included, so a
    // table entry depends on its own byte and address alone. An entry holds the low seven
    // bits of the next position. A next position never lands on offset 0 of a block, so
    // offset 0 marks a header that stops the segment: bit 6 set for a bad header, clear
    // for the end-of-data marker. The window keeps four words at word addresses modulo 4.
    function [6:0] table_entry;
        input [7:0] header;
        input       block_odd;
        input [5:0] offset;
        reg   [6:0] reach;
        reg         odd_step;
        reg   [5:0] landing;
        begin
            reach = {1'b0, offset} + {1'b0, header[5:0]};
            if (reach >= 7'd126) begin
                odd_step = 1'b0;
                landing = reach[5:0] - 6'd61;
            end else if (reach >= 7'd63) begin
                odd_step = 1'b1;
                landing = reach[5:0] - 6'd62;
            end else begin
                odd_step = 1'b0;
                landing = reach[5:0] + 6'd1;
            end
            if (header == 8'h00)
                table_entry = 7'h00;
            else if (header[7] || (header[6] ? (header[5:0] < 6'd6) : (header[5:0] < 6'd3)))
                table_entry = 7'h40;
            else
                table_entry = {block_odd ^ odd_step, landing};
        end
    endfunction

    // Remove the pointer byte from a raw span
    function [119:0] payload_of;
        input [127:0] span;
        input [5:0]   offset;
        integer       j;
        begin
            for (j = 0; j < 15; j = j + 1) begin
                if ({1'b0, offset} + j[6:0] >= 7'd64)
                    payload_of[8*j +: 8] = span[8*j+8 +: 8];
                else
                    payload_of[8*j +: 8] = span[8*j +: 8];
            end
        end
    endfunction

    // Build the predicate key
    function [71:0] key_of;
        input [119:0] payload;
        integer       t;
        reg   [5:0]   limit;
        reg   [63:0]  tlp;
        begin
            limit = payload[6] ? (payload[5:0] - 6'd6) : (payload[5:0] - 6'd1);
            for (t = 0; t < 8; t = t + 1) begin
                if (t[5:0] >= limit)
                    tlp[8*t +: 8] = 8'd0;
                else if (payload[6])
                    tlp[8*t +: 8] = payload[56+8*t +: 8];
                else
                    tlp[8*t +: 8] = payload[16+8*t +: 8];
            end
            key_of = {payload[7:0], tlp};
        end
    endfunction

    genvar g;

    // Fill side
    reg  [10:0]  fill_word;
    reg          fill_closed;
    wire [127:0] window [0:3];
    wire [111:0] table_row [0:3];

    wire         take = word_valid && word_ready;
    wire [1:0]   fill_segment = fill_word[10:9];
    wire [111:0] incoming_entries;

    // Compute table entries of the incoming word
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_entry
            localparam [3:0] BYTE = g;
            assign incoming_entries[7*g +: 7] = table_entry(word_data[8*g +: 8], word_index[2], {word_index[1:0], BYTE});
        end
    endgenerate

    // Load the taken word into its window slot
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_slot
            localparam [1:0] SLOT = g;
            wire             slot_clock;
            reg  [127:0]     word;
            reg  [111:0]     entries;

            tse_clock_gate u_gate_slot (
                .clk_in      (clk_srch),
                .enable      (take && (fill_word[1:0] == SLOT)),
                .test_enable (scan_en),
                .clk_out     (slot_clock)
            );

            always @(posedge slot_clock) begin
                word <= word_data;
                entries <= incoming_entries;
            end

            assign window[g] = word;
            assign table_row[g] = entries;
        end
    endgenerate

    // Segment facts by segment parity
    reg  [1:0]   start_known;
    reg  [1:0]   start_error;
    reg  [6:0]   start_offset [0:1];
    reg  [1:0]   last_segment;
    reg  [1:0]   final_loaded;

    // Loop registers
    reg  [1:0]   state;
    reg  [1:0]   segment;
    reg  [14:0]  position;
    reg          first_pending;

    // Look up two records
    wire [6:0]   here = position[6:0];
    wire [111:0] row_1 = table_row[here[5:4]];
    wire [6:0]   next_1 = row_1[7*here[3:0] +: 7];
    wire [111:0] row_2 = table_row[next_1[5:4]];
    wire [6:0]   next_2 = row_2[7*next_1[3:0] +: 7];
    wire         special_1 = (next_1[5:0] == 6'd0);
    wire         special_2 = (next_2[5:0] == 6'd0);
    wire         wrap_1 = (next_1 < here);
    wire         wrap_2 = (next_2 < next_1);

    // Find a successor in block 127 or past the segment
    wire         high_63 = (position[12:7] == 6'd63);
    wire         high_62 = (position[12:7] == 6'd62);
    wire         beyond_1 = wrap_1 ? (high_63 || (high_62 && next_1[6])) : (high_63 && next_1[6]);

    // Count loaded words from each header
    wire [10:0]  fill_distance = fill_word - position[14:4];
    wire [3:0]   words_ahead = fill_distance[10] ? 4'd0 : ((|fill_distance[9:4]) ? 4'd15 : fill_distance[3:0]);
    wire [2:0]   step_1 = next_1[6:4] - here[6:4];
    wire [3:0]   ahead_2 = words_ahead - {1'b0, step_1};
    wire [7:0]   loaded_here;
    wire [7:0]   loaded_next;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_word
            localparam [2:0] WORD = g;
            wire [2:0] from_here = WORD - here[6:4];
            wire [2:0] from_next = WORD - next_1[6:4];
            assign loaded_here[g] = {1'b0, from_here} < words_ahead;
            assign loaded_next[g] = {1'b0, from_next} < ahead_2;
        end
    endgenerate

    // A record whose successor starts a word, or the first payload byte of a block, ends
    // in the word before it. The second record only needs the word of its successor.
    wire         back_1 = (next_1[3:0] == 4'd0) || (next_1[5:0] == 6'd1);
    wire         header_1_loaded = (words_ahead != 4'd0);
    wire         span_1_loaded = (here[3:0] == 4'd0) ? header_1_loaded : (words_ahead >= 4'd2);
    wire         complete_1 = loaded_here[back_1 ? next_1[6:4] - 3'd1 : next_1[6:4]];
    wire         header_2_loaded = loaded_here[next_1[6:4]];
    wire         in_block_127 = (position[12:6] == 7'd127) || (position[14:13] != segment);
    wire         own_block_127 = (position[12:6] == 7'd127) && (position[14:13] == segment);
    wire         data_complete = final_loaded[segment[0]];

    // A header position in block 127 belongs to the next segment only where block 127 was
    // delivered. Once the segment's final word is in, a header in this segment's block 127
    // whose word was not loaded lies past the last delivered beat: a format error. Of the
    // successors that beyond_1 finds, those in block 127 have bit 6 set; one past the
    // segment lands in block 128 and ends a full segment without an error.
    wire         missing_127_here = data_complete && own_block_127 && !header_1_loaded;
    wire         missing_127_next = data_complete && next_1[6] && !header_2_loaded;

    // A long record leaves the loop once its first sixteen bytes are in the window and
    // waits in the loop register for its last word, so the window never holds a whole
    // record. The loop has then moved to the next header, which tells when it is whole.
    reg          scan_valid_a;
    reg          scan_valid_b;
    reg          scan_first;
    reg          scan_end;
    reg          scan_waiting;
    reg          scan_back;

    wire         scan_whole = header_1_loaded || (scan_back && fill_distance == 11'd0);
    wire         scan_stuck = scan_waiting && !scan_whole;

    // Decide what the loop retires. The second record is taken only when nothing about it
    // needs a decision; any other case waits a cycle and is then handled as a first record.
    wire         first_clear = (state == SCAN) && !scan_stuck && !in_block_127 && header_1_loaded && !special_1;
    wire         first_whole = first_clear && complete_1;
    wire         second_clear = first_whole && !beyond_1 && header_2_loaded;
    wire         take_1 = first_whole || (first_clear && span_1_loaded && !data_complete);
    wire         take_2 = second_clear && !special_2 && loaded_next[next_2[6:4]];
    wire         take_early = first_clear && !complete_1 && span_1_loaded && !data_complete;
    wire         start_wrong = start_known[segment[0]] && start_error[segment[0]];
    reg          segment_over;
    reg          segment_error;

    always @* begin
        segment_over = 1'b0;
        segment_error = 1'b0;
        if (state == SCAN) begin
            if (scan_stuck) begin
                segment_over = data_complete;
                segment_error = data_complete;
            end else if (in_block_127) begin
                segment_over = 1'b1;
                segment_error = missing_127_here;
            end else if (!header_1_loaded) begin
                segment_over = data_complete;
                segment_error = data_complete;
            end else if (special_1) begin
                segment_over = 1'b1;
                segment_error = next_1[6];
            end else if (!complete_1) begin
                segment_over = data_complete;
                segment_error = data_complete;
            end else if (beyond_1) begin
                segment_over = 1'b1;
                segment_error = missing_127_next;
            end
        end else if (state == WAIT) begin
            segment_over = start_wrong;
            segment_error = start_wrong;
        end
    end

    // Advance the position
    wire [7:0]   high = position[14:7];
    wire [7:0]   high_up_1 = high + 8'd1;
    wire [7:0]   high_up_2 = high + 8'd2;
    wire [7:0]   high_1 = wrap_1 ? high_up_1 : high;
    wire [7:0]   high_2 = (wrap_1 && wrap_2) ? high_up_2 : ((wrap_1 || wrap_2) ? high_up_1 : high);

    wire         loop_moves = advance && (!scan_stuck || segment_over);
    wire         enter_done = loop_moves && segment_over && last_segment[segment[0]];
    wire         close_early = loop_moves && segment_over && (segment == fill_segment) && !fill_closed;
    wire         close_final = take && word_final;

    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            segment <= 2'd0;
            position <= 15'd0;
            first_pending <= 1'b0;
            format_error <= 1'b0;
        end else if (win_start) begin
            state <= WAIT;
            segment <= 2'd0;
            position <= 15'd0;
            first_pending <= 1'b0;
            format_error <= 1'b0;
        end else begin
            format_error <= loop_moves && segment_error;
            if (loop_moves) begin
                if (segment_over) begin
                    if (last_segment[segment[0]]) begin
                        state <= DONE;
                    end else begin
                        state <= WAIT;
                        segment <= segment + 2'd1;
                    end
                end else if (state == WAIT && start_known[segment[0]]) begin
                    state <= SCAN;
                    position <= {segment, 6'd0, start_offset[segment[0]]};
                    first_pending <= 1'b1;
                end else if (take_2) begin
                    position <= {high_2, next_2};
                    first_pending <= 1'b0;
                end else if (take_1) begin
                    position <= {high_1, next_1};
                    first_pending <= 1'b0;
                end
            end
        end
    end

    // Record segment facts as words arrive
    wire         first_word = (word_index == 9'd0);

    always @(posedge clk_srch) begin
        if (take && first_word)
            start_offset[fill_word[9]] <= (word_data[7:0] == 8'd0) ? 7'd65 : {1'b0, word_data[5:0]};
    end

    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            start_known <= 2'b00;
            start_error <= 2'b00;
            last_segment <= 2'b00;
            final_loaded <= 2'b00;
        end else if (win_start) begin
            start_known <= 2'b00;
            start_error <= 2'b00;
            last_segment <= 2'b00;
            final_loaded <= 2'b00;
        end else begin
            if (take && first_word) begin
                start_known[fill_word[9]] <= 1'b1;
                start_error[fill_word[9]] <= word_data[7] || word_data[6];
            end
            if (take && seg_last)
                last_segment[fill_word[9]] <= 1'b1;
            if (close_final)
                final_loaded[fill_word[9]] <= 1'b1;
            if (loop_moves && segment_over) begin
                start_known[segment[0]] <= 1'b0;
                start_error[segment[0]] <= 1'b0;
                last_segment[segment[0]] <= 1'b0;
                final_loaded[segment[0]] <= 1'b0;
            end
        end
    end

    // Admit words while the window has a free slot. The check uses this cycle's base, so
    // it can only be late by the slots that the loop frees now.
    wire [10:0]  fill_next = close_early ? {fill_segment + 2'd1, 9'd0} : (fill_word + {10'd0, take});
    wire [10:0]  base_word = (state == SCAN) ? position[14:4] : {segment, 9'd0};
    wire [10:0]  fill_spread = fill_next - base_word;
    wire         window_open = fill_spread[10] || (fill_spread < 11'd4);
    wire         running = (state == WAIT) || (state == SCAN);

    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            fill_word <= 11'd0;
            fill_closed <= 1'b0;
            seg_done <= 1'b0;
            word_ready <= 1'b0;
        end else if (win_start) begin
            fill_word <= 11'd0;
            fill_closed <= 1'b0;
            seg_done <= 1'b0;
            word_ready <= 1'b0;
        end else begin
            fill_word <= fill_next;
            seg_done <= close_early || close_final;
            if (close_early || close_final)
                fill_closed <= 1'b1;
            else if (take && first_word)
                fill_closed <= 1'b0;
            word_ready <= running && !enter_done && !close_early && !close_final && window_open;
        end
    end

    // Extract raw spans of the retired headers
    wire [511:0] window_bytes = {window[3], window[2], window[1], window[0]};
    wire [1023:0] window_twice = {window_bytes, window_bytes};
    wire [127:0] span_1 = window_twice[8*here[5:0] +: 128];
    wire [127:0] span_2 = window_twice[8*next_1[5:0] +: 128];

    reg  [127:0] scan_span_a;
    reg  [127:0] scan_span_b;
    reg  [5:0]   scan_offset_a;
    reg  [5:0]   scan_offset_b;

    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            scan_valid_a <= 1'b0;
            scan_valid_b <= 1'b0;
            scan_first <= 1'b0;
            scan_end <= 1'b0;
            scan_waiting <= 1'b0;
            scan_back <= 1'b0;
        end else if (win_start) begin
            scan_valid_a <= 1'b0;
            scan_valid_b <= 1'b0;
            scan_first <= 1'b0;
            scan_end <= 1'b0;
            scan_waiting <= 1'b0;
            scan_back <= 1'b0;
        end else if (loop_moves) begin
            scan_valid_a <= take_1;
            scan_valid_b <= take_2;
            scan_first <= first_pending && take_1;
            scan_end <= segment_over && last_segment[segment[0]];
            scan_waiting <= take_early;
            scan_back <= back_1;
        end
    end

    // The loop's decision drives one gate instead of a select on each of the 268 bits, which
    // takes that load off the loop.
    wire         span_clock;

    tse_clock_gate u_gate_span (
        .clk_in      (clk_srch),
        .enable      (loop_moves),
        .test_enable (scan_en),
        .clk_out     (span_clock)
    );

    always @(posedge span_clock) begin
        scan_span_a <= span_1;
        scan_span_b <= span_2;
        scan_offset_a <= here[5:0];
        scan_offset_b <= next_1[5:0];
    end

    // Unpack fields
    wire [119:0] payload_a = payload_of(scan_span_a, scan_offset_a);
    wire [119:0] payload_b = payload_of(scan_span_b, scan_offset_b);
    wire         full_a = payload_a[6];
    wire         full_b = payload_b[6];
    wire [7:0]   delta_a = payload_a[15:8];
    wire [7:0]   delta_b = payload_b[15:8];

    // Expand timestamps
    reg  [47:0]  last_ts;

    wire [47:0]  base_ts = scan_first ? 48'd0 : last_ts;
    wire [8:0]   delta_sum = {1'b0, delta_a} + {1'b0, delta_b};
    wire [47:0]  ts_a = full_a ? payload_a[55:8] : (base_ts + {40'd0, delta_a});
    wire [47:0]  ts_b = full_b ? payload_b[55:8] : (full_a ? (payload_a[55:8] + {40'd0, delta_b}) : (base_ts + {39'd0, delta_sum}));

    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            record_valid_a <= 1'b0;
            record_valid_b <= 1'b0;
            record_end <= 1'b0;
            last_ts <= 48'd0;
        end else if (win_start) begin
            record_valid_a <= 1'b0;
            record_valid_b <= 1'b0;
            record_end <= 1'b0;
            last_ts <= 48'd0;
        end else if (advance) begin
            record_valid_a <= scan_valid_a && !scan_stuck;
            record_valid_b <= scan_valid_b && !scan_stuck;
            record_end <= scan_end && !scan_stuck;
            if (scan_valid_b && !scan_stuck)
                last_ts <= ts_b;
            else if (scan_valid_a && !scan_stuck)
                last_ts <= ts_a;
        end
    end

    // Register the fields
    wire         field_clock;

    tse_clock_gate u_gate_field (
        .clk_in      (clk_srch),
        .enable      (advance),
        .test_enable (scan_en),
        .clk_out     (field_clock)
    );

    always @(posedge field_clock) begin
        record_key_a <= key_of(payload_a);
        record_key_b <= key_of(payload_b);
        record_ts_a <= ts_a;
        record_ts_b <= ts_b;
    end

endmodule
