module wru_spine_stage #(
  parameter int CONTROL_W = 1,
  parameter int DATA_W = 1,
  parameter logic [CONTROL_W-1:0] CONTROL_RESET = '0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [CONTROL_W-1:0] control_in,
  input  logic [DATA_W-1:0]    data_in,
  output logic [CONTROL_W-1:0] control_out,
  output logic [DATA_W-1:0]    data_out
);

  // valids and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_out <= CONTROL_RESET;
    end else begin
      control_out <= control_in;
    end
  end

  // payload, qualified by the control bits
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
