// Mancos-TSE register map for the testbench

`include "tse_defs.vh"

// Predicates per lane, as the RTL is built
localparam int PREDICATES = `TSE_PREDICATES;

localparam logic [11:0] ADDR_ID = 12'h000;
localparam logic [11:0] ADDR_PARAM = 12'h004;
localparam logic [11:0] ADDR_CTRL = 12'h008;
localparam logic [11:0] ADDR_LANE_EN = 12'h00C;
localparam logic [11:0] ADDR_STATUS = 12'h010;
localparam logic [11:0] ADDR_PRED_EN = 12'h014;
localparam logic [11:0] ADDR_REPORT_MASK = 12'h018;
localparam logic [11:0] ADDR_MATCH_COUNT = 12'h01C;
localparam logic [11:0] ADDR_RESULT_COUNT = 12'h020;
localparam logic [11:0] ADDR_IRQ_STATUS = 12'h024;
localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h028;
localparam logic [11:0] ADDR_PRED_BASE = 12'h100;
localparam int PRED_STRIDE = 32;
localparam int PRED_WORDS = 6;

localparam logic [31:0] ID_VALUE = 32'h4D545345;
localparam logic [31:0] PARAM_VALUE = {24'd0, 4'd4, 4'(PREDICATES)};
localparam logic [31:0] LANE_EN_RESET = 32'h0000_000F;

localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
localparam logic [31:0] STATUS_DONE = 32'h0000_0002;
localparam int STATUS_ERROR_SHIFT = 6;

// Interrupt causes: DONE in bit 0, lane k's format error in bit 1 + k
localparam logic [31:0] IRQ_DONE = 32'h0000_0001;
localparam int IRQ_ERROR_SHIFT = 1;
localparam logic [31:0] IRQ_MASK = 32'h0000_001F;

// Case file markers written by model/gen_cases.py
localparam logic [31:0] SETUP_MAGIC = 32'h4D540001;
localparam logic [31:0] APB_MAGIC = 32'h4D540002;
localparam int SETUP_PREDICATES_AT = 10;
localparam int SETUP_CONFIG_AT = 16;
localparam logic [511:0] BEAT_SENTINEL = {64{8'hA5}};
localparam logic [127:0] WORD_SENTINEL = {16{8'h5A}};
