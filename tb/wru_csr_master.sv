`timescale 1ns/1ps

module wru_csr_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import wru_tb_log::*;

  // inputs change just after the edge, because a nonblocking write from a task is seen by the design
  // in the same time step
  localparam realtime SKEW = 0.05;

  int unsigned timeout = 2000;
  realtime write_accepted_at;
  realtime write_answered_at;
  realtime read_accepted_at;

  initial begin
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
    awaddr = 0;
    wdata = 0;
    wstrb = 0;
    araddr = 0;
  end

  // returns 0 when a register reset abandons the transfer
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response, output bit completed);
    int unsigned waited;
    bit accepted;
    #(SKEW);
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = data;
    wstrb = strobes;
    bready = 1;
    accepted = 0;
    completed = 0;
    response = 2'bxx;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        #(SKEW);
        awvalid = 0;
        wvalid = 0;
        bready = 0;
        return;
      end
      if (!accepted && awvalid && awready) begin
        accepted = 1;
        write_accepted_at = $realtime;
        #(SKEW);
        awvalid = 0;
        wvalid = 0;
      end else if (accepted && bvalid) begin
        response = bresp;
        completed = 1;
        write_answered_at = $realtime;
        #(SKEW);
        bready = 0;
        return;
      end
      waited++;
      if (waited == timeout) begin
        fail($sformatf("register write to %h not answered", address));
        #(SKEW);
        awvalid = 0;
        wvalid = 0;
        bready = 0;
        return;
      end
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit completed);
    int unsigned waited;
    bit accepted;
    #(SKEW);
    arvalid = 1;
    araddr = address;
    rready = 1;
    accepted = 0;
    completed = 0;
    data = 'x;
    response = 2'bxx;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        #(SKEW);
        arvalid = 0;
        rready = 0;
        return;
      end
      if (!accepted && arvalid && arready) begin
        accepted = 1;
        read_accepted_at = $realtime;
        #(SKEW);
        arvalid = 0;
      end else if (accepted && rvalid) begin
        data = rdata;
        response = rresp;
        completed = 1;
        #(SKEW);
        rready = 0;
        return;
      end
      waited++;
      if (waited == timeout) begin
        fail($sformatf("register read of %h not answered", address));
        #(SKEW);
        arvalid = 0;
        rready = 0;
        return;
      end
    end
  endtask

endmodule
