`timescale 1ns / 1ps

module wru_xcheck_tb;
  import wru_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 48;
  localparam int OUTPUTS = 12;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic spill_aresetn = 1'b0;

  logic row_ready;
  logic res_valid;
  logic spill_awvalid;
  logic spill_wvalid;
  logic spill_bready;
  logic spill_arvalid;
  logic spill_rready;
  logic csr_awready;
  logic csr_wready;
  logic csr_bvalid;
  logic csr_arready;
  logic csr_rvalid;

  // reg_clk is clk divided by two, both set in one process so that their
  // rising edges fall in the same step
  initial begin
    forever begin
      #5;
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #5;
      clk = 1'b0;
    end
  end

  // idle inputs at fixed values, every ready high
  wru u_dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .row_valid     (1'b0),
    .row_ready     (row_ready),
    .row_mask      ('0),
    .row_start     ('0),
    .row_end       (1'b0),
    .row_id        ('0),
    .row_key       ('0),
    .row_payload   ('0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_mask      (),
    .res_data      (),
    .spill_aresetn (spill_aresetn),
    .spill_awvalid (spill_awvalid),
    .spill_awready (1'b1),
    .spill_awid    (),
    .spill_awaddr  (),
    .spill_awlen   (),
    .spill_awsize  (),
    .spill_awburst (),
    .spill_wvalid  (spill_wvalid),
    .spill_wready  (1'b1),
    .spill_wdata   (),
    .spill_wstrb   (),
    .spill_wlast   (),
    .spill_bvalid  (1'b0),
    .spill_bready  (spill_bready),
    .spill_bid     ('0),
    .spill_bresp   ('0),
    .spill_arvalid (spill_arvalid),
    .spill_arready (1'b1),
    .spill_arid    (),
    .spill_araddr  (),
    .spill_arlen   (),
    .spill_arsize  (),
    .spill_arburst (),
    .spill_rvalid  (1'b0),
    .spill_rready  (spill_rready),
    .spill_rid     ('0),
    .spill_rdata   ('0),
    .spill_rresp   ('0),
    .spill_rlast   (1'b0),
    .csr_awvalid   (1'b0),
    .csr_awready   (csr_awready),
    .csr_awaddr    ('0),
    .csr_wvalid    (1'b0),
    .csr_wready    (csr_wready),
    .csr_wdata     ('0),
    .csr_wstrb     ('0),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (1'b1),
    .csr_bresp     (),
    .csr_arvalid   (1'b0),
    .csr_arready   (csr_arready),
    .csr_araddr    ('0),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (1'b1),
    .csr_rdata     (),
    .csr_rresp     (),
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  string names[OUTPUTS] = '{"row_ready", "res_valid", "spill_awvalid", "spill_wvalid", "spill_bready",
                            "spill_arvalid", "spill_rready", "csr_awready", "csr_wready", "csr_bvalid",
                            "csr_arready", "csr_rvalid"};
  int unknown[OUTPUTS];
  int first_unknown[OUTPUTS];

  function automatic logic [OUTPUTS-1:0] unknown_now();
    return {$isunknown(csr_rvalid), $isunknown(csr_arready), $isunknown(csr_bvalid), $isunknown(csr_wready),
            $isunknown(csr_awready), $isunknown(spill_rready), $isunknown(spill_arvalid), $isunknown(spill_bready),
            $isunknown(spill_wvalid), $isunknown(spill_awvalid), $isunknown(res_valid), $isunknown(row_ready)};
  endfunction

  initial begin
    int failed;
    int unknown_at_start;
    failed = 0;

    // from an all-X start, so every register output should be unknown
    // before the first edge
    #1;
    unknown_at_start = $countones(unknown_now());
    $display("%0d of %0d control outputs unknown before the resets take effect", unknown_at_start, OUTPUTS);
    if (unknown_at_start == 0) begin
      $display("the start state is not unknown: FAIL");
      failed++;
    end

    // 16 core cycles hold eight register cycles
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    spill_aresetn <= 1'b1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      logic [OUTPUTS-1:0] now;
      @(negedge clk);
      now = unknown_now();
      for (int index = 0; index < OUTPUTS; index++) begin
        if (now[index]) begin
          if (unknown[index] == 0) first_unknown[index] = cycle;
          unknown[index]++;
        end
      end
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("%s known in all %0d cycles after reset: ok", names[index], RUN_CYCLES);
      end else begin
        $display("%s X or Z in %0d of %0d cycles after reset, first in cycle %0d: FAIL", names[index],
                 unknown[index], RUN_CYCLES, first_unknown[index]);
        failed++;
      end
    end
    if (failed == 0) $display("x check: %0d control outputs known after reset", OUTPUTS);
    else $error("x check: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    $finish;
  end

endmodule
