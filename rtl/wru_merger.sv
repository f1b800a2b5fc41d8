module wru_merger
  import wru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // tile result lanes
  input  logic [TILES-1:0]              merge_valid,
  input  logic [TILES*RESULT_W-1:0]     merge_data,
  output logic [TILES-1:0]              merge_credit,

  // result output
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [LANES-1:0]              res_mask,
  output logic [LANES*RESULT_W-1:0]     res_data,

  // status
  output logic                          empty,
  output logic [2:0]                    results_accepted
);

  localparam int SLOT_W = $clog2(MERGE_CREDITS);
  localparam int ORDER_W = 2 * TILES;
  localparam int BEAT_W = LANES + LANES * RESULT_W;

  typedef logic [TILES-1:0] tile_set_t;

  function automatic logic [SLOT_W-1:0] next_slot(logic [SLOT_W-1:0] index);
    return (index == SLOT_W'(MERGE_CREDITS - 1)) ? '0 : index + SLOT_W'(1);
  endfunction

  // lane buffers
  logic [RESULT_W-1:0] slot [TILES][MERGE_CREDITS];
  logic [SLOT_W-1:0]   write_pointer [TILES];
  logic [SLOT_W-1:0]   read_pointer [TILES];
  logic [SLOT_W:0]     occupancy [TILES];
  tile_set_t           pop;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (merge_valid[t]) begin
        slot[t][write_pointer[t]] <= merge_data[RESULT_W*t +: RESULT_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        write_pointer[t] <= '0;
        read_pointer[t] <= '0;
        occupancy[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (merge_valid[t]) begin
          write_pointer[t] <= next_slot(write_pointer[t]);
        end
        if (pop[t]) begin
          read_pointer[t] <= next_slot(read_pointer[t]);
        end
        occupancy[t] <= occupancy[t] + (SLOT_W+1)'(merge_valid[t]) - (SLOT_W+1)'(pop[t]);
      end
    end
  end

  // the credit leaves in the cycle of the pop and is registered by the spine,
  // which keeps the credit loop at six cycles
  assign merge_credit = pop;

  // An empty lane passes an arriving result straight to the beat, which saves
  // the credit a cycle. Its slot is still written, and the pointers step past it.
  logic [RESULT_W-1:0] head [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      head[t] = (occupancy[t] == '0) ? merge_data[RESULT_W*t +: RESULT_W] : slot[t][read_pointer[t]];
    end
  end

  // pick up to four tiles in round-robin order, one result each
  logic [$clog2(TILES)-1:0] turn;
  tile_set_t                waiting;
  logic [ORDER_W-1:0]       order;
  logic [3:0]               ahead [ORDER_W];
  tile_set_t                pick [LANES];
  logic                     queue_ready;
  logic [LANES-1:0]         beat_mask;
  logic [LANES*RESULT_W-1:0] beat_data;
  logic                     push;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      waiting[t] = (occupancy[t] != '0) | merge_valid[t];
      order[t] = waiting[t] & (t >= int'(turn));
      order[t + TILES] = waiting[t] & (t < int'(turn));
    end
    for (int k = 0; k < LANES; k++) begin
      pick[k] = '0;
    end
    for (int p = 0; p < ORDER_W; p++) begin
      ahead[p] = 4'($countones(order & ORDER_W'((16'd1 << p) - 16'd1)));
      for (int k = 0; k < LANES; k++) begin
        if (order[p] && ahead[p] == 4'(k)) begin
          pick[k][p % TILES] = 1'b1;
        end
      end
    end
    pop = '0;
    beat_data = '0;
    for (int k = 0; k < LANES; k++) begin
      beat_mask[k] = |pick[k];
      for (int t = 0; t < TILES; t++) begin
        if (pick[k][t]) begin
          beat_data[RESULT_W*k +: RESULT_W] = head[t];
        end
      end
      if (queue_ready) begin
        pop = pop | pick[k];
      end
    end
    push = queue_ready & beat_mask[0];
  end

  // next turn starts after the last tile served
  tile_set_t last_pick;

  always_comb begin
    last_pick = pick[0];
    for (int k = 1; k < LANES; k++) begin
      if (beat_mask[k]) begin
        last_pick = pick[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (push) begin
      for (int t = 0; t < TILES; t++) begin
        if (last_pick[t]) begin
          turn <= (t == TILES - 1) ? '0 : ($clog2(TILES))'(t + 1);
        end
      end
    end
  end

  // output register and skid register
  logic              skid_valid;
  logic [BEAT_W-1:0] skid_beat;
  logic              main_free;
  logic              res_valid_next;
  logic              skid_valid_next;

  assign main_free = ~res_valid | res_ready;
  assign res_valid_next = main_free ? (skid_valid | push) : 1'b1;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
      queue_ready <= 1'b0;
    end else begin
      res_valid <= res_valid_next;
      skid_valid <= skid_valid_next;
      queue_ready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_mask <= '0;
    end else if (main_free) begin
      res_mask <= skid_valid ? skid_beat[LANES-1:0] : beat_mask;
    end
  end

  // the output data load through a clock gate, so res_ready drives a gate
  // enable and not an enable on every data register
  logic port_clk;

  wru_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (main_free | ~rst_n),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    res_data <= skid_valid ? skid_beat[BEAT_W-1:LANES] : beat_data;
  end

  always_ff @(posedge clk) begin
    if (push && !main_free) begin
      skid_beat <= {beat_data, beat_mask};
    end
  end

  // status
  logic buffers_empty;

  always_comb begin
    buffers_empty = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      buffers_empty = buffers_empty & (occupancy[t] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
      results_accepted <= '0;
    end else begin
      empty <= buffers_empty & ~res_valid & ~skid_valid & ~(|merge_valid);
      results_accepted <= (res_valid && res_ready) ? 3'($countones(res_mask)) : 3'd0;
    end
  end

endmodule
