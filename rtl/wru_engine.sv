module wru_engine
  import wru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [ENGINE_W-1:0]           engine_id,

  // rows of this engine, from the tile port register
  input  logic [LANES-1:0]              in_lane_valid,
  input  logic [LANES-1:0]              in_start,
  input  logic [LANES-1:0]              in_last,
  input  logic [LANES*ID_W-1:0]         in_id,
  input  logic [LANES*KEY_W-1:0]        in_key,
  input  logic [LANES*PAYLOAD_W-1:0]    in_payload,
  input  logic                          in_mark_valid,
  input  logic                          in_mark_spill,
  input  logic [CFG_W-1:0]              in_cfg,
  input  logic [SPILL_ADDR_W-1:0]       spill_base,
  input  logic [SPILL_SHIFT_W-1:0]      spill_shift,

  // credits and status
  output logic [CREDIT_W-1:0]           credit,
  output logic                          group_done,
  output logic                          idle,
  output logic [CREDIT_W-1:0]           drop_rows,
  output logic                          overflow,

  // results
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [RESULT_W-1:0]           res_data,

  // spill requests and responses
  output logic                          spill_up_valid,
  input  logic                          spill_up_ready,
  output logic [1:0]                    spill_up_kind,
  output logic [SPILL_ADDR_W-1:0]       spill_up_addr,
  output logic [SPILL_LEN_W-1:0]        spill_up_len,
  output logic [SPILL_DATA_W-1:0]       spill_up_data,
  output logic                          spill_up_last,
  input  logic                          spill_down_valid,
  input  logic                          spill_down_kind,
  input  logic [SPILL_DATA_W-1:0]       spill_down_data,
  input  logic                          spill_down_last,
  input  logic [1:0]                    spill_down_resp,

  // ring banks, through the collars (d-side of the collar registers)
  output logic [BANKS-1:0]              ring_ce,
  output logic [BANKS-1:0]              ring_we,
  output logic [BANKS*BANK_ADDR_W-1:0]  ring_addr,
  output logic [BANKS*RECORD_W-1:0]     ring_wdata,
  input  logic [BANKS*RECORD_W-1:0]     ring_rdata,
  input  logic [BANKS*RECORD_W-1:0]     ring_bypass,

  // peer-end banks, through the collars
  output logic [BANKS-1:0]              peer_ce,
  output logic [BANKS-1:0]              peer_we,
  output logic [BANKS*BANK_ADDR_W-1:0]  peer_addr,
  output logic [BANKS*PEER_W-1:0]       peer_wdata,
  input  logic [BANKS*PEER_W-1:0]       peer_rdata,
  input  logic [BANKS*PEER_W-1:0]       peer_bypass,

  input  logic                          test_mode,
  input  logic                          scan_en
);

endmodule
