`timescale 1ns/1ps

module wru_axil_monitor (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [11:0] araddr,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import wru_tb_log::*;

  // reset pipelines need a few cycles to close the port
  localparam int CORE_GRACE = 6;
  localparam int REG_GRACE = 3;

  int unsigned core_low = 0;
  int unsigned reg_low = 0;
  bit write_open = 0;
  bit read_open = 0;
  logic last_aw_wait = 0;
  logic last_w_wait = 0;
  logic last_ar_wait = 0;
  logic last_b_wait = 0;
  logic last_r_wait = 0;
  logic [11:0] last_awaddr;
  logic [35:0] last_w;
  logic [11:0] last_araddr;
  logic [1:0]  last_bresp;
  logic [33:0] last_r;

  always @(posedge clk)
    core_low <= rst_n ? 0 : core_low + 1;

  always @(posedge reg_clk) begin
    automatic bit closed;
    reg_low = reg_rst_n ? 0 : reg_low + 1;
    closed = reg_low >= REG_GRACE || core_low >= CORE_GRACE;

    if (closed)
      assert (!awready && !wready && !arready && !bvalid && !rvalid)
        else fail($sformatf("register port handshake high in reset (aw %0d w %0d ar %0d b %0d r %0d)",
                            awready, wready, arready, bvalid, rvalid));

    if (!reg_rst_n) begin
      write_open = 0;
      read_open = 0;
    end else begin
      // master side stable until accepted
      if (last_aw_wait)
        assert (awvalid && awaddr == last_awaddr) else fail("register AW dropped before awready");
      if (last_w_wait)
        assert (wvalid && {wdata, wstrb} == last_w) else fail("register W dropped before wready");
      if (last_ar_wait)
        assert (arvalid && araddr == last_araddr) else fail("register AR dropped before arready");

      // slave side stable until taken, except when a reset closes the port
      if (last_b_wait && rst_n)
        assert (bvalid && bresp == last_bresp) else fail("register B dropped or changed before bready");
      if (last_r_wait && rst_n)
        assert (rvalid && {rdata, rresp} == last_r) else fail("register R dropped or changed before rready");

      // responses only to accepted requests
      if (bvalid)
        assert (write_open) else fail("register bvalid with no write");
      if (rvalid)
        assert (read_open) else fail("register rvalid with no read");

      // address and data are taken together, one write at a time
      assert ((awvalid && awready) == (wvalid && wready))
        else fail("register write address and data accepted in different cycles");
      if (awvalid && awready) begin
        assert (!write_open) else fail("register write accepted with a response waiting");
        write_open = 1;
      end
      if (bvalid && bready) begin
        write_open = 0;
      end
      if (arvalid && arready) begin
        assert (!read_open) else fail("register read accepted with a response waiting");
        read_open = 1;
      end
      if (rvalid && rready) begin
        read_open = 0;
      end
    end

    last_aw_wait <= reg_rst_n && awvalid && !awready;
    last_w_wait <= reg_rst_n && wvalid && !wready;
    last_ar_wait <= reg_rst_n && arvalid && !arready;
    last_b_wait <= reg_rst_n && bvalid && !bready;
    last_r_wait <= reg_rst_n && rvalid && !rready;
    last_awaddr <= awaddr;
    last_w <= {wdata, wstrb};
    last_araddr <= araddr;
    last_bresp <= bresp;
    last_r <= {rdata, rresp};
  end

endmodule
