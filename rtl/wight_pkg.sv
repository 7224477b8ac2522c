// Shared encodings of the array
package wight_pkg;

  // link word
  localparam int LINK_WIDTH = 17;
  localparam int DATA_WIDTH = 16;
  localparam int VALID_BIT = 16;

  // elements and sets
  localparam int NUM_ELEMENTS = 6;
  localparam int NUM_PAIRS = 3;
  localparam int NUM_TILES = 8;
  localparam int NUM_COLUMNS = 4;
  localparam int ACC_WIDTH = 40;

  // Contexts per element, set from the first synthesis to bring the tile nearest its
  // planned size (2 to 8 accepted)
  localparam int CONTEXTS_PER_ELEMENT = 8;

  // operation codes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_PASS = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_SUB = 4'd3;
  localparam logic [3:0] OP_AND = 4'd4;
  localparam logic [3:0] OP_OR = 4'd5;
  localparam logic [3:0] OP_XOR = 4'd6;
  localparam logic [3:0] OP_MAX = 4'd7;
  localparam logic [3:0] OP_MIN = 4'd8;
  localparam logic [3:0] OP_MULADD = 4'd9;
  localparam logic [3:0] OP_MULACC = 4'd10;
  localparam logic [3:0] OP_MUL = 4'd11;

  // set modes
  localparam logic [1:0] MODE_SIMPLEX = 2'd0;
  localparam logic [1:0] MODE_DUPLEX = 2'd1;
  localparam logic [1:0] MODE_TRIPLEX = 2'd2;

  // switch sources
  localparam logic [3:0] SRC_RESULT0 = 4'd0;
  localparam logic [3:0] SRC_FWD0 = 4'd6;
  localparam logic [3:0] SRC_N = 4'd12;
  localparam logic [3:0] SRC_E = 4'd13;
  localparam logic [3:0] SRC_S = 4'd14;
  localparam logic [3:0] SRC_W = 4'd15;

  // switch outputs
  localparam int NUM_SOURCES = 16;
  localparam int NUM_OUTPUTS = 16;
  localparam int OUT_N = 12;
  localparam int OUT_E = 13;
  localparam int OUT_S = 14;
  localparam int OUT_W = 15;

  // element record
  localparam int ELEM_RECORD_WIDTH = 36;
  localparam int ER_OP_LSB = 0;
  localparam int ER_COEF_LSB = 4;
  localparam int ER_SHIFT_LSB = 20;
  localparam int ER_ROUND_BIT = 25;
  localparam int ER_SEL_A_LSB = 26;
  localparam int ER_SEL_B_LSB = 30;
  localparam int ER_B_ZERO_BIT = 34;
  localparam int ER_EN_BIT = 35;

  // tile record
  localparam int TILE_RECORD_WIDTH = 22;
  localparam int TR_MODE_LSB = 0;
  localparam int TR_SEL_N_LSB = 2;
  localparam int TR_EN_N_BIT = 6;
  localparam int TR_SEL_E_LSB = 7;
  localparam int TR_EN_E_BIT = 11;
  localparam int TR_SEL_S_LSB = 12;
  localparam int TR_EN_S_BIT = 16;
  localparam int TR_SEL_W_LSB = 17;
  localparam int TR_EN_W_BIT = 21;

  // context words and the cfg port
  localparam int CTX_WORD_WIDTH = 120;
  localparam int SRAM_WORD_WIDTH = 128;
  localparam int CFG_ADDR_WIDTH = 7;
  localparam int CFG_DATA_WIDTH = 32;
  localparam logic [1:0] PART_LOW = 2'd0;
  localparam logic [1:0] PART_HIGH = 2'd1;
  localparam logic [1:0] PART_TILE = 2'd2;
  localparam logic [1:0] PART_COMMAND = 2'd3;
  localparam logic [1:0] CMD_TRACKER_CLEAR = 2'd0;
  localparam logic [1:0] CMD_DATAPATH_CLEAR = 2'd1;

  // sequencer states
  localparam logic [2:0] SEQ_OFF = 3'd0;
  localparam logic [2:0] SEQ_POWER_UP = 3'd1;
  localparam logic [2:0] SEQ_RESET = 3'd2;
  localparam logic [2:0] SEQ_LOAD = 3'd3;
  localparam logic [2:0] SEQ_RUN = 3'd4;
  localparam logic [2:0] SEQ_DRAIN = 3'd5;
  localparam logic [2:0] SEQ_CLAMP = 3'd6;

  // timing of the sequencer and health table, in clk_core cycles
  localparam int SETTLE_CYCLES = 64;
  localparam int TILE_RESET_CYCLES = 16;
  localparam int HOLD_OFF_CYCLES = 256;
  localparam int DRAIN_LIMIT_CYCLES = 4096;
  localparam int SWITCH_WAIT_CYCLES = 4;
  localparam int CORE_READY_DELAY = 16;
  localparam int SCRUB_INTERVAL = 64;
  localparam int REWRITE_INTERVAL = 64;

  // stream path depths
  localparam int INPUT_BUFFER_DEPTH = 4;
  localparam int INPUT_LANE_STAGES = 3;
  localparam int RETURN_LANE_STAGES = 8;
  localparam int LANE_FIFO_DEPTH = 16;
  localparam int TLAST_FIFO_DEPTH = 128;

  // scan
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;

  // register map, byte addresses
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_HSTATUS = 16'h004;
  localparam logic [15:0] REG_CTRL = 16'h010;
  localparam logic [15:0] REG_CMD = 16'h014;
  localparam logic [15:0] REG_THRESHOLD = 16'h018;
  localparam logic [15:0] REG_STATUS = 16'h01C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h020;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h024;
  localparam logic [15:0] REG_DROPPED = 16'h028;
  localparam logic [15:0] REG_BROKEN = 16'h02C;
  localparam logic [15:0] REG_SUSPECT = 16'h030;
  localparam logic [15:0] REG_ECC_CORR = 16'h034;
  localparam logic [15:0] REG_ECC_UNCORR = 16'h038;
  localparam logic [15:0] REG_HEALTH0 = 16'h03C;
  localparam logic [15:0] REG_HEALTH1 = 16'h040;
  localparam logic [15:0] REG_PAIR_ALARM = 16'h044;
  localparam logic [15:0] REG_UNCHECKED = 16'h048;
  localparam logic [15:0] REG_BIST_STATUS = 16'h04C;
  localparam logic [15:0] REG_STRIKES0 = 16'h050;
  localparam logic [15:0] REG_STRIKES1 = 16'h054;
  localparam logic [15:0] REG_MEM_ADDR = 16'h060;
  localparam logic [15:0] REG_MEM_CMD = 16'h064;
  localparam logic [15:0] REG_MEM_STATUS = 16'h068;
  localparam logic [15:0] REG_MEM_DATA0 = 16'h070;
  localparam logic [15:0] REG_MEM_DATA1 = 16'h074;
  localparam logic [15:0] REG_MEM_DATA2 = 16'h078;
  localparam logic [15:0] REG_MEM_DATA3 = 16'h07C;
  localparam logic [31:0] ID_VALUE = 32'h5747_0100;

  // interrupt causes
  localparam int IRQ_MISMATCH = 0;
  localparam int IRQ_SET_LOST = 1;
  localparam int IRQ_PAIR_ALARM = 2;
  localparam int IRQ_ECC_UNCORR = 3;
  localparam int IRQ_CUT = 4;
  localparam int IRQ_DRAIN_DONE = 5;
  localparam int IRQ_BIST_DONE = 6;
  localparam int IRQ_LOAD_WAIT = 7;
  localparam int IRQ_DEMOTED = 8;
  localparam int IRQ_BROKEN = 9;
  localparam int NUM_IRQ = 10;

endpackage
