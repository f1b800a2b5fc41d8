module wru_tile
  import wru_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // rows from the distributor
  input  logic                            dist_valid,
  input  logic [LANES-1:0]                dist_lane_valid,
  input  logic [LANES-1:0]                dist_start,
  input  logic [LANES-1:0]                dist_last,
  input  logic [LANES*ENGINE_W-1:0]       dist_engine,
  input  logic [LANES*ID_W-1:0]           dist_id,
  input  logic [LANES*KEY_W-1:0]          dist_key,
  input  logic [LANES*PAYLOAD_W-1:0]      dist_payload,
  input  logic                            dist_mark_valid,
  input  logic                            dist_mark_spill,
  input  logic [ENGINE_W-1:0]             dist_mark_engine,
  output logic [ENGINES_PER_TILE*CREDIT_W-1:0] dist_credit,
  output logic [ENGINES_PER_TILE-1:0]     dist_group_done,
  output logic                            dist_idle,

  // configuration
  input  logic [TILE_W-1:0]               cfg_tile,
  input  logic [CFG_W-1:0]                cfg_query,
  input  logic [SPILL_ADDR_W-1:0]         cfg_spill_base,
  input  logic [SPILL_SHIFT_W-1:0]        cfg_spill_shift,

  // results to the merger
  output logic                            merge_valid,
  output logic [RESULT_W-1:0]             merge_data,
  input  logic                            merge_credit,

  // spill channel
  output logic                            spill_up_valid,
  output logic [1:0]                      spill_up_kind,
  output logic [ENGINE_W-1:0]             spill_up_engine,
  output logic [SPILL_ADDR_W-1:0]         spill_up_addr,
  output logic [SPILL_LEN_W-1:0]          spill_up_len,
  output logic [SPILL_DATA_W-1:0]         spill_up_data,
  output logic                            spill_up_last,
  input  logic                            spill_up_credit,
  input  logic                            spill_down_valid,
  input  logic                            spill_down_kind,
  input  logic [ENGINE_W-1:0]             spill_down_engine,
  input  logic [SPILL_DATA_W-1:0]         spill_down_data,
  input  logic                            spill_down_last,
  input  logic [1:0]                      spill_down_resp,
  output logic [ENGINES_PER_TILE*CREDIT_W-1:0] spill_drop_rows,
  output logic [ENGINES_PER_TILE-1:0]     spill_overflow,

  // memory test
  input  logic                            bist_start,
  input  logic                            bist_mode,
  output logic                            bist_done,
  output logic                            bist_pass,
  output logic [MACRO_INDEX_W-1:0]        bist_fail_macro,
  output logic [BIST_ADDR_W-1:0]          bist_fail_addr,

  // test
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]     scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]     scan_out
);

endmodule
