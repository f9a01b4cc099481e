// Masked key predicate

module tse_predicate (
    input  wire        clk_srch,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_write,
    input  wire [2:0]  cfg_word,
    input  wire [31:0] cfg_data,
    input  wire        enable,
    input  wire [71:0] key_a,
    input  wire [71:0] key_b,
    output wire        hit_a,
    output wire        hit_b
);

    reg [71:0] value;
    reg [71:0] mask;

    // Reset-time clock request. VALUE and MASK reset asynchronously; the
    // gate also opens on the clk_srch edges of reset, so that the registers
    // see a clock edge while rst_n is low and are cleared even where rst_n
    // never falls (reset stages that start low, as in a two-state
    // simulation from a random start). The request is a register sampled
    // from rst_n, so that the reset tree stays out of the gate's enable
    // path; the write below stays qualified by cfg_write, so the one open
    // edge after release leaves the registers as they are.
    reg reset_clock;

    always @(posedge clk_srch) begin
        reset_clock <= !rst_n;
    end

    // Clock VALUE and MASK only for a write to this predicate, or in reset
    wire config_clock;

    tse_clock_gate u_gate_config (
        .clk_in      (clk_srch),
        .enable      (cfg_write | reset_clock),
        .test_enable (scan_en),
        .clk_out     (config_clock)
    );

    // Write VALUE and MASK words
    always @(posedge config_clock or negedge rst_n) begin
        if (!rst_n) begin
            value <= 72'd0;
            mask <= 72'd0;
        end else if (cfg_write) begin
            case (cfg_word)
                3'd0: value[31:0] <= cfg_data;
                3'd1: value[63:32] <= cfg_data;
                3'd2: value[71:64] <= cfg_data[7:0];
                3'd3: mask[31:0] <= cfg_data;
                3'd4: mask[63:32] <= cfg_data;
                3'd5: mask[71:64] <= cfg_data[7:0];
                default: ;
            endcase
        end
    end

    // Compare both records
    assign hit_a = enable && (((key_a ^ value) & mask) == 72'd0);
    assign hit_b = enable && (((key_b ^ value) & mask) == 72'd0);

endmodule
