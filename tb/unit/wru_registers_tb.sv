module wru_registers_tb;
  import wru_pkg::*;

  logic clk;
  logic reg_clk;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  bit   phase = 1'b0;

  // reg_clk rises with every second rising edge of clk
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #1;
      clk = 1'b1;
      phase = ~phase;
      reg_clk = phase;
      #1;
      clk = 1'b0;
    end
  end

  logic        csr_awvalid = 1'b0;
  logic        csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic        csr_wvalid = 1'b0;
  logic        csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic        csr_bvalid;
  logic        csr_bready = 1'b0;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid = 1'b0;
  logic        csr_arready;
  logic [11:0] csr_araddr = '0;
  logic        csr_rvalid;
  logic        csr_rready = 1'b0;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;

  logic                           unit_idle = 1'b1;
  logic                           any_held = 1'b0;
  logic [2:0]                     rows_accepted = '0;
  logic [2:0]                     results_accepted = '0;
  logic [ENGINES*CREDIT_W-1:0]    drop_rows = '0;
  logic [ENGINES-1:0]             overflow = '0;
  logic                           response_error = 1'b0;
  logic [TILES-1:0]               bist_done = '0;
  logic [TILES-1:0]               bist_pass = '0;
  logic [TILES*MACRO_INDEX_W-1:0] bist_fail_macro = '0;
  logic [TILES*BIST_ADDR_W-1:0]   bist_fail_addr = '0;
  logic [CFG_W-1:0]               cfg_query;
  logic [SPILL_ADDR_W-1:0]        cfg_spill_base;
  logic [SPILL_SHIFT_W-1:0]       cfg_spill_shift;
  logic                           spill_commit_pending;
  logic                           bist_start;
  logic                           bist_mode;
  logic                           bist_running;

  wire rst_n_pin = rst_n;
  wire reg_rst_n_pin = reg_rst_n;

  wru_registers dut (.*);

  int errors = 0;
  int checks = 0;
  int bist_starts = 0;

  task automatic check(string name, logic [31:0] actual, logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("ERROR %s: read 0x%08h, expected 0x%08h", name, actual, expected);
    end
  endtask

  // no handshake of the port after the first edge that sees either reset
  bit reset_seen = 1'b0;

  always @(posedge reg_clk) begin
    if (reset_seen && (!rst_n || !reg_rst_n) && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid)) begin
      errors++;
      $display("ERROR register port active in reset at %0t", $time);
    end
    reset_seen <= !rst_n || !reg_rst_n;
  end

  always @(posedge clk) begin
    if (bist_start) bist_starts++;
  end

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    @(posedge reg_clk);
    #0.1;
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = strobe;
    do @(posedge reg_clk); while (!(csr_awready && csr_wready));
    #0.1;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b1;
    do @(posedge reg_clk); while (!csr_bvalid);
    response = csr_bresp;
    #0.1;
    csr_bready = 1'b0;
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge reg_clk);
    #0.1;
    csr_arvalid = 1'b1;
    csr_araddr = address;
    do @(posedge reg_clk); while (!csr_arready);
    #0.1;
    csr_arvalid = 1'b0;
    csr_rready = 1'b1;
    do @(posedge reg_clk); while (!csr_rvalid);
    data = csr_rdata;
    response = csr_rresp;
    #0.1;
    csr_rready = 1'b0;
  endtask

  task automatic expect_read(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    read(address, data, response);
    check({name, " resp"}, 32'(response), 32'(0));
    check(name, data, expected);
  endtask

  task automatic expect_write(string name, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    logic [1:0] response;
    write(address, data, strobe, response);
    check({name, " bresp"}, 32'(response), 32'(expected));
  endtask

  logic [31:0] value;
  logic [1:0]  response;

  initial begin
    repeat (10) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // reset values
    expect_read("ID", 12'h000, 32'h5752_0206);
    expect_read("STATUS", 12'h004, 32'h1);
    expect_read("Q_NTILE", 12'h014, 32'h1);
    expect_read("SPILL_SHIFT", 12'h02C, 32'd20);
    expect_read("ACTIVE_NTILE", 12'h044, 32'h1);
    expect_read("ACTIVE_SPILL_SHIFT", 12'h05C, 32'd20);

    // staging with strobes, active only after commit
    expect_write("Q_FUNCTION", 12'h010, 32'h2, 4'hF, 2'b00);
    expect_write("Q_NTILE", 12'h014, 32'h0000_ABCD, 4'h1, 2'b00);
    expect_write("Q_OFFSETS", 12'h018, 32'h0000_0503, 4'h3, 2'b00);
    expect_write("Q_DEFAULT_HI", 12'h020, 32'hDEAD_BEEF, 4'hF, 2'b00);
    expect_read("Q_NTILE", 12'h014, 32'h0000_00CD);
    expect_read("ACTIVE_FUNCTION", 12'h040, 32'h0);
    expect_write("COMMIT", 12'h030, 32'h1, 4'h1, 2'b00);
    expect_read("ACTIVE_FUNCTION", 12'h040, 32'h2);
    expect_read("ACTIVE_NTILE", 12'h044, 32'h0000_00CD);
    expect_read("ACTIVE_OFFSETS", 12'h048, 32'h0000_0503);
    expect_read("ACTIVE_DEFAULT_HI", 12'h050, 32'hDEAD_BEEF);
    check("cfg_query", 32'(cfg_query[FUNCTION_W + NTILE_W +: 2 * OFFSET_W]), 32'h0503);
    expect_read("COMMIT", 12'h030, 32'h0);

    // outside the map
    read(12'h200, value, response);
    check("unmapped read resp", 32'(response), 32'h2);
    check("unmapped read data", value, 32'h0);
    expect_write("unmapped write", 12'h204, 32'h1, 4'hF, 2'b10);
    expect_write("read-only write", 12'h000, 32'h1, 4'hF, 2'b00);
    expect_read("ID after write", 12'h000, 32'h5752_0206);

    // spill commit waits for held engines
    expect_write("SPILL_BASE_LO", 12'h024, 32'hFFFF_FFFF, 4'hF, 2'b00);
    expect_read("SPILL_BASE_LO", 12'h024, 32'hFFFF_FFE0);
    expect_write("SPILL_BASE_HI", 12'h028, 32'h0000_00A5, 4'hF, 2'b00);
    expect_write("SPILL_SHIFT", 12'h02C, 32'd5, 4'hF, 2'b00);
    any_held = 1'b1;
    expect_write("COMMIT spill", 12'h030, 32'h2, 4'h1, 2'b00);
    expect_read("STATUS pending", 12'h004, 32'h5);
    expect_read("ACTIVE_SPILL_SHIFT pending", 12'h05C, 32'd20);
    expect_write("SPILL_SHIFT after commit", 12'h02C, 32'd31, 4'hF, 2'b00);
    any_held = 1'b0;
    repeat (4) @(posedge clk);
    expect_read("STATUS applied", 12'h004, 32'h1);
    expect_read("ACTIVE_SPILL_SHIFT", 12'h05C, 32'd5);
    expect_read("ACTIVE_SPILL_BASE_HI", 12'h058, 32'h0000_00A5);
    check("cfg_spill_shift clamped", 32'(cfg_spill_shift), 32'd12);
    check("cfg_spill_base", cfg_spill_base[39:8], 32'hA5FF_FFFF);

    // errors and counters
    @(posedge clk);
    #0.1;
    overflow[3] = 1'b1;
    drop_rows[CREDIT_W*3 +: CREDIT_W] = 3'd3;
    drop_rows[CREDIT_W*7 +: CREDIT_W] = 3'd4;
    rows_accepted = 3'd4;
    results_accepted = 3'd2;
    repeat (10) @(posedge clk);
    #0.1;
    overflow = '0;
    drop_rows = '0;
    rows_accepted = '0;
    results_accepted = '0;
    repeat (10) @(posedge clk);
    expect_read("ERROR", 12'h080, 32'h1);
    expect_read("STATUS error", 12'h004, 32'h9);
    expect_read("DROPPED_ROWS", 12'h084, 32'd70);
    expect_read("ROWS_IN", 12'h088, 32'd40);
    expect_read("RESULTS_OUT", 12'h08C, 32'd20);
    @(posedge clk);
    #0.1;
    response_error = 1'b1;
    @(posedge clk);
    #0.1;
    response_error = 1'b0;
    repeat (4) @(posedge clk);
    expect_read("ERROR both", 12'h080, 32'h3);
    expect_write("ERROR clear", 12'h080, 32'h1, 4'h1, 2'b00);
    expect_read("ERROR cleared", 12'h080, 32'h2);

    // memory test refused while busy, accepted when idle
    unit_idle = 1'b0;
    expect_write("BIST_CTRL busy", 12'h100, 32'h3, 4'h1, 2'b00);
    expect_read("BIST_STATUS refused", 12'h104, 32'h8);
    check("no start when busy", bist_starts, 0);
    unit_idle = 1'b1;
    bist_done = '1;
    expect_write("BIST_CTRL", 12'h100, 32'h3, 4'h1, 2'b00);
    check("one start", bist_starts, 1);
    check("bist_mode", 32'(bist_mode), 32'h1);
    expect_read("BIST_CTRL", 12'h100, 32'h2);
    expect_read("BIST_STATUS running", 12'h104, 32'h1);
    expect_read("STATUS running", 12'h004, 32'hB);
    bist_done = '0;
    repeat (20) @(posedge clk);
    expect_read("BIST_STATUS still running", 12'h104, 32'h1);
    #0.1;
    bist_pass = 6'b111101;
    bist_fail_macro[MACRO_INDEX_W*1 +: MACRO_INDEX_W] = 4'd9;
    bist_fail_addr[BIST_ADDR_W*1 +: BIST_ADDR_W] = 8'h5A;
    bist_done = '1;
    repeat (4) @(posedge clk);
    expect_read("BIST_STATUS failed", 12'h104, 32'h2);
    expect_read("BIST_TILE0", 12'h110, 32'h3);
    expect_read("BIST_TILE1", 12'h114, 32'h5A91);
    expect_read("BIST_TILE5", 12'h124, 32'h3);

    // core reset alone keeps staging, clears the active set
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    expect_read("ACTIVE_NTILE after core reset", 12'h044, 32'h1);
    expect_read("Q_NTILE after core reset", 12'h014, 32'h0000_00CD);
    expect_read("ERROR after core reset", 12'h080, 32'h0);

    // register reset alone keeps the active set
    expect_write("COMMIT again", 12'h030, 32'h1, 4'h1, 2'b00);
    @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    expect_read("Q_NTILE after register reset", 12'h014, 32'h1);
    expect_read("ACTIVE_NTILE after register reset", 12'h044, 32'h0000_00CD);

    // a commit accepted just before a core reset is carried out after it
    fork
      expect_write("COMMIT across core reset", 12'h030, 32'h1, 4'h1, 2'b00);
      begin
        @(posedge reg_clk);
        @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
    join
    expect_read("ACTIVE_NTILE after commit across reset", 12'h044, 32'h1);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    if (errors != 0) $error("register bench failed");
    $finish;
  end

endmodule
