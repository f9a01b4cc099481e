// Lane segment reader

module tse_reader (
    input  wire         clk_srch,
    input  wire         rst_n,
    input  wire         win_start,
    input  wire         scan_en,
    input  wire         seg_written,
    input  wire         seg_written_last,
    input  wire [9:0]   seg_words,
    output reg          fill_half,
    output reg          fill_half_free,
    output reg          rd_en,
    output reg          rd_half,
    output reg  [8:0]   rd_addr,
    input  wire [63:0]  dout0,
    input  wire [63:0]  dout1,
    input  wire [63:0]  dout2,
    input  wire [63:0]  dout3,
    output wire         word_valid,
    output wire [127:0] word_data,
    output reg  [8:0]   word_index,
    output wire         word_final,
    output reg          seg_last,
    input  wire         word_ready,
    input  wire         seg_done
);

    // Read registers at the SRAM pins
    reg [63:0] read_data0;
    reg [63:0] read_data1;
    reg [63:0] read_data2;
    reg [63:0] read_data3;

    always @(posedge clk_srch) begin
        read_data0 <= dout0;
        read_data1 <= dout1;
        read_data2 <= dout2;
        read_data3 <= dout3;
    end

    // Half state
    reg [1:0] half_full;
    reg [1:0] half_last;
    reg [8:0] half_final0;
    reg [8:0] half_final1;
    reg       scan_half;
    reg       scanning;
    reg       finished;

    // Read and skid state
    reg         read_more;
    reg [8:0]   read_next;
    reg [8:0]   scan_final;
    reg         read_busy;
    reg         held;
    reg [1:0]   skid_count;
    reg [127:0] skid0;
    reg [127:0] skid1;

    // Select the scan half after the read registers
    wire [127:0] read_word = scan_half ? {read_data3, read_data2} : {read_data1, read_data0};
    wire         skid_any = skid_count != 2'd0;

    assign word_valid = held | skid_any;
    assign word_data = skid_any ? skid0 : read_word;
    assign word_final = word_index == scan_final;

    // Word handshake
    wire take = word_valid & word_ready;
    wire take_held = held & ~skid_any & take;
    wire push = held & read_busy & ~take_held;
    wire pop = skid_any & take;

    // Segment start and end
    wire end_seg = scanning & seg_done;
    wire start_seg = ~scanning & ~finished & half_full[scan_half];

    // Issue a read only if every word in flight still has a place when the
    // decoder stops taking. The youngest word needs no skid entry, because
    // the SRAM holds A_DOUT until its next read and the read register keeps
    // reloading it.
    wire [2:0] words_in_flight = {1'b0, skid_count} + {2'd0, held} + {2'd0, read_busy} + {2'd0, rd_en};
    wire       room = (words_in_flight < 3'd3) | (take & (words_in_flight == 3'd3));
    wire       issue = scanning & read_more & room & ~seg_done;

    // Next ownership of the halves
    reg [1:0] half_full_next;
    wire      fill_half_next = fill_half ^ seg_written;

    always @(*) begin
        half_full_next = half_full;
        if (seg_written) begin
            half_full_next[fill_half] = 1'b1;
        end
        if (end_seg) begin
            half_full_next[scan_half] = 1'b0;
        end
    end

    // Track halves and segments
    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            half_full <= 2'd0;
            half_last <= 2'd0;
            half_final0 <= 9'd0;
            half_final1 <= 9'd0;
            fill_half <= 1'b0;
            fill_half_free <= 1'b1;
            scan_half <= 1'b0;
            scanning <= 1'b0;
            finished <= 1'b0;
            seg_last <= 1'b0;
            scan_final <= 9'd0;
        end else if (win_start) begin
            half_full <= 2'd0;
            half_last <= 2'd0;
            fill_half <= 1'b0;
            fill_half_free <= 1'b1;
            scan_half <= 1'b0;
            scanning <= 1'b0;
            finished <= 1'b0;
            seg_last <= 1'b0;
        end else begin
            half_full <= half_full_next;
            fill_half <= fill_half_next;
            fill_half_free <= ~half_full_next[fill_half_next];

            if (seg_written) begin
                half_last[fill_half] <= seg_written_last;
            end
            if (seg_written & ~fill_half) begin
                half_final0 <= 9'(seg_words - 10'd1);
            end
            if (seg_written & fill_half) begin
                half_final1 <= 9'(seg_words - 10'd1);
            end

            if (start_seg) begin
                scanning <= 1'b1;
                seg_last <= half_last[scan_half];
                scan_final <= scan_half ? half_final1 : half_final0;
            end

            if (end_seg) begin
                scanning <= 1'b0;
                scan_half <= ~scan_half;
                seg_last <= 1'b0;
                finished <= seg_last;
            end
        end
    end

    // Issue reads of the scan half
    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            rd_half <= 1'b0;
            rd_addr <= 9'd0;
            read_next <= 9'd0;
            read_more <= 1'b0;
        end else if (win_start) begin
            rd_en <= 1'b0;
            read_more <= 1'b0;
        end else if (start_seg) begin
            rd_en <= 1'b0;
            read_next <= 9'd0;
            read_more <= 1'b1;
        end else begin
            rd_en <= issue;
            if (issue) begin
                rd_half <= scan_half;
                rd_addr <= read_next;
                read_next <= read_next + 9'd1;
                read_more <= read_next != scan_final;
            end
            if (end_seg) begin
                read_more <= 1'b0;
            end
        end
    end

    // Track words in flight and the skid buffer
    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            read_busy <= 1'b0;
            held <= 1'b0;
            skid_count <= 2'd0;
            word_index <= 9'd0;
        end else if (win_start | end_seg) begin
            read_busy <= 1'b0;
            held <= 1'b0;
            skid_count <= 2'd0;
            word_index <= 9'd0;
        end else begin
            read_busy <= rd_en;
            held <= read_busy | (held & ~take_held);

            case ({push, pop})
                2'b10: skid_count <= skid_count + 2'd1;
                2'b01: skid_count <= skid_count - 2'd1;
                default: skid_count <= skid_count;
            endcase

            if (take) begin
                word_index <= word_index + 9'd1;
            end
        end
    end

    // Shift the skid buffer
    wire skid0_shift = pop & (skid_count == 2'd2);
    wire skid0_load = skid0_shift | (push & (~skid_any | pop));
    wire skid1_load = push & (skid_count == (pop ? 2'd2 : 2'd1));
    wire skid0_clock;
    wire skid1_clock;

    tse_clock_gate u_gate_skid0 (
        .clk_in      (clk_srch),
        .enable      (skid0_load),
        .test_enable (scan_en),
        .clk_out     (skid0_clock)
    );

    tse_clock_gate u_gate_skid1 (
        .clk_in      (clk_srch),
        .enable      (skid1_load),
        .test_enable (scan_en),
        .clk_out     (skid1_clock)
    );

    always @(posedge skid0_clock) begin
        skid0 <= skid0_shift ? skid1 : read_word;
    end

    always @(posedge skid1_clock) begin
        skid1 <= read_word;
    end

endmodule
