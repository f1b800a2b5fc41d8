module wru_clock_mux (
  input  logic clk_in,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in every mode, so a plain mux is enough
  assign clk_out = test_mode ? test_clk : clk_in;

endmodule
