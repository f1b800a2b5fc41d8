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
  localparam int SELECT_W = 32;
  localparam int SELECTS = LANES * RESULT_W / SELECT_W;

  typedef logic [TILES-1:0] tile_set_t;
  typedef logic [MERGE_CREDITS-1:0] slot_set_t;

  function automatic logic [SLOT_W-1:0] next_slot(logic [SLOT_W-1:0] index);
    return (index == SLOT_W'(MERGE_CREDITS - 1)) ? '0 : index + SLOT_W'(1);
  endfunction

  function automatic tile_set_t order_ahead(tile_set_t turn_select, int tile);
    order_ahead = '0;
    for (int first = 0; first < TILES; first++) begin
      for (int other = 0; other < TILES; other++) begin
        if (turn_select[first] && (other - first + TILES) % TILES < (tile - first + TILES) % TILES) begin
          order_ahead[other] = 1'b1;
        end
      end
    end
  endfunction

  // lane buffers
  logic [RESULT_W-1:0] slot [TILES][MERGE_CREDITS];
  logic [SLOT_W-1:0]   write_pointer [TILES];
  slot_set_t           read_select [TILES];
  logic [SLOT_W:0]     occupancy [TILES];
  logic [SLOT_W:0]     occupancy_next [TILES];
  tile_set_t           held;
  tile_set_t           held_next;
  tile_set_t           bypass;
  tile_set_t           pop;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (merge_valid[t]) begin
        slot[t][write_pointer[t]] <= merge_data[RESULT_W*t +: RESULT_W];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      occupancy_next[t] = occupancy[t] + (SLOT_W+1)'(merge_valid[t]) - (SLOT_W+1)'(pop[t]);
      held_next[t] = occupancy_next[t] != '0;
    end
  end

  // held and bypass are occupancy != 0 and == 0, registered so that the
  // lane logic and the head multiplexers start from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        write_pointer[t] <= '0;
        read_select[t] <= slot_set_t'(1);
        occupancy[t] <= '0;
      end
      held <= '0;
      bypass <= '1;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (merge_valid[t]) begin
          write_pointer[t] <= next_slot(write_pointer[t]);
        end
        if (pop[t]) begin
          read_select[t] <= {read_select[t][MERGE_CREDITS-2:0], read_select[t][MERGE_CREDITS-1]};
        end
        occupancy[t] <= occupancy_next[t];
        held[t] <= held_next[t];
        bypass[t] <= ~held_next[t];
      end
    end
  end

  // the credit leaves in the cycle of the pop and is registered by the spine,
  // which keeps the credit loop at six cycles
  assign merge_credit = pop;

  // An empty lane passes an arriving result straight to the beat, which saves
  // the credit a cycle. Its slot is still written, and the pointers step past it.
  logic [RESULT_W-1:0] stored [TILES];
  logic [RESULT_W-1:0] head [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      stored[t] = '0;
      for (int s = 0; s < MERGE_CREDITS; s++) begin
        stored[t] = stored[t] | ({RESULT_W{read_select[t][s]}} & slot[t][s]);
      end
      head[t] = bypass[t] ? merge_data[RESULT_W*t +: RESULT_W] : stored[t];
    end
  end

  // Pick up to four tiles in round-robin order, one result each. ahead holds,
  // for each tile, the tiles before it in this turn, so a tile takes the lane
  // given by the count of waiting tiles ahead of it.
  tile_set_t                 turn;
  tile_set_t                 ahead [TILES];
  tile_set_t                 held_ahead [TILES];
  tile_set_t                 bypass_ahead [TILES];
  tile_set_t                 waiting;
  tile_set_t                 waiting_ahead [TILES];
  tile_set_t                 pick [LANES];
  tile_set_t                 served;
  logic                      queue_ready;
  logic [LANES-1:0]          beat_mask;
  logic [LANES*RESULT_W-1:0] beat_data;
  logic                      push;

  always_comb begin
    waiting = held | merge_valid;
    for (int t = 0; t < TILES; t++) begin
      waiting_ahead[t] = held_ahead[t] | (merge_valid & bypass_ahead[t]);
      for (int k = 0; k < LANES; k++) begin
        pick[k][t] = waiting[t] & ($countones(waiting_ahead[t]) == k);
      end
      served[t] = waiting[t] & ($countones(waiting_ahead[t]) < LANES);
    end
    beat_data = '0;
    for (int k = 0; k < LANES; k++) begin
      beat_mask[k] = |pick[k];
      for (int t = 0; t < TILES; t++) begin
        beat_data[RESULT_W*k +: RESULT_W] = beat_data[RESULT_W*k +: RESULT_W]
          | ({RESULT_W{pick[k][t]}} & head[t]);
      end
    end
    pop = queue_ready ? served : '0;
    push = queue_ready & (|waiting);
  end

  // next turn starts after the last tile served
  tile_set_t last_served;
  tile_set_t turn_next;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      last_served[t] = served[t];
      for (int other = 0; other < TILES; other++) begin
        if (served[other] && ahead[other][t]) begin
          last_served[t] = 1'b0;
        end
      end
    end
    turn_next = push ? {last_served[TILES-2:0], last_served[TILES-1]} : turn;
  end

  // held_ahead and bypass_ahead split ahead by the next held and bypass flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= tile_set_t'(1);
      for (int t = 0; t < TILES; t++) begin
        ahead[t] <= order_ahead(tile_set_t'(1), t);
        held_ahead[t] <= '0;
        bypass_ahead[t] <= order_ahead(tile_set_t'(1), t);
      end
    end else begin
      turn <= turn_next;
      for (int t = 0; t < TILES; t++) begin
        ahead[t] <= order_ahead(turn_next, t);
        held_ahead[t] <= held_next & order_ahead(turn_next, t);
        bypass_ahead[t] <= ~held_next & order_ahead(turn_next, t);
      end
    end
  end

  // Two output entries take the beats in turn. An entry loads every cycle in
  // which it is free, because its contents count only once it is full, so the
  // entry gates are enabled from registered flags and res_ready drives no gate.
  logic               both_full;
  logic               main_free;
  logic               res_valid_next;
  logic               both_full_next;
  logic               take;
  logic               push_to_b;
  logic               entry_a_free;
  logic               entry_b_free;
  logic [SELECTS-1:0] read_a;
  logic [SELECTS-1:0] read_b;

  assign main_free = ~res_valid | res_ready;
  assign res_valid_next = main_free ? (both_full | push) : 1'b1;
  assign both_full_next = main_free ? 1'b0 : (both_full | push);
  assign take = res_valid & res_ready;
  assign push_to_b = read_b[0] ^ res_valid;

  // read_a and read_b hold the output select one-hot, one copy for every
  // SELECT_W bits of res_data, because the output path leaves room for a
  // single gate after the flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      both_full <= 1'b0;
      queue_ready <= 1'b0;
      read_a <= '1;
      read_b <= '0;
      entry_a_free <= 1'b1;
      entry_b_free <= 1'b1;
    end else begin
      res_valid <= res_valid_next;
      both_full <= both_full_next;
      queue_ready <= ~both_full_next;
      if (take) begin
        read_a <= ~read_a;
        read_b <= ~read_b;
      end
      if (entry_a_free) begin
        entry_a_free <= ~(push & ~push_to_b);
      end else begin
        entry_a_free <= take & ~read_b[0];
      end
      if (entry_b_free) begin
        entry_b_free <= ~(push & push_to_b);
      end else begin
        entry_b_free <= take & read_b[0];
      end
    end
  end

  // entries
  logic                      entry_a_clk;
  logic                      entry_b_clk;
  logic [LANES-1:0]          entry_a_mask;
  logic [LANES-1:0]          entry_b_mask;
  logic [LANES*RESULT_W-1:0] entry_a_data;
  logic [LANES*RESULT_W-1:0] entry_b_data;

  wru_clock_gate u_entry_a_gate (
    .clk         (clk),
    .enable      (entry_a_free | ~rst_n),
    .test_enable (scan_en),
    .gclk        (entry_a_clk)
  );

  wru_clock_gate u_entry_b_gate (
    .clk         (clk),
    .enable      (entry_b_free | ~rst_n),
    .test_enable (scan_en),
    .gclk        (entry_b_clk)
  );

  always_ff @(posedge entry_a_clk) begin
    if (!rst_n) begin
      entry_a_mask <= '0;
    end else begin
      entry_a_mask <= beat_mask;
    end
    entry_a_data <= beat_data;
  end

  always_ff @(posedge entry_b_clk) begin
    if (!rst_n) begin
      entry_b_mask <= '0;
    end else begin
      entry_b_mask <= beat_mask;
    end
    entry_b_data <= beat_data;
  end

  always_comb begin
    res_mask = ({LANES{read_a[0]}} & entry_a_mask) | ({LANES{read_b[0]}} & entry_b_mask);
    for (int g = 0; g < SELECTS; g++) begin
      res_data[SELECT_W*g +: SELECT_W] = ({SELECT_W{read_a[g]}} & entry_a_data[SELECT_W*g +: SELECT_W])
                                       | ({SELECT_W{read_b[g]}} & entry_b_data[SELECT_W*g +: SELECT_W]);
    end
  end

  // status
  logic buffers_empty;

  always_comb begin
    buffers_empty = ~(|held);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
      results_accepted <= '0;
    end else begin
      empty <= buffers_empty & ~res_valid & ~both_full & ~(|merge_valid);
      results_accepted <= (res_valid && res_ready) ? 3'($countones(res_mask)) : 3'd0;
    end
  end

endmodule
