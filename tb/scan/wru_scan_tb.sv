`timescale 1ns / 1ps

module wru_scan_tb;
  import wru_pkg::*;

  logic test_clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // shift clock, 100 MHz; the functional clocks stay low
  always #5 test_clk = ~test_clk;

  wru u_dut (
    .clk           (1'b0),
    .reg_clk       (1'b0),
    .rst_n         (1'b0),
    .reg_rst_n     (1'b0),
    .row_valid     (1'b0),
    .row_ready     (),
    .row_mask      ('0),
    .row_start     ('0),
    .row_end       (1'b0),
    .row_id        ('0),
    .row_key       ('0),
    .row_payload   ('0),
    .res_valid     (),
    .res_ready     (1'b0),
    .res_mask      (),
    .res_data      (),
    .spill_aresetn (1'b0),
    .spill_awvalid (),
    .spill_awready (1'b0),
    .spill_awid    (),
    .spill_awaddr  (),
    .spill_awlen   (),
    .spill_awsize  (),
    .spill_awburst (),
    .spill_wvalid  (),
    .spill_wready  (1'b0),
    .spill_wdata   (),
    .spill_wstrb   (),
    .spill_wlast   (),
    .spill_bvalid  (1'b0),
    .spill_bready  (),
    .spill_bid     ('0),
    .spill_bresp   ('0),
    .spill_arvalid (),
    .spill_arready (1'b0),
    .spill_arid    (),
    .spill_araddr  (),
    .spill_arlen   (),
    .spill_arsize  (),
    .spill_arburst (),
    .spill_rvalid  (1'b0),
    .spill_rready  (),
    .spill_rid     ('0),
    .spill_rdata   ('0),
    .spill_rresp   ('0),
    .spill_rlast   (1'b0),
    .csr_awvalid   (1'b0),
    .csr_awready   (),
    .csr_awaddr    ('0),
    .csr_wvalid    (1'b0),
    .csr_wready    (),
    .csr_wdata     ('0),
    .csr_wstrb     ('0),
    .csr_bvalid    (),
    .csr_bready    (1'b0),
    .csr_bresp     (),
    .csr_arvalid   (1'b0),
    .csr_arready   (),
    .csr_araddr    ('0),
    .csr_rvalid    (),
    .csr_rready    (1'b0),
    .csr_rdata     (),
    .csr_rresp     (),
    .test_clk      (test_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shifter #(
    .CHAINS (SCAN_CHAINS)
  ) u_shifter (
    .clk      (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
