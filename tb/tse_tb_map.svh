// Mancos-TSE register map for the testbench

localparam logic [11:0] ADDR_ID = 12'h000;
localparam logic [11:0] ADDR_PARAM = 12'h004;
localparam logic [11:0] ADDR_CTRL = 12'h008;
localparam logic [11:0] ADDR_LANE_EN = 12'h00C;
localparam logic [11:0] ADDR_STATUS = 12'h010;
localparam logic [11:0] ADDR_PRED_EN = 12'h014;
localparam logic [11:0] ADDR_REPORT_MASK = 12'h018;
localparam logic [11:0] ADDR_MATCH_COUNT = 12'h01C;
localparam logic [11:0] ADDR_RESULT_COUNT = 12'h020;

localparam logic [31:0] ID_VALUE = 32'h4D545345;
localparam logic [31:0] PARAM_VALUE = 32'h0000_0048;
localparam logic [31:0] LANE_EN_RESET = 32'h0000_000F;

localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
localparam logic [31:0] STATUS_DONE = 32'h0000_0002;

// Case file markers written by model/gen_cases.py
localparam logic [31:0] SETUP_MAGIC = 32'h4D540001;
localparam logic [31:0] APB_MAGIC = 32'h4D540002;
localparam int SETUP_CONFIG_AT = 16;
localparam logic [511:0] BEAT_SENTINEL = {64{8'hA5}};
localparam logic [127:0] WORD_SENTINEL = {16{8'h5A}};
