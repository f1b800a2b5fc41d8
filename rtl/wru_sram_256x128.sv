module wru_sram_256x128
  import wru_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [BANK_ADDR_W-1:0] addr,
  input  logic [RECORD_W-1:0]    wdata,
  output logic [RECORD_W-1:0]    rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
