// Koshi-IEX shared definitions

package koshi_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int CLUSTERS = 2;
  localparam int BANKS = 4;
  localparam int TAG_W = 8;
  localparam int DATA_W = 64;
  localparam int UOP_W = 96;
  localparam int PAYLOAD_W = 64;
  localparam int RAM_ADDR_W = 6;
  localparam int RAM_WORDS = 64;
  localparam int MACROS = 12;
  localparam int ROB_W = 8;
  localparam int FUNC_W = 6;
  localparam int STATUS_W = 2;
  localparam int DEPTH_DEFAULT = 30;

  // micro-op header fields
  localparam int UOP_DST_LO = 0;
  localparam int UOP_SRC1_LO = 8;
  localparam int UOP_SRC2_LO = 16;
  localparam int UOP_SRC1_USE = 24;
  localparam int UOP_SRC2_USE = 25;
  localparam int UOP_DST_WRITE = 26;
  localparam int UOP_LOAD = 27;
  localparam int UOP_IMM_USE = 28;

  // payload word, written to the lane's payload macro
  localparam int UOP_PAYLOAD_LO = 32;
  localparam int PL_FUNC_LO = 0;
  localparam int PL_ROB_LO = 8;
  localparam int PL_IMM_LO = 32;
  localparam int PL_IMM_W = 32;

  // function codes
  localparam logic [FUNC_W-1:0] FN_ADD = 6'd0;
  localparam logic [FUNC_W-1:0] FN_SUB = 6'd1;
  localparam logic [FUNC_W-1:0] FN_AND = 6'd2;
  localparam logic [FUNC_W-1:0] FN_OR = 6'd3;
  localparam logic [FUNC_W-1:0] FN_XOR = 6'd4;
  localparam logic [FUNC_W-1:0] FN_SLL = 6'd5;
  localparam logic [FUNC_W-1:0] FN_SRL = 6'd6;
  localparam logic [FUNC_W-1:0] FN_SRA = 6'd7;
  localparam logic [FUNC_W-1:0] FN_SLT = 6'd8;
  localparam logic [FUNC_W-1:0] FN_SLTU = 6'd9;

  // completion status bits
  localparam int ST_OVERFLOW = 0;
  localparam int ST_UNDEFINED = 1;

  // register map
  localparam logic [15:0] RA_CONFIG = 16'h0000;
  localparam logic [15:0] RA_ENTRY_LIMIT = 16'h0004;
  localparam logic [15:0] RA_STATUS = 16'h0008;
  localparam logic [15:0] RA_ERROR_CAUSE = 16'h000C;
  localparam logic [15:0] RA_CNT_CYCLES = 16'h0010;
  localparam logic [15:0] RA_CNT_ISSUE0 = 16'h0014;
  localparam logic [15:0] RA_CNT_ISSUE1 = 16'h0018;
  localparam logic [15:0] RA_CNT_ISSUE2 = 16'h001C;
  localparam logic [15:0] RA_CNT_ISSUE3 = 16'h0020;
  localparam logic [15:0] RA_CNT_REPLAY = 16'h0024;
  localparam logic [15:0] RA_CNT_BANK_CONFLICT = 16'h0028;
  localparam logic [15:0] RA_CNT_LOAD_HOLD = 16'h002C;
  localparam logic [15:0] RA_CNT_PROTOCOL_ERROR = 16'h0030;
  localparam logic [15:0] RA_BIST_CONTROL = 16'h0040;
  localparam logic [15:0] RA_BIST_STATUS = 16'h0044;
  localparam logic [15:0] RA_BIST_SIGNATURE_LO = 16'h0048;
  localparam logic [15:0] RA_BIST_SIGNATURE_HI = 16'h004C;

  // release number in CONFIG [23:16]: major in [7:4], minor in [3:0]
  localparam logic [7:0] RELEASE = 8'h17;

  // error cause bits
  localparam int ERR_NO_CREDIT = 0;
  localparam int ERR_LANE_TWICE = 1;
  localparam int ERR_LOAD_BANK = 2;
  localparam int ERR_KINDS = 3;
  localparam int ERR_UNMAPPED = 3;

  // BIST status bits
  localparam int BS_BUSY = 0;
  localparam int BS_DONE = 1;
  localparam int BS_FAIL = 2;
  localparam int BS_REFUSED = 3;

endpackage
