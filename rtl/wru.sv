module wru
  import wru_pkg::*;
(
  input  logic                         clk,
  input  logic                         reg_clk,
  input  logic                         rst_n,
  input  logic                         reg_rst_n,

  // row input
  input  logic                         row_valid,
  output logic                         row_ready,
  input  logic [LANES-1:0]             row_mask,
  input  logic [LANES-1:0]             row_start,
  input  logic                         row_end,
  input  logic [LANES*ID_W-1:0]        row_id,
  input  logic [LANES*KEY_W-1:0]       row_key,
  input  logic [LANES*PAYLOAD_W-1:0]   row_payload,

  // result output
  output logic                         res_valid,
  input  logic                         res_ready,
  output logic [LANES-1:0]             res_mask,
  output logic [LANES*RESULT_W-1:0]    res_data,

  // spill master
  input  logic                         spill_aresetn,
  output logic                         spill_awvalid,
  input  logic                         spill_awready,
  output logic [ENGINE_W-1:0]          spill_awid,
  output logic [SPILL_ADDR_W-1:0]      spill_awaddr,
  output logic [7:0]                   spill_awlen,
  output logic [2:0]                   spill_awsize,
  output logic [1:0]                   spill_awburst,
  output logic                         spill_wvalid,
  input  logic                         spill_wready,
  output logic [SPILL_DATA_W-1:0]      spill_wdata,
  output logic [SPILL_DATA_W/8-1:0]    spill_wstrb,
  output logic                         spill_wlast,
  input  logic                         spill_bvalid,
  output logic                         spill_bready,
  input  logic [ENGINE_W-1:0]          spill_bid,
  input  logic [1:0]                   spill_bresp,
  output logic                         spill_arvalid,
  input  logic                         spill_arready,
  output logic [ENGINE_W-1:0]          spill_arid,
  output logic [SPILL_ADDR_W-1:0]      spill_araddr,
  output logic [7:0]                   spill_arlen,
  output logic [2:0]                   spill_arsize,
  output logic [1:0]                   spill_arburst,
  input  logic                         spill_rvalid,
  output logic                         spill_rready,
  input  logic [ENGINE_W-1:0]          spill_rid,
  input  logic [SPILL_DATA_W-1:0]      spill_rdata,
  input  logic [1:0]                   spill_rresp,
  input  logic                         spill_rlast,

  // register port
  input  logic                         csr_awvalid,
  output logic                         csr_awready,
  input  logic [11:0]                  csr_awaddr,
  input  logic                         csr_wvalid,
  output logic                         csr_wready,
  input  logic [31:0]                  csr_wdata,
  input  logic [3:0]                   csr_wstrb,
  output logic                         csr_bvalid,
  input  logic                         csr_bready,
  output logic [1:0]                   csr_bresp,
  input  logic                         csr_arvalid,
  output logic                         csr_arready,
  input  logic [11:0]                  csr_araddr,
  output logic                         csr_rvalid,
  input  logic                         csr_rready,
  output logic [31:0]                  csr_rdata,
  output logic [1:0]                   csr_rresp,

  // test
  input  logic                         test_clk,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

endmodule
