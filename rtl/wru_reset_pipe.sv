module wru_reset_pipe #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic hold,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage_q;

  // the chain is its own reset, so it carries no reset term
  always_ff @(posedge clk) begin
    stage_q[0] <= rst_n_in;
    for (int i = 1; i < STAGES - 1; i++) begin
      stage_q[i] <= stage_q[i-1];
    end
    stage_q[STAGES-1] <= stage_q[STAGES-2] & ~hold;
  end

  assign rst_n_out = stage_q[STAGES-1];

endmodule
