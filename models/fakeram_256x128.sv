module fakeram_256x128 (
  output logic [127:0]   rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [127:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [127:0] memory [256];
  string instance_path;

  initial instance_path = $sformatf("%m");

  // read before write, and the output holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      automatic logic [127:0] word = memory[addr_in];
      if (wru_sim_fault::hits(instance_path, 32'(addr_in))) begin
        word[wru_sim_fault::bit_index] = wru_sim_fault::stuck_value;
      end
      rd_out <= word;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
