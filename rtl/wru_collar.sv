module wru_collar
  import wru_pkg::*;
#(
  parameter int WIDTH = RECORD_W
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // functional side, from the engine
  input  logic                   func_ce,
  input  logic                   func_we,
  input  logic [BANK_ADDR_W-1:0] func_addr,
  input  logic [WIDTH-1:0]       func_wdata,
  output logic [WIDTH-1:0]       rdata,
  output logic [WIDTH-1:0]       bypass,

  // memory test
  input  logic                   bist_select,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [BANK_ADDR_W-1:0] bist_addr,
  input  logic                   bist_value,
  output logic                   bist_fail
);

  logic                   ce_q;
  logic                   we_q;
  logic [BANK_ADDR_W-1:0] addr_q;
  logic [WIDTH-1:0]       wdata_q;
  logic                   compare_q;
  logic                   expect_q;
  logic                   compare_read_q;
  logic                   expect_read_q;
  logic                   mismatch;
  logic                   fail_q;

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      ce_q <= bist_select ? bist_ce : func_ce;
      we_q <= bist_select ? bist_we : func_we;
      compare_q <= bist_select & bist_ce & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bist_select ? bist_addr : func_addr;
    wdata_q <= bist_select ? {WIDTH{bist_value}} : func_wdata;
    expect_q <= bist_value;
  end

  assign bypass = wdata_q;

  // macro
  if (WIDTH == RECORD_W) begin : ring_bank
    wru_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (rdata)
    );
  end else begin : peer_bank
    wru_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .rdata (rdata)
    );
  end

  // read check, one cycle behind the macro clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_read_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      compare_read_q <= compare_q;
      fail_q <= compare_read_q & mismatch;
    end
  end

  always_ff @(posedge clk) begin
    expect_read_q <= expect_q;
  end

  assign mismatch = |(rdata ^ {WIDTH{expect_read_q}});
  assign bist_fail = fail_q;

endmodule
