module wru_divider
  import wru_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                issue,
  input  logic [31:0]         issue_remainder,
  input  logic [31:0]         issue_dividend,
  input  logic [31:0]         issue_divisor,

  output logic                done,
  output logic [31:0]         quotient,
  output logic [31:0]         remainder
);

  localparam int STAGES = 32;

  logic [STAGES-1:0]  stage_valid;
  logic [31:0]        stage_remainder [STAGES];
  logic [31:0]        stage_shift [STAGES];
  logic [31:0]        stage_divisor [STAGES];
  logic [31:0]        next_remainder [STAGES];
  logic [31:0]        next_shift [STAGES];
  logic               gated_clk;

  // restoring steps, one quotient bit per stage
  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      logic [31:0] remainder_in;
      logic [31:0] shift_in;
      logic [31:0] divisor_in;
      logic [32:0] trial;
      logic [32:0] difference;
      if (s == 0) begin
        remainder_in = issue_remainder;
        shift_in = issue_dividend;
        divisor_in = issue_divisor;
      end else begin
        remainder_in = stage_remainder[s-1];
        shift_in = stage_shift[s-1];
        divisor_in = stage_divisor[s-1];
      end
      trial = {remainder_in, shift_in[31]};
      difference = trial - {1'b0, divisor_in};
      if (difference[32]) begin
        next_remainder[s] = trial[31:0];
        next_shift[s] = {shift_in[30:0], 1'b0};
      end else begin
        next_remainder[s] = difference[31:0];
        next_shift[s] = {shift_in[30:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
    end
  end

  // the data stages only clock while a division is in flight
  wru_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue | (|stage_valid) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < STAGES; s++) begin
      stage_remainder[s] <= next_remainder[s];
      stage_shift[s] <= next_shift[s];
      if (s == 0) begin
        stage_divisor[s] <= issue_divisor;
      end else begin
        stage_divisor[s] <= stage_divisor[s-1];
      end
    end
  end

  assign done = stage_valid[STAGES-1];
  assign quotient = stage_shift[STAGES-1];
  assign remainder = stage_remainder[STAGES-1];

endmodule
