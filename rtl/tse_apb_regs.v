// APB slave
`include "tse_defs.vh"

module tse_apb_regs #(
    parameter PREDICATES = `TSE_PREDICATES
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [11:2] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output reg         req,
    output reg  [9:0]  req_addr,
    output reg         req_write,
    output reg  [31:0] req_wdata,
    input  wire        ack,
    input  wire        search_ready,
    input  wire [31:0] rdata,
    input  wire        err,
    input  wire        irq_level,
    output wire        irq
);

    localparam [31:0] ID_VALUE    = 32'h4D545345;
    localparam [31:0] PARAM_VALUE = {24'd0, 4'd4, PREDICATES[3:0]};

    // Cycles that cover the synchronizer delays in both directions, so that search_ready
    // seen after them tells the state of the search side when req rose
    localparam [2:0] READY_WAIT = 3'd7;

    reg         launch;
    reg  [2:0]  wait_count;

    wire        ack_seen;
    wire        irq_seen;
    reg         irq_pin;
    wire        ready_seen;
    wire        start;
    wire        local_word;
    wire [31:0] local_value;

    // Synchronizers
    tse_sync u_sync_ack (
        .clk (clk),
        .d   (ack),
        .q   (ack_seen)
    );

    tse_sync u_sync_ready (
        .clk (clk),
        .d   (search_ready),
        .q   (ready_seen)
    );

    tse_sync_clear u_sync_irq (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (irq_level),
        .q     (irq_seen)
    );

    // Interrupt pin register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            irq_pin <= 1'b0;
        else
            irq_pin <= irq_seen;
    end

    // Hold the pin low while the APB reset is asserted. The clear alone
    // leaves irq at the register's start value in a simulation where the
    // synchronized reset is low from the start and so never falls.
    assign irq = irq_pin & rst_n;

    // Local words
    // An access starts on psel alone, so that one whose setup phase fell inside the
    // reset synchronizer's release is still answered in its access phase.
    assign start       = apb_psel && !apb_pready;
    assign local_word  = apb_paddr[11:3] == 9'd0;
    assign local_value = apb_paddr[2] ? PARAM_VALUE : ID_VALUE;

    // Request registers
    // Address, direction and data hold while req is high, and the search side reads
    // them only after it has seen req.
    always @(posedge clk) begin
        if (!req && !launch && start && !local_word) begin
            req_addr  <= apb_paddr;
            req_write <= apb_pwrite;
            req_wdata <= apb_pwdata;
        end
    end

    // Access sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch      <= 1'b0;
            wait_count  <= 3'd0;
            req         <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            apb_pready <= 1'b0;

            // Wait for the answer
            // A fall of search_ready seen in the first cycles after req rises may be
            // an older search reset, which the request itself can survive. Later, a low
            // search_ready means that the request can no longer be taken.
            if (req) begin
                if (ack_seen) begin
                    req         <= 1'b0;
                    apb_pready  <= 1'b1;
                    apb_pslverr <= err;
                    apb_prdata  <= err ? 32'd0 : rdata;
                end else if (!ready_seen && wait_count == READY_WAIT) begin
                    req         <= 1'b0;
                    apb_pready  <= 1'b1;
                    apb_pslverr <= 1'b1;
                    apb_prdata  <= 32'd0;
                end else if (wait_count != READY_WAIT) begin
                    wait_count <= wait_count + 3'd1;
                end

            // Raise req once the last handshake has ended and the search side is ready
            end else if (launch) begin
                if (ready_seen && !ack_seen) begin
                    launch     <= 1'b0;
                    req        <= 1'b1;
                    wait_count <= 3'd0;
                end else if (!ready_seen && wait_count == READY_WAIT) begin
                    launch      <= 1'b0;
                    apb_pready  <= 1'b1;
                    apb_pslverr <= 1'b1;
                    apb_prdata  <= 32'd0;
                end else if (!ready_seen) begin
                    wait_count <= wait_count + 3'd1;
                end

            // Answer ID and PARAM at once
            end else if (start && local_word) begin
                apb_pready  <= 1'b1;
                apb_pslverr <= apb_pwrite;
                apb_prdata  <= apb_pwrite ? 32'd0 : local_value;

            // Start a crossing access
            end else if (start) begin
                launch     <= 1'b1;
                wait_count <= 3'd0;
            end
        end
    end

endmodule
