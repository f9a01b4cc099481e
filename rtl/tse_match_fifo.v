// Lane match FIFO

`include "tse_defs.vh"

module tse_match_fifo #(
    parameter PREDICATES = `TSE_PREDICATES
) (
    input  wire                  clk_srch,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  win_start,
    output reg                   room,

    input  wire                  in_valid_a,
    input  wire                  in_valid_b,
    input  wire                  in_end,
    input  wire [PREDICATES-1:0] in_hits_a,
    input  wire [PREDICATES-1:0] in_hits_b,
    input  wire [5:0]            in_len_a,
    input  wire [5:0]            in_len_b,
    input  wire [55:0]           in_tlp_a,
    input  wire [55:0]           in_tlp_b,
    input  wire [47:0]           in_ts_a,
    input  wire [47:0]           in_ts_b,

    input  wire                  pop,
    output reg                   match_valid,
    output reg                   match_head,
    output reg                   match_done,
    output reg                   match_tag,
    output reg  [47:0]           match_ts,
    output reg  [PREDICATES-1:0] match_hits,
    output reg  [5:0]            match_len,
    output reg  [55:0]           match_tlp
);

    // Entry is {tlp, len_m1, hits, ts}
    localparam WIDTH = 56 + 6 + PREDICATES + 48;

    // Incoming records
    wire [WIDTH-1:0] record_a = {in_tlp_a, in_len_a, in_hits_a, in_ts_a};
    wire [WIDTH-1:0] record_b = {in_tlp_b, in_len_b, in_hits_b, in_ts_b};

    // Match decision
    wire             match_a = room && in_valid_a && (|in_hits_a);
    wire             match_b = room && in_valid_b && (|in_hits_b);
    wire [WIDTH-1:0] first_in = match_a ? record_a : record_b;

    // Storage
    wire [8*WIDTH-1:0] entries;
    reg  [2:0]       read_pointer;
    reg  [2:0]       write_pointer;
    reg  [3:0]       count;
    reg  [47:0]      watermark;
    reg              decoded;

    wire             pop_taken = pop && (count != 4'd0);
    wire [3:0]       kept = count - {3'd0, pop_taken};
    wire [3:0]       count_next = kept + {3'd0, match_a} + {3'd0, match_b};
    wire [2:0]       read_next = read_pointer + {2'd0, pop_taken};
    wire [WIDTH-1:0] stored_head = entries[read_next * WIDTH +: WIDTH];
    wire [WIDTH-1:0] head_next = (kept != 4'd0) ? stored_head : first_in;
    wire [47:0]      watermark_next = (room && in_valid_b) ? in_ts_b : ((room && in_valid_a) ? in_ts_a : watermark);
    wire             decoded_next = decoded || (room && in_end);

    // Write the first match at the write pointer and a second one behind it
    // The two slots are free while room is high, so they are loaded for every valid
    // record, matched or not. That keeps the predicate compare out of the gate enables.
    wire [2:0]       second_pointer = write_pointer + 3'd1;
    wire             load_first = room && (in_valid_a || in_valid_b);
    wire             load_second = room && in_valid_a && in_valid_b;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_entry
            localparam [2:0] INDEX = k;

            wire             first_here = (write_pointer == INDEX);
            wire             second_here = (second_pointer == INDEX);
            wire             clock;
            reg  [WIDTH-1:0] data;

            tse_clock_gate u_gate_entry (
                .clk_in      (clk_srch),
                .enable      ((load_first && first_here) || (load_second && second_here)),
                .test_enable (scan_en),
                .clk_out     (clock)
            );

            always @(posedge clock) begin
                data <= (first_here && match_a) ? record_a : record_b;
            end

            assign entries[k*WIDTH +: WIDTH] = data;
        end
    endgenerate

    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 4'd0;
            watermark <= 48'd0;
            decoded <= 1'b0;
            room <= 1'b1;
        end else if (win_start) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 4'd0;
            watermark <= 48'd0;
            decoded <= 1'b0;
            room <= 1'b1;
        end else begin
            read_pointer <= read_next;
            write_pointer <= write_pointer + {2'd0, match_a} + {2'd0, match_b};
            count <= count_next;
            watermark <= watermark_next;
            decoded <= decoded_next;
            room <= (count_next <= 4'd6);
        end
    end

    // Show the head, or the watermark while the FIFO is empty
    always @(posedge clk_srch or negedge rst_n) begin
        if (!rst_n) begin
            match_valid <= 1'b0;
            match_head <= 1'b0;
            match_done <= 1'b0;
            match_tag <= 1'b0;
            match_ts <= 48'd0;
            match_hits <= {PREDICATES{1'b0}};
            match_len <= 6'd0;
            match_tlp <= 56'd0;
        end else if (win_start) begin
            match_valid <= 1'b1;
            match_head <= 1'b0;
            match_done <= 1'b0;
            match_tag <= 1'b0;
            match_ts <= 48'd0;
            match_hits <= {PREDICATES{1'b0}};
            match_len <= 6'd0;
            match_tlp <= 56'd0;
        end else if (count_next != 4'd0) begin
            match_head <= 1'b1;
            match_done <= 1'b0;
            match_tag <= match_tag ^ pop_taken;
            match_ts <= head_next[47:0];
            match_hits <= head_next[48 +: PREDICATES];
            match_len <= head_next[48+PREDICATES +: 6];
            match_tlp <= head_next[WIDTH-1 -: 56];
        end else begin
            match_head <= 1'b0;
            match_done <= decoded_next;
            match_tag <= match_tag ^ pop_taken;
            match_ts <= watermark_next;
            match_hits <= {PREDICATES{1'b0}};
            match_len <= 6'd0;
            match_tlp <= 56'd0;
        end
    end

endmodule
