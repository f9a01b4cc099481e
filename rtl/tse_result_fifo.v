// Result FIFO
module tse_result_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [127:0] in_data,
    output reg          out_valid,
    output reg  [127:0] out_data,
    input  wire         out_ready,
    output wire [4:0]   level_next
);

    // The output register is the sixteenth entry
    localparam [3:0] LAST_SLOT = 4'd14;

    wire [15*128-1:0] store;
    reg  [3:0]   wr_ptr;
    reg  [3:0]   rd_ptr;
    reg  [3:0]   stored;

    wire         pop;
    wire         head_free;
    wire         from_store;
    wire         bypass;
    wire         to_store;
    wire         out_valid_next;
    wire [3:0]   stored_next;

    // Route each word to the output register or the store
    assign pop        = out_valid && out_ready;
    assign head_free  = !out_valid || pop;
    assign from_store = head_free && (stored != 4'd0);
    assign bypass     = head_free && (stored == 4'd0) && in_valid;
    assign to_store   = in_valid && !bypass;

    assign out_valid_next = from_store || bypass || (out_valid && !pop);
    assign stored_next    = stored + {3'd0, to_store} - {3'd0, from_store};
    assign level_next     = {1'b0, stored_next} + {4'd0, out_valid_next};

    // Pointers and fill level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= 4'd0;
            rd_ptr <= 4'd0;
            stored <= 4'd0;
        end else begin
            if (to_store)
                wr_ptr <= (wr_ptr == LAST_SLOT) ? 4'd0 : wr_ptr + 4'd1;
            if (from_store)
                rd_ptr <= (rd_ptr == LAST_SLOT) ? 4'd0 : rd_ptr + 4'd1;
            stored <= stored_next;
        end
    end

    // Store
    // Every incoming word is written at the write pointer, also when it bypasses the store.
    // That slot is free then, and match_ready stays out of the gate enables.
    genvar k;
    generate
        for (k = 0; k <= LAST_SLOT; k = k + 1) begin : g_entry
            localparam [3:0] INDEX = k;

            wire        clock;
            reg [127:0] data;

            tse_clock_gate u_gate_entry (
                .clk_in      (clk),
                .enable      (in_valid && (wr_ptr == INDEX)),
                .test_enable (scan_en),
                .clk_out     (clock)
            );

            always @(posedge clock) begin
                data <= in_data;
            end

            assign store[k*128 +: 128] = data;
        end
    endgenerate

    // Output register at the match port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= 128'd0;
        end else begin
            out_valid <= out_valid_next;
            if (from_store)
                out_data <= store[rd_ptr * 128 +: 128];
            else if (bypass)
                out_data <= in_data;
        end
    end

    // Overflow check
    a_no_overflow: assert property (@(posedge clk) disable iff (test_mode || !rst_n)
        !(to_store && stored == 4'd15 && !from_store));

endmodule
