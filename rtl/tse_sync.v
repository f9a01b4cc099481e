// Two-flop synchronizer
module tse_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg stage1;
    reg stage2;

    // Leave both stages without reset so that the output follows the line through a reset
    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
