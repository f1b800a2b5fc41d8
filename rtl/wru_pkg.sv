package wru_pkg;

  // unit size
  localparam int ENGINES_PER_TILE = 2;
  localparam int TILES = 6;
  localparam int ENGINES = TILES * ENGINES_PER_TILE;
  localparam int ENGINE_W = 4;
  localparam int TILE_W = 3;
  localparam int LANES = 4;

  // row and result fields
  localparam int ID_W = 32;
  localparam int KEY_W = 64;
  localparam int PAYLOAD_W = 64;
  localparam int RANK_W = 32;
  localparam int VALUE_W = 32;
  localparam int RECORD_W = ID_W + PAYLOAD_W + RANK_W;
  localparam int RESULT_W = ID_W + VALUE_W + 2 * PAYLOAD_W;

  // ring and peer-end store
  localparam int BANKS = 4;
  localparam int BANK_DEPTH = 256;
  localparam int BANK_ADDR_W = 8;
  localparam int RING_SLOTS = BANKS * BANK_DEPTH;
  localparam int POS_W = 32;
  localparam int PEER_W = 32;
  localparam int MACROS_PER_ENGINE = 2 * BANKS;
  localparam int MACROS_PER_TILE = ENGINES_PER_TILE * MACROS_PER_ENGINE;
  localparam int MACRO_INDEX_W = 4;
  localparam int DESCRIPTORS = 8;

  // credits returned by an engine in one cycle (freed ring slots)
  localparam int CREDIT_W = 3;

  // query configuration
  localparam int FUNCTION_W = 2;
  localparam int NTILE_W = 16;
  localparam int OFFSET_W = 8;
  localparam int CFG_W = FUNCTION_W + NTILE_W + 2 * OFFSET_W + PAYLOAD_W;

  localparam logic [FUNCTION_W-1:0] FUNCTION_NTILE = 2'd0;
  localparam logic [FUNCTION_W-1:0] FUNCTION_PERCENT_RANK = 2'd1;
  localparam logic [FUNCTION_W-1:0] FUNCTION_CUME_DIST = 2'd2;

  // spill addressing
  localparam int SPILL_ADDR_W = 40;
  localparam int SPILL_DATA_W = 256;
  localparam int SPILL_LEN_W = 4;
  localparam int SPILL_SHIFT_W = 5;
  localparam int SPILL_SHIFT_MIN = 12;
  localparam int SPILL_SHIFT_MAX = 30;

  // tile spill channel beat kinds
  localparam logic [1:0] SPILL_UP_WRITE_ADDR = 2'd0;
  localparam logic [1:0] SPILL_UP_WRITE_DATA = 2'd1;
  localparam logic [1:0] SPILL_UP_READ_ADDR = 2'd2;
  localparam logic SPILL_DOWN_READ_DATA = 1'b0;
  localparam logic SPILL_DOWN_WRITE_RESP = 1'b1;
  localparam int SPILL_UP_CREDITS = 4;

  // result lane credits between a tile and the merger, for a loop of eight cycles
  localparam int MERGE_CREDITS = 6;

  // scan
  localparam int SCAN_CHAINS = 64;
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = SCAN_CHAINS - TILES * TILE_SCAN_CHAINS;

  // bist
  localparam int BIST_ADDR_W = 8;

endpackage
