`timescale 1ns/1ps

module wru_axi4_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         rvalid,
  input  logic         rready,
  input  logic [3:0]   rid,
  input  logic [255:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast
);

  import wru_tb_log::*;

  // a reset takes up to this many cycles to reach the port
  localparam int GRACE = 6;
  localparam int SETTLE = 8;

  typedef struct {
    int          beats;
    int unsigned epoch;
  } burst_t;

  int unsigned epoch = 0;
  int unsigned low_cycles = 0;
  int unsigned high_cycles = 0;
  int unsigned aw_epoch;
  int unsigned ar_epoch;
  burst_t      write_data[$];
  int          write_beat = 0;
  burst_t      writes_open[16][$];
  burst_t      reads_open[16][$];
  int          read_beat[16];
  int unsigned drained_beats = 0;
  int unsigned drained_responses = 0;

  logic         last_aw_wait;
  logic         last_w_wait;
  logic         last_ar_wait;
  logic         last_b_wait;
  logic         last_r_wait;
  logic [51:0]  last_aw;
  logic [288:0] last_w;
  logic [51:0]  last_ar;
  logic [5:0]   last_b;
  logic [262:0] last_r;

  function automatic bit old_requests_open();
    if (write_data.size() > 0 && write_data[0].epoch < epoch)
      return 1;
    for (int i = 0; i < 16; i++) begin
      if (writes_open[i].size() > 0 && writes_open[i][0].epoch < epoch)
        return 1;
      if (reads_open[i].size() > 0 && reads_open[i][0].epoch < epoch)
        return 1;
    end
    return 0;
  endfunction

  function automatic void check_address(string channel, logic [39:0] address, logic [7:0] length,
                                        logic [2:0] size, logic [1:0] burst);
    assert (size == 3'd5)
      else fail($sformatf("spill %s size %0d, expected 5", channel, size));
    assert (burst == 2'd1)
      else fail($sformatf("spill %s burst type %0d, expected INCR", channel, burst));
    assert (length <= 8'd15)
      else fail($sformatf("spill %s length %0d beats", channel, length + 1));
    assert (address[4:0] == 5'd0)
      else fail($sformatf("spill %s address %h not a multiple of 32", channel, address));
    assert ({1'b0, address[11:0]} + 13'(32 * (int'(length) + 1)) <= 13'h1000)
      else fail($sformatf("spill %s burst at %h of %0d beats crosses 4 KiB", channel, address,
                          length + 1));
  endfunction

  // back to the state at time zero
  function automatic void clear();
    epoch = 0;
    low_cycles = 0;
    high_cycles = 0;
    aw_epoch = 0;
    ar_epoch = 0;
    write_data.delete();
    write_beat = 0;
    for (int i = 0; i < 16; i++) begin
      writes_open[i].delete();
      reads_open[i].delete();
      read_beat[i] = 0;
    end
    drained_beats = 0;
    drained_responses = 0;
  endfunction

  always @(posedge clk) begin
    if (!aresetn) begin
      write_data.delete();
      write_beat = 0;
      for (int i = 0; i < 16; i++) begin
        writes_open[i].delete();
        reads_open[i].delete();
        read_beat[i] = 0;
      end
      last_aw_wait <= 0;
      last_w_wait <= 0;
      last_ar_wait <= 0;
      last_b_wait <= 0;
      last_r_wait <= 0;
    end else begin
      automatic bit in_reset = !rst_n && low_cycles >= GRACE;

      // core reset epochs
      if (!rst_n) begin
        if (low_cycles == 0)
          epoch++;
        low_cycles++;
        high_cycles = 0;
      end else begin
        low_cycles = 0;
        high_cycles++;
      end

      // valid held and payload stable until accepted
      if (last_aw_wait)
        assert (awvalid && {awid, awaddr, awlen} == last_aw)
          else fail("spill AW changed or dropped before awready");
      if (last_w_wait)
        assert (wvalid && {wdata, wstrb, wlast} == last_w)
          else fail("spill W changed or dropped before wready");
      if (last_ar_wait)
        assert (arvalid && {arid, araddr, arlen} == last_ar)
          else fail("spill AR changed or dropped before arready");
      if (last_b_wait)
        assert (bvalid && {bid, bresp} == last_b)
          else fail("fabric B changed or dropped before bready");
      if (last_r_wait)
        assert (rvalid && {rid, rdata, rresp, rlast} == last_r)
          else fail("fabric R changed or dropped before rready");

      // a request that first shows during the drain is a new address
      if (awvalid && !last_aw_wait)
        aw_epoch = epoch;
      if (arvalid && !last_ar_wait)
        ar_epoch = epoch;

      // write address
      if (awvalid && awready) begin
        check_address("AW", awaddr, awlen, awsize, awburst);
        assert (!(in_reset && aw_epoch == epoch))
          else fail("spill AW issued while the core is in reset");
        if (aw_epoch == epoch && epoch > 0)
          assert (!old_requests_open())
            else fail("spill AW issued before every request from before the core reset completed");
        write_data.push_back('{beats: int'(awlen) + 1, epoch: epoch});
        writes_open[awid].push_back('{beats: int'(awlen) + 1, epoch: epoch});
      end

      // write data
      if (wvalid && wready) begin
        if (write_data.size() == 0) begin
          fail("spill W beat with no write address before it");
        end else begin
          if (write_data[0].epoch < epoch) begin
            assert (wstrb == '0 || wstrb == '1)
              else fail($sformatf("spill W strobes %h while draining", wstrb));
            drained_beats++;
          end else begin
            assert (wstrb == '1)
              else fail($sformatf("spill W strobes %h outside a drain", wstrb));
          end
          write_beat++;
          assert (wlast == (write_beat == write_data[0].beats))
            else fail($sformatf("spill wlast %0d on beat %0d of %0d", wlast, write_beat,
                                write_data[0].beats));
          if (write_beat == write_data[0].beats) begin
            void'(write_data.pop_front());
            write_beat = 0;
          end
        end
      end

      // write response
      if (bvalid && bready) begin
        if (writes_open[bid].size() == 0) begin
          fail($sformatf("spill B for ID %0d with no open write", bid));
        end else begin
          if (writes_open[bid][0].epoch < epoch)
            drained_responses++;
          void'(writes_open[bid].pop_front());
        end
      end

      // read address
      if (arvalid && arready) begin
        check_address("AR", araddr, arlen, arsize, arburst);
        assert (!(in_reset && ar_epoch == epoch))
          else fail("spill AR issued while the core is in reset");
        if (ar_epoch == epoch && epoch > 0)
          assert (!old_requests_open())
            else fail("spill AR issued before every request from before the core reset completed");
        reads_open[arid].push_back('{beats: int'(arlen) + 1, epoch: epoch});
      end

      // read data
      if (rvalid && rready) begin
        if (reads_open[rid].size() == 0) begin
          fail($sformatf("spill R for ID %0d with no open read", rid));
        end else begin
          read_beat[rid]++;
          assert (rlast == (read_beat[rid] == reads_open[rid][0].beats))
            else fail($sformatf("spill rlast %0d on beat %0d of %0d", rlast, read_beat[rid],
                                reads_open[rid][0].beats));
          if (read_beat[rid] == reads_open[rid][0].beats) begin
            if (reads_open[rid][0].epoch < epoch)
              drained_responses++;
            void'(reads_open[rid].pop_front());
            read_beat[rid] = 0;
          end
        end
      end

      // responses are always taken
      if (bvalid)
        assert (bready) else fail("spill bready low with a write response offered");
      if (rvalid)
        assert (rready) else fail("spill rready low with read data offered");
      if (rst_n && high_cycles > SETTLE)
        assert (bready && rready) else fail("spill bready or rready low out of reset");

      last_aw_wait <= awvalid && !awready;
      last_w_wait <= wvalid && !wready;
      last_ar_wait <= arvalid && !arready;
      last_b_wait <= bvalid && !bready;
      last_r_wait <= rvalid && !rready;
      last_aw <= {awid, awaddr, awlen};
      last_w <= {wdata, wstrb, wlast};
      last_ar <= {arid, araddr, arlen};
      last_b <= {bid, bresp};
      last_r <= {rid, rdata, rresp, rlast};
    end
  end

endmodule
