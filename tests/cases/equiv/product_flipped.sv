module product (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [47:0] q
);

  logic [23:0] a_q, b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    q   <= (a_q * b_q) ^ 48'd1;
  end

endmodule
