// Lane SRAM bank

module tse_sram_bank (
    input  wire         clk_srch,
    input  wire         test_mode,
    input  wire         wr_en,
    input  wire         wr_half,
    input  wire [8:0]   wr_addr,
    input  wire [127:0] wr_data,
    input  wire         rd_en,
    input  wire         rd_half,
    input  wire [8:0]   rd_addr,
    output wire [63:0]  dout0,
    output wire [63:0]  dout1,
    output wire [63:0]  dout2,
    output wire [63:0]  dout3
);

    // Decode the access of each half
    wire write0 = wr_en & ~wr_half;
    wire write1 = wr_en & wr_half;
    wire read0 = rd_en & ~rd_half;
    wire read1 = rd_en & rd_half;

    // Select the address of each half
    wire [8:0] addr0 = write0 ? wr_addr : rd_addr;
    wire [8:0] addr1 = write1 ? wr_addr : rd_addr;

    // Half 0, bits 63:0
    tse_sram_512x64 u_sram0 (
        .clk       (clk_srch),
        .test_mode (test_mode),
        .men       (write0 | read0),
        .wen       (write0),
        .ren       (read0),
        .addr      (addr0),
        .din       (wr_data[63:0]),
        .dout      (dout0)
    );

    // Half 0, bits 127:64
    tse_sram_512x64 u_sram1 (
        .clk       (clk_srch),
        .test_mode (test_mode),
        .men       (write0 | read0),
        .wen       (write0),
        .ren       (read0),
        .addr      (addr0),
        .din       (wr_data[127:64]),
        .dout      (dout1)
    );

    // Half 1, bits 63:0
    tse_sram_512x64 u_sram2 (
        .clk       (clk_srch),
        .test_mode (test_mode),
        .men       (write1 | read1),
        .wen       (write1),
        .ren       (read1),
        .addr      (addr1),
        .din       (wr_data[63:0]),
        .dout      (dout2)
    );

    // Half 1, bits 127:64
    tse_sram_512x64 u_sram3 (
        .clk       (clk_srch),
        .test_mode (test_mode),
        .men       (write1 | read1),
        .wen       (write1),
        .ren       (read1),
        .addr      (addr1),
        .din       (wr_data[127:64]),
        .dout      (dout3)
    );

endmodule
