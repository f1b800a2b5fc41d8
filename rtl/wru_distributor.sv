module wru_distributor
  import wru_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // row input
  input  logic                              row_valid,
  output logic                              row_ready,
  input  logic [LANES-1:0]                  row_mask,
  input  logic [LANES-1:0]                  row_start,
  input  logic                              row_end,
  input  logic [LANES*ID_W-1:0]             row_id,
  input  logic [LANES*KEY_W-1:0]            row_key,
  input  logic [LANES*PAYLOAD_W-1:0]        row_payload,

  // control
  input  logic                              hold,
  input  logic [CFG_W-1:0]                  cfg_query,
  input  logic                              spill_commit_pending,
  output logic                              any_held,
  output logic                              idle,
  output logic [2:0]                        rows_accepted,

  // returns from the engines
  input  logic [ENGINES*CREDIT_W-1:0]       credit_return,
  input  logic [ENGINES-1:0]                group_done,

  // distributor register
  output logic                              dist_valid,
  output logic [LANES-1:0]                  dist_lane_valid,
  output logic [LANES-1:0]                  dist_start,
  output logic [LANES-1:0]                  dist_last,
  output logic [LANES*ENGINE_W-1:0]         dist_engine,
  output logic [LANES*ID_W-1:0]             dist_id,
  output logic [LANES*KEY_W-1:0]            dist_key,
  output logic [LANES*PAYLOAD_W-1:0]        dist_payload,
  output logic                              dist_mark_valid,
  output logic                              dist_mark_spill,
  output logic [ENGINE_W-1:0]               dist_mark_engine,
  output logic [CFG_W-1:0]                  dist_cfg
);

  localparam int CONTROL_W = 2 * LANES + 1;
  localparam int BEAT_W = CONTROL_W + LANES * (ID_W + KEY_W + PAYLOAD_W) + CFG_W;
  localparam int CREDIT_COUNT_W = $clog2(RING_SLOTS + 1);
  localparam int DESCRIPTOR_COUNT_W = $clog2(DESCRIPTORS + 1);
  localparam int ORDER_W = 2 * ENGINES;

  typedef logic [ENGINE_W-1:0] engine_t;
  typedef logic [ENGINES-1:0] engine_set_t;

  // input buffer of two beats
  // A free slot loads the input in every cycle, so neither row_valid nor the
  // issue decision enables the wide beat registers. The head's valid and lane
  // flags have registers of their own, away from the wide slot selects,
  // because the lane decode starts from them.
  logic                      main_valid;
  logic [CONTROL_W-1:0]      main_control;
  logic [BEAT_W-1:CONTROL_W] main_data;
  logic [BEAT_W-1:0]         slot_beat [2];
  logic [1:0]                slot_full;
  logic [1:0]                slot_full_next;
  logic                      write_slot;
  logic                      read_slot;
  logic                      read_slot_next;
  logic                      row_ready_q;
  logic                      push;
  logic                      pop;
  logic [BEAT_W-1:0]         row_beat;

  assign row_beat = {cfg_query, row_payload, row_key, row_id, row_end, row_start, row_mask};
  assign push = row_valid & row_ready_q;
  assign row_ready = row_ready_q;
  assign main_data = slot_beat[read_slot][BEAT_W-1:CONTROL_W];
  assign read_slot_next = read_slot ^ pop;

  always_comb begin
    slot_full_next = slot_full;
    if (push) begin
      slot_full_next[write_slot] = 1'b1;
    end
    if (pop) begin
      slot_full_next[read_slot] = 1'b0;
    end
  end

  logic stream_open;
  logic stream_open_next;

  // a group is open at the input after a beat with rows and no stream end
  always_comb begin
    stream_open_next = stream_open;
    if (push) begin
      stream_open_next = ~row_end & (stream_open | (|row_mask));
    end
  end

  // ready is registered, so it cannot look at the start flags of the beat it
  // takes. While a spill change is pending it stays low whenever no group is
  // open at the input, because the next beat must then begin a new group. A
  // beat taken while a change is pending counts as ending the group for one
  // cycle, which keeps the row fields off the ready register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      main_valid <= 1'b0;
      row_ready_q <= 1'b0;
      stream_open <= 1'b0;
    end else begin
      slot_full <= slot_full_next;
      if (push) begin
        write_slot <= ~write_slot;
      end
      read_slot <= read_slot_next;
      main_valid <= slot_full_next[read_slot_next];
      row_ready_q <= ~(&slot_full_next) & ~hold & ~(spill_commit_pending & (push | ~stream_open));
      stream_open <= stream_open_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!slot_full[i]) begin
        slot_beat[i] <= row_beat;
      end
    end
    main_control <= slot_full[read_slot_next] ? slot_beat[read_slot_next][CONTROL_W-1:0] : row_beat[CONTROL_W-1:0];
  end

  // accepted row count, a cycle after the beat
  logic             pushed;
  logic [LANES-1:0] pushed_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= 1'b0;
      rows_accepted <= '0;
    end else begin
      pushed <= push;
      rows_accepted <= pushed ? 3'($countones(pushed_mask)) : 3'd0;
    end
    pushed_mask <= row_mask;
  end

  // fields of the waiting beat
  logic [LANES-1:0]             main_mask;
  logic [LANES-1:0]             main_start;
  logic                         main_end;
  logic [LANES*ID_W-1:0]        main_id;
  logic [LANES*KEY_W-1:0]       main_key;
  logic [LANES*PAYLOAD_W-1:0]   main_payload;
  logic [CFG_W-1:0]             main_cfg;

  assign {main_cfg, main_payload, main_key, main_id} = main_data;
  assign {main_end, main_start, main_mask} = main_control;

  // distributor state
  logic [LANES-1:0]             taken;
  logic                         open_valid;
  engine_t                      open_engine;
  engine_set_t                  open_onehot;
  logic [CREDIT_COUNT_W-1:0]    open_rows;
  logic                         open_spilled;
  logic [CREDIT_COUNT_W-1:0]    credit [ENGINES];
  logic [2:0]                   in_flight [ENGINES];
  logic [CREDIT_COUNT_W-1:0]    credit_net [ENGINES];
  logic [CREDIT_COUNT_W-1:0]    credit_next [ENGINES];
  logic [DESCRIPTOR_COUNT_W-1:0] descriptors [ENGINES];
  logic [DESCRIPTOR_COUNT_W-1:0] descriptors_returned [ENGINES];
  engine_set_t                  descriptor_left;
  engine_set_t                  held;
  engine_t                      candidate [LANES];
  engine_set_t                  candidate_onehot [LANES];
  logic [2:0]                   candidate_count;
  engine_t                      search_from;

  // lane decode
  logic [LANES-1:0] lane_live;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_open;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0] later_live;
  logic [1:0]       lane_group [LANES];
  logic [2:0]       open_count;
  logic [2:0]       start_count;
  logic [2:0]       group_rows [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_live[i] = main_valid & main_mask[i] & ~taken[i];
    end
    for (int i = 0; i < LANES; i++) begin
      lane_first[i] = lane_live[i];
      for (int j = 0; j < i; j++) begin
        lane_first[i] = lane_first[i] & ~lane_live[j];
      end
      lane_start[i] = lane_live[i] & (main_start[i] | (lane_first[i] & ~open_valid));
    end
    for (int i = 0; i < LANES; i++) begin
      lane_open[i] = lane_live[i];
      for (int j = 0; j <= i; j++) begin
        lane_open[i] = lane_open[i] & ~lane_start[j];
      end
      lane_group[i] = 2'($countones(lane_start & LANES'((1 << (i + 1)) - 1)) - 1);
    end
    for (int i = 0; i < LANES; i++) begin
      later_live[i] = 1'b0;
      for (int j = i + 1; j < LANES; j++) begin
        later_live[i] = later_live[i] | lane_live[j];
      end
      lane_last[i] = lane_live[i] & ~later_live[i] & main_end;
    end
    for (int i = 0; i < LANES - 1; i++) begin
      lane_last[i] = lane_last[i] | (lane_live[i] & lane_start[i+1]);
    end
    open_count = 3'($countones(lane_open));
    start_count = 3'($countones(lane_start));
    for (int k = 0; k < LANES; k++) begin
      group_rows[k] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (lane_live[i] && !lane_open[i] && lane_group[i] == 2'(k)) begin
          group_rows[k] = group_rows[k] + 3'd1;
        end
      end
    end
  end

  // credit less the rows sent last cycle
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      credit_net[e] = credit[e] - CREDIT_COUNT_W'(in_flight[e]);
      credit_next[e] = credit_net[e] + CREDIT_COUNT_W'(credit_return[CREDIT_W*e +: CREDIT_W]);
    end
  end

  // credit and spill checks for the open group
  logic [LANES:1] open_credit_at_least;
  logic [LANES:1] open_rows_past;
  logic           open_credit_ok;
  logic           spill_needed;
  logic           open_ends;
  logic           end_marker;

  always_comb begin
    open_credit_at_least = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 1; k <= LANES; k++) begin
        open_credit_at_least[k] = open_credit_at_least[k] | (open_onehot[e] & (credit_net[e] >= CREDIT_COUNT_W'(k)));
      end
    end
    for (int k = 1; k <= LANES; k++) begin
      open_rows_past[k] = open_rows >= CREDIT_COUNT_W'(RING_SLOTS + 1 - k);
    end
    open_credit_ok = (open_count == 3'd0) | open_credit_at_least[open_count];
    spill_needed = open_valid & ~open_spilled & (open_count != 3'd0) & open_rows_past[open_count];
    open_ends = open_valid & ((|lane_start) | main_end);
    end_marker = open_ends & (open_count == 3'd0);
  end

  // issue decision
  logic can_go;
  logic groups_ok;
  logic issue_full;
  logic issue_partial;
  logic issue;
  logic spill_mark;
  logic [LANES-1:0] issue_lanes;

  assign can_go = main_valid & ~hold & ~spill_needed & open_credit_ok;
  assign groups_ok = (start_count == 3'd0) | (~spill_commit_pending & (start_count <= candidate_count));
  assign issue_full = can_go & groups_ok;
  assign issue_partial = can_go & ~groups_ok & open_valid;
  assign issue = issue_full | issue_partial;
  assign spill_mark = main_valid & ~hold & spill_needed;
  assign issue_lanes = issue_full ? lane_live : lane_open;
  assign pop = issue_full;

  // distributor register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_valid <= 1'b0;
      dist_lane_valid <= '0;
      dist_mark_valid <= 1'b0;
    end else begin
      dist_valid <= (issue & ((|issue_lanes) | end_marker)) | spill_mark;
      dist_lane_valid <= issue ? issue_lanes : '0;
      dist_mark_valid <= (issue & end_marker) | spill_mark;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      dist_start[i] <= lane_start[i] & issue_lanes[i];
      dist_last[i] <= lane_last[i] & issue_lanes[i];
      dist_engine[ENGINE_W*i +: ENGINE_W] <= lane_open[i] ? open_engine : candidate[lane_group[i]];
    end
    dist_id <= main_id;
    dist_key <= main_key;
    dist_payload <= main_payload;
    dist_mark_spill <= spill_mark;
    dist_mark_engine <= open_engine;
    dist_cfg <= main_cfg;
  end

  // engines that take rows or a new group
  engine_set_t assigned;
  logic [2:0]  rows_sent [ENGINES];

  always_comb begin
    assigned = '0;
    for (int e = 0; e < ENGINES; e++) begin
      rows_sent[e] = (issue && open_onehot[e]) ? open_count : 3'd0;
    end
    for (int k = 0; k < LANES; k++) begin
      if (issue_full && 3'(k) < start_count) begin
        assigned = assigned | candidate_onehot[k];
        for (int e = 0; e < ENGINES; e++) begin
          if (candidate_onehot[k][e]) begin
            rows_sent[e] = group_rows[k];
          end
        end
      end
    end
  end

  // descriptors, credits and spill hold per engine
  engine_set_t held_next;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      descriptors_returned[e] = descriptors[e] + DESCRIPTOR_COUNT_W'(group_done[e]);
      descriptor_left[e] = assigned[e] ? (descriptors_returned[e] != DESCRIPTOR_COUNT_W'(1)) : (descriptors_returned[e] != '0);
      if (spill_mark && open_onehot[e]) begin
        held_next[e] = 1'b1;
      end else if (descriptors[e] == DESCRIPTOR_COUNT_W'(DESCRIPTORS)) begin
        held_next[e] = 1'b0;
      end else begin
        held_next[e] = held[e];
      end
    end
  end

  // rows are taken off the credit a cycle after they are sent, which keeps
  // the lane decode away from the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= CREDIT_COUNT_W'(RING_SLOTS);
        in_flight[e] <= '0;
        descriptors[e] <= DESCRIPTOR_COUNT_W'(DESCRIPTORS);
      end
      held <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= credit_next[e];
        in_flight[e] <= rows_sent[e];
        descriptors[e] <= descriptors_returned[e] - DESCRIPTOR_COUNT_W'(assigned[e]);
      end
      held <= held_next;
    end
  end

  // open group
  engine_t last_engine;

  assign last_engine = candidate[2'(start_count - 3'd1)];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      open_valid <= 1'b0;
      open_engine <= '0;
      open_onehot <= '0;
      open_rows <= '0;
      open_spilled <= 1'b0;
    end else begin
      if (issue_full) begin
        taken <= '0;
      end else if (issue_partial) begin
        taken <= taken | lane_open;
      end

      if (spill_mark) begin
        open_spilled <= 1'b1;
      end

      if (issue_partial || (issue_full && main_end)) begin
        open_valid <= 1'b0;
        open_onehot <= '0;
      end else if (issue_full && start_count != 3'd0) begin
        open_valid <= 1'b1;
        open_engine <= last_engine;
        open_onehot <= candidate_onehot[2'(start_count - 3'd1)];
        open_rows <= CREDIT_COUNT_W'(group_rows[2'(start_count - 3'd1)]);
        open_spilled <= 1'b0;
      end else if (issue_full && !open_spilled) begin
        open_rows <= open_rows + CREDIT_COUNT_W'(open_count);
      end
    end
  end

  // Engines free to take a new group, in classes: an empty ring in a tile
  // whose other engine is empty too, then an empty ring, then a quarter or
  // less in use, then any. Within the best class that has a free engine the
  // search runs round-robin from search_from. Two searches run each cycle:
  // one past the listed candidates, which tops up the list after new groups
  // took some, and one over every free engine, which renews the whole list in
  // a cycle that takes none, so that a listed engine never ages. The list is
  // renewed only where the renewal finds as many engines as it holds.
  engine_set_t     free_q;
  engine_set_t     empty_q;
  engine_set_t     roomy_q;
  engine_set_t     alone_q;
  engine_set_t     class_q [2];
  engine_set_t     listed;
  engine_set_t     avail [2];
  engine_set_t     eligible [2];
  logic [ORDER_W-1:0] order [2];
  engine_t         found [2][LANES];
  engine_set_t     found_onehot [2][LANES];
  logic [2:0]      found_count [2];
  logic [4:0]      ahead [2][ORDER_W];

  always_comb begin
    listed = '0;
    for (int k = 0; k < LANES; k++) begin
      listed = listed | candidate_onehot[k];
    end
    avail[0] = free_q & ~open_onehot & ~listed;
    avail[1] = free_q & ~open_onehot;
    for (int s = 0; s < 2; s++) begin
      eligible[s] = avail[s] & class_q[s];
      for (int e = 0; e < ENGINES; e++) begin
        order[s][e] = eligible[s][e] & (engine_t'(e) >= search_from);
        order[s][e + ENGINES] = eligible[s][e] & (engine_t'(e) < search_from);
      end
      for (int k = 0; k < LANES; k++) begin
        found_onehot[s][k] = '0;
      end
      for (int p = 0; p < ORDER_W; p++) begin
        ahead[s][p] = 5'($countones(order[s] & ORDER_W'((48'd1 << p) - 48'd1)));
        for (int k = 0; k < LANES; k++) begin
          if (order[s][p] && ahead[s][p] == 5'(k)) begin
            found_onehot[s][k][p % ENGINES] = 1'b1;
          end
        end
      end
      for (int k = 0; k < LANES; k++) begin
        found[s][k] = '0;
        for (int e = 0; e < ENGINES; e++) begin
          if (found_onehot[s][k][e]) begin
            found[s][k] = found[s][k] | engine_t'(e);
          end
        end
      end
      found_count[s] = 3'd0;
      for (int k = 0; k < LANES; k++) begin
        found_count[s] = found_count[s] + 3'(|found_onehot[s][k]);
      end
    end
  end

  // The descriptor, credit and hold checks are registered from the counts
  // that follow this cycle's assignments and returns, so an engine that takes
  // a group can be found again in the next cycle. The assignment only selects
  // between two compares of the descriptor count, which keeps it off the adder.
  // A new group needs room for a full beat on top of up to a beat in flight, so
  // the credit is checked before those rows are taken off.
  // The group's size is not known at its start, and the engine that takes it
  // stops emitting while it writes, so only an empty ring takes any group of
  // up to a whole ring at the input rate; the input stalls whenever the engine
  // of the open group runs out of credit. An engine whose tile neighbour is
  // idle has the tile's result lane to itself. The class is chosen a cycle
  // ahead to keep it off the search. A class that empties meanwhile only
  // delays the search by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
      empty_q <= '0;
      roomy_q <= '0;
      alone_q <= '0;
      class_q[0] <= '0;
      class_q[1] <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        free_q[e] <= descriptor_left[e] & (credit_next[e] >= CREDIT_COUNT_W'(2 * LANES)) & ~held_next[e];
        empty_q[e] <= credit_next[e] == CREDIT_COUNT_W'(RING_SLOTS);
        roomy_q[e] <= credit_next[e] >= CREDIT_COUNT_W'(RING_SLOTS * 3 / 4);
        alone_q[e] <= empty_q[e] & empty_q[e ^ 1];
      end
      for (int s = 0; s < 2; s++) begin
        if (|(avail[s] & alone_q)) begin
          class_q[s] <= alone_q;
        end else if (|(avail[s] & empty_q)) begin
          class_q[s] <= empty_q;
        end else if (|(avail[s] & roomy_q)) begin
          class_q[s] <= roomy_q;
        end else begin
          class_q[s] <= '1;
        end
      end
    end
  end

  // candidate list: the engines of the next new groups, in order
  logic [2:0] consumed;
  logic [2:0] remaining;
  logic [2:0] total;

  always_comb begin
    consumed = issue_full ? start_count : 3'd0;
    remaining = candidate_count - consumed;
    total = ({1'b0, remaining} + {1'b0, found_count[0]} > 4'(LANES)) ? 3'(LANES) : remaining + found_count[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_count <= '0;
      search_from <= '0;
      for (int k = 0; k < LANES; k++) begin
        candidate[k] <= '0;
        candidate_onehot[k] <= '0;
      end
    end else begin
      if (consumed == 3'd0 && found_count[1] >= candidate_count) begin
        candidate_count <= found_count[1];
        for (int k = 0; k < LANES; k++) begin
          candidate[k] <= found[1][k];
          candidate_onehot[k] <= found_onehot[1][k];
        end
      end else begin
        candidate_count <= total;
        for (int k = 0; k < LANES; k++) begin
          if (3'(k) < remaining) begin
            candidate[k] <= candidate[2'(3'(k) + consumed)];
            candidate_onehot[k] <= candidate_onehot[2'(3'(k) + consumed)];
          end else if (3'(k) < total) begin
            candidate[k] <= found[0][2'(3'(k) - remaining)];
            candidate_onehot[k] <= found_onehot[0][2'(3'(k) - remaining)];
          end else begin
            candidate[k] <= '0;
            candidate_onehot[k] <= '0;
          end
        end
      end
      // the search start turns by one engine a cycle, which spreads the groups
      // as well as following the last engine found and keeps this path short
      search_from <= (search_from == engine_t'(ENGINES - 1)) ? '0 : search_from + engine_t'(1);
    end
  end

  // status
  logic all_free;

  always_comb begin
    all_free = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      all_free = all_free & (descriptors[e] == DESCRIPTOR_COUNT_W'(DESCRIPTORS));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      any_held <= 1'b0;
    end else begin
      idle <= ~(|slot_full) & ~push & ~dist_valid & all_free;
      any_held <= |held_next;
    end
  end

endmodule
