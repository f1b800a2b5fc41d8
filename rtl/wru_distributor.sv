module wru_distributor
  import wru_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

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
  localparam int RANKS = 11;
  localparam int SEARCH_START = 3;
  localparam int PROPOSAL_GROUP = 4;
  localparam int SEARCH_COPIES = 2 + (RANKS + PROPOSAL_GROUP - 1) / PROPOSAL_GROUP;
  localparam int READ_SPAN = 64;
  localparam int READ_COPIES = (BEAT_W - CONTROL_W + READ_SPAN - 1) / READ_SPAN;
  localparam int LEVELS = 6;
  localparam int ROOM_LEVEL [LEVELS] = '{RING_SLOTS, RING_SLOTS * 15 / 16, RING_SLOTS * 7 / 8, RING_SLOTS * 3 / 4,
                                          RING_SLOTS / 2, RING_SLOTS / 4};

  typedef logic [ENGINE_W-1:0] engine_t;
  typedef logic [ENGINES-1:0] engine_set_t;
  typedef logic [3:0] rank_t;
  typedef engine_set_t [RANKS-1:0] ranks_t;
  typedef logic [LANES:1] tally_t;

  // input buffer of two beats
  // A free slot loads the input in every cycle, so neither row_valid nor the
  // issue decision enables the wide beat registers. The head's valid and lane
  // flags have registers of their own, away from the wide slot selects,
  // because the lane decode starts from them.
  logic                        main_valid;
  logic [CONTROL_W-1:0]        main_control;
  logic [BEAT_W-1:CONTROL_W]   main_data;
  logic [BEAT_W-1:0]           slot_beat [2];
  logic [1:0]                  slot_full;
  logic                        write_slot;
  logic                        written_slot;
  logic                        read_slot;
  logic                        read_slot_next;
  logic [READ_COPIES-1:0][1:0] read_select;
  logic                        row_ready_q;
  logic                        row_ready_port;
  logic                        pushed;
  logic                        pop;
  logic [BEAT_W-1:0]           row_beat;

  assign row_beat = {cfg_query, row_payload, row_key, row_id, row_end, row_start, row_mask};
  assign row_ready = row_ready_port;
  assign read_slot_next = read_slot ^ pop;
  assign pushed = write_slot ^ written_slot;

  // the slot select has a one-hot copy for each part of the beat
  for (genvar c = 0; c < READ_COPIES; c++) begin : read_part
    localparam int LOW = CONTROL_W + c * READ_SPAN;
    localparam int HIGH = (LOW + READ_SPAN < BEAT_W ? LOW + READ_SPAN : BEAT_W) - 1;

    assign main_data[HIGH:LOW] = ({(HIGH - LOW + 1){read_select[c][0]}} & slot_beat[0][HIGH:LOW])
                               | ({(HIGH - LOW + 1){read_select[c][1]}} & slot_beat[1][HIGH:LOW]);
  end

  // A group is open at the input after a beat with rows and no stream end.
  // The beat's flags are read a cycle late from the slot that it went to,
  // which keeps the row fields off the ready logic.
  logic             stream_open;
  logic             stream_was_open;
  logic [LANES-1:0] pushed_mask;
  logic             pushed_end;

  assign pushed_mask = slot_beat[written_slot][LANES-1:0];
  assign pushed_end = slot_beat[written_slot][2*LANES];
  assign stream_open = pushed ? ~pushed_end & (stream_was_open | (|pushed_mask)) : stream_was_open;

  // Both outcomes of an input beat are formed from registers, and row_valid
  // only selects between them at each register.
  logic [1:0] write_onehot;
  logic [1:0] read_onehot;
  logic [1:0] full_without_row;
  logic [1:0] full_with_row;
  logic       ready_without_row;
  logic       ready_with_row;

  always_comb begin
    write_onehot = row_ready_q ? (write_slot ? 2'b10 : 2'b01) : 2'b00;
    read_onehot = pop ? (read_slot ? 2'b10 : 2'b01) : 2'b00;
    full_without_row = slot_full & ~read_onehot;
    full_with_row = (slot_full | write_onehot) & ~read_onehot;
    ready_without_row = ~(&full_without_row) & ~hold & ~(spill_commit_pending & ~stream_open);
    ready_with_row = ~(&full_with_row) & ~hold & ~(spill_commit_pending & (row_ready_q | ~stream_open));
  end

  // ready is registered, so it cannot look at the start flags of the beat it
  // takes. While a spill change is pending it stays low whenever no group is
  // open at the input, because the next beat must then begin a new group. A
  // beat taken while a change is pending counts as ending the group for one
  // cycle, which keeps the row fields off the ready register. The port has a
  // copy of ready that drives nothing else.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      write_slot <= 1'b0;
      written_slot <= 1'b0;
      read_slot <= 1'b0;
      read_select <= {READ_COPIES{2'b01}};
      main_valid <= 1'b0;
      row_ready_q <= 1'b0;
      row_ready_port <= 1'b0;
      stream_was_open <= 1'b0;
    end else begin
      slot_full <= row_valid ? full_with_row : full_without_row;
      write_slot <= row_valid ? write_slot ^ row_ready_q : write_slot;
      written_slot <= write_slot;
      read_slot <= read_slot_next;
      read_select <= {READ_COPIES{read_slot_next, ~read_slot_next}};
      main_valid <= row_valid ? full_with_row[read_slot_next] : full_without_row[read_slot_next];
      row_ready_q <= row_valid ? ready_with_row : ready_without_row;
      row_ready_port <= row_valid ? ready_with_row : ready_without_row;
      stream_was_open <= stream_open;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : slot
    logic slot_clk;

    wru_clock_gate u_gate (
      .clk         (clk),
      .enable      (~slot_full[i] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    logic [BEAT_W-1:0] beat;

    always_ff @(posedge slot_clk) begin
      beat <= row_beat;
    end

    assign slot_beat[i] = beat;
  end

  always_ff @(posedge clk) begin
    main_control <= slot_full[read_slot_next] ? slot_beat[read_slot_next][CONTROL_W-1:0] : row_beat[CONTROL_W-1:0];
  end

  // accepted row count, a cycle after the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_accepted <= '0;
    end else begin
      rows_accepted <= pushed ? 3'($countones(pushed_mask)) : 3'd0;
    end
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
  engine_t                      last_candidate;
  engine_set_t                  last_candidate_onehot;
  logic                         last_candidate_valid;
  engine_t                      reserve;
  engine_set_t                  reserve_onehot;
  logic                         reserve_valid;
  logic [SEARCH_COPIES-1:0][ENGINES-1:0] search_upper;

  // lane decode
  logic [LANES-1:0] lane_live;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_open;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0] lane_in_last;
  logic [LANES-1:0] later_live;
  logic [1:0]       lane_group [LANES];
  logic [2:0]       open_count;
  logic [2:0]       start_count;
  logic [2:0]       group_rows [LANES];
  logic [2:0]       last_rows;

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
    for (int i = 0; i < LANES; i++) begin
      lane_in_last[i] = 1'b1;
      for (int j = i + 1; j < LANES; j++) begin
        lane_in_last[i] = lane_in_last[i] & ~lane_start[j];
      end
    end
    open_count = 3'($countones(lane_open));
    start_count = 3'($countones(lane_start));
    last_rows = 3'($countones(lane_live & ~lane_open & lane_in_last));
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
  logic [2:0] room;

  assign room = candidate_count + 3'(last_candidate_valid);
  assign can_go = main_valid & ~hold & ~spill_needed & open_credit_ok;
  assign groups_ok = (start_count == 3'd0) | (~spill_commit_pending & (start_count <= room));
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
      if (lane_open[i]) begin
        dist_engine[ENGINE_W*i +: ENGINE_W] <= open_engine;
      end else if (last_candidate_valid && lane_in_last[i]) begin
        dist_engine[ENGINE_W*i +: ENGINE_W] <= last_candidate;
      end else begin
        dist_engine[ENGINE_W*i +: ENGINE_W] <= candidate[lane_group[i]];
      end
    end
    dist_id <= main_id;
    dist_key <= main_key;
    dist_payload <= main_payload;
    dist_mark_spill <= spill_mark;
    dist_mark_engine <= open_engine;
    dist_cfg <= main_cfg;
  end

  // engines that take rows or a new group
  engine_set_t      assigned;
  logic [2:0]       rows_sent [ENGINES];
  logic [LANES:0]   starts_past;
  logic [LANES-1:0] listed_taken;
  logic             take_last;

  always_comb begin
    for (int j = 0; j <= LANES; j++) begin
      starts_past[j] = start_count > 3'(j);
    end
    for (int k = 0; k < LANES; k++) begin
      listed_taken[k] = issue_full & (last_candidate_valid ? starts_past[k+1] : starts_past[k]);
    end
    take_last = issue_full & last_candidate_valid & starts_past[0];
    assigned = take_last ? last_candidate_onehot : '0;
    for (int e = 0; e < ENGINES; e++) begin
      rows_sent[e] = (issue && open_onehot[e]) ? open_count : 3'd0;
      if (take_last && last_candidate_onehot[e]) begin
        rows_sent[e] = last_rows;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (listed_taken[k]) begin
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
  engine_t     last_engine;
  engine_set_t last_onehot;

  assign last_engine = last_candidate_valid ? last_candidate : candidate[2'(start_count - 3'd1)];
  assign last_onehot = last_candidate_valid ? last_candidate_onehot : candidate_onehot[2'(start_count - 3'd1)];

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
        open_onehot <= last_onehot;
        open_rows <= CREDIT_COUNT_W'(last_rows);
        open_spilled <= 1'b0;
      end else if (issue_full && !open_spilled) begin
        open_rows <= open_rows + CREDIT_COUNT_W'(open_count);
      end
    end
  end

  // Engines free to take a new group. The group that a beat leaves open may
  // run to a whole ring, and the engine that takes it stops emitting while it
  // writes, so it needs an empty ring to take the input rate. That group takes
  // the last candidate, the best ranked free engine, which a proposal search
  // keeps a cycle ahead together with a reserve for the beats that follow.
  // The groups that end within their beat take the listed candidates from the
  // lowest ranks that still hold a beat's worth of engines, so that short
  // groups keep off the empty rings. The proposal is the last engine of its
  // rank in search order and the list fills from the first, so the two seldom
  // meet. Two searches fill the list: one past the listed candidates, which
  // tops it up after new groups took some, and one over every free engine,
  // which renews the whole list in a cycle that takes none from it, so that a
  // listed engine never ages. The list is renewed only where the renewal finds
  // as many engines as it holds or a beat's worth.
  engine_set_t     free_q;
  engine_set_t     room_q [LEVELS];
  engine_set_t     class_q [2];
  engine_set_t     listed;
  engine_set_t     avail [2];
  engine_set_t     eligible [2];
  logic [ORDER_W-1:0] order [2];
  engine_t         found [2][LANES];
  engine_set_t     found_onehot [2][LANES];
  logic [2:0]      found_count [2];
  tally_t          tally [2][ORDER_W];
  tally_t          preceding;
  engine_set_t     room_next [LEVELS];
  engine_set_t     below [RANKS-1];
  ranks_t          rank_mask;
  engine_set_t     assigned_q;
  engine_set_t     proposal_avail;
  engine_set_t     proposal_class [RANKS];
  logic [ORDER_W-1:0] proposal_order [RANKS];
  engine_set_t     proposal_pick [RANKS];
  engine_set_t     proposal_onehot;
  engine_t         proposal;
  rank_t           proposal_rank;
  engine_t         proposed;
  engine_set_t     proposed_onehot;
  logic            proposed_valid;
  rank_t           proposed_rank;

  function automatic tally_t tally_join(tally_t low, tally_t high);
    tally_t sum;
    for (int k = 1; k <= LANES; k++) begin
      sum[k] = low[k] | high[k];
      for (int j = 1; j < k; j++) begin
        sum[k] = sum[k] | (low[j] & high[k - j]);
      end
    end
    return sum;
  endfunction

  // Ranks for a group that may fill the ring: an empty ring beside an empty
  // one, then beside one with less left to emit, by quarters of the ring,
  // then rings in use by their room. Two engines of a tile share its result
  // lane, so a neighbour that is still emitting when this group starts to
  // emit halves the rate of both.
  function automatic ranks_t ranks(engine_set_t level [LEVELS]);
    ranks_t mask;
    for (int e = 0; e < ENGINES; e++) begin
      mask[10][e] = level[0][e] & level[0][e ^ 1];
      mask[9][e] = level[0][e] & ~level[0][e ^ 1] & level[3][e ^ 1];
      mask[8][e] = level[0][e] & ~level[3][e ^ 1] & level[4][e ^ 1];
      mask[7][e] = level[0][e] & ~level[4][e ^ 1] & level[5][e ^ 1];
      mask[6][e] = level[0][e] & ~level[5][e ^ 1];
      mask[5][e] = ~level[0][e] & level[1][e];
      mask[4][e] = ~level[1][e] & level[2][e];
      mask[3][e] = ~level[2][e] & level[3][e];
      mask[2][e] = ~level[3][e] & level[4][e];
      mask[1][e] = ~level[4][e] & level[5][e];
      mask[0][e] = ~level[5][e];
    end
    return mask;
  endfunction

  always_comb begin
    listed = last_candidate_onehot | reserve_onehot;
    for (int k = 0; k < LANES; k++) begin
      listed = listed | candidate_onehot[k];
    end
    avail[0] = free_q & ~open_onehot & ~listed & ~proposed_onehot;
    avail[1] = free_q & ~open_onehot & ~last_candidate_onehot & ~reserve_onehot & ~proposed_onehot;
    for (int s = 0; s < 2; s++) begin
      eligible[s] = avail[s] & class_q[s];
      for (int e = 0; e < ENGINES; e++) begin
        order[s][e] = eligible[s][e] & search_upper[s][e];
        order[s][e + ENGINES] = eligible[s][e] & ~search_upper[s][e];
      end

      // running counts of the engines in order, held up to a beat's worth
      for (int p = 0; p < ORDER_W; p++) begin
        tally[s][p] = tally_t'(order[s][p]);
      end
      for (int level = 0; (1 << level) < ORDER_W; level++) begin
        for (int p = ORDER_W - 1; p >= (1 << level); p--) begin
          tally[s][p] = tally_join(tally[s][p - (1 << level)], tally[s][p]);
        end
      end

      for (int k = 0; k < LANES; k++) begin
        found_onehot[s][k] = '0;
      end
      for (int p = 0; p < ORDER_W; p++) begin
        preceding = (p == 0) ? '0 : tally[s][p - 1];
        for (int k = 0; k < LANES; k++) begin
          if (order[s][p] && (k == 0 || preceding[k]) && !preceding[k + 1]) begin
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
      found_count[s] = 3'($countones(tally[s][ORDER_W - 1]));
    end

    for (int e = 0; e < ENGINES; e++) begin
      for (int l = 0; l < LEVELS; l++) begin
        room_next[l][e] = credit_next[e] >= CREDIT_COUNT_W'(ROOM_LEVEL[l]);
      end
    end
    rank_mask = ranks(room_q);
    for (int c = 0; c < RANKS - 1; c++) begin
      below[c] = '0;
      for (int r = 0; r <= c; r++) begin
        below[c] = below[c] | rank_mask[r];
      end
    end

    // proposal: the last engine in search order of the best rank that has one
    proposal_avail = free_q & ~open_onehot & ~listed & ~proposed_onehot & ~assigned_q;
    for (int c = 0; c < RANKS; c++) begin
      proposal_class[c] = proposal_avail & rank_mask[c];
      for (int e = 0; e < ENGINES; e++) begin
        proposal_order[c][e] = proposal_class[c][e] & search_upper[2 + c / PROPOSAL_GROUP][e];
        proposal_order[c][e + ENGINES] = proposal_class[c][e] & ~search_upper[2 + c / PROPOSAL_GROUP][e];
      end
      proposal_pick[c] = '0;
      for (int p = 0; p < ORDER_W; p++) begin
        if (proposal_order[c][p] && !(|(proposal_order[c] & ~ORDER_W'((48'd2 << p) - 48'd1)))) begin
          proposal_pick[c][p % ENGINES] = 1'b1;
        end
      end
    end
    proposal_onehot = proposal_pick[0];
    proposal_rank = '0;
    for (int c = 1; c < RANKS; c++) begin
      if (|proposal_class[c]) begin
        proposal_onehot = proposal_pick[c];
        proposal_rank = rank_t'(c);
      end
    end
    proposal = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (proposal_onehot[e]) begin
        proposal = proposal | engine_t'(e);
      end
    end
  end

  // The descriptor, credit and hold checks are registered from the counts
  // that follow this cycle's assignments and returns, so an engine that takes
  // a group can be found again in the next cycle. The assignment only selects
  // between two compares of the descriptor count, which keeps it off the adder.
  // A new group needs room for a full beat on top of up to a beat in flight, so
  // the credit is checked before those rows are taken off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '0;
      for (int l = 0; l < LEVELS; l++) begin
        room_q[l] <= '0;
      end
      class_q[0] <= '0;
      class_q[1] <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        free_q[e] <= descriptor_left[e] & (credit_next[e] >= CREDIT_COUNT_W'(2 * LANES)) & ~held_next[e];
      end
      room_q <= room_next;

      // the lowest ranks that still give the list a beat's worth of engines
      for (int s = 0; s < 2; s++) begin
        class_q[s] <= '1;
        for (int c = RANKS - 2; c >= 0; c--) begin
          if ($countones(avail[s] & below[c]) >= LANES - 1) begin
            class_q[s] <= below[c];
          end
        end
      end
    end
  end

  // last candidate and its reserve
  // The reserve moves up when the last candidate is taken or outranked, and
  // the proposal fills whichever is empty or outranked. A proposal that the
  // list took in the same cycle is dropped. Among empty tiles the last
  // candidate follows the proposal, so an idle unit still turns through the
  // engines cycle by cycle.
  logic       proposal_usable;
  rank_t      last_rank;
  rank_t      reserve_rank;

  function automatic rank_t rank_of(engine_set_t onehot, ranks_t masks);
    rank_t rank;
    rank = '0;
    for (int c = 1; c < RANKS; c++) begin
      if (|(onehot & masks[c])) begin
        rank = rank_t'(c);
      end
    end
    return rank;
  endfunction

  always_comb begin
    proposal_usable = proposed_valid & ~(|(proposed_onehot & listed));
    last_rank = rank_of(last_candidate_onehot, rank_mask);
    reserve_rank = rank_of(reserve_onehot, rank_mask);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assigned_q <= '0;
      proposed_valid <= 1'b0;
      proposed <= '0;
      proposed_onehot <= '0;
      proposed_rank <= '0;
      last_candidate_valid <= 1'b0;
      last_candidate <= '0;
      last_candidate_onehot <= '0;
      reserve_valid <= 1'b0;
      reserve <= '0;
      reserve_onehot <= '0;
    end else begin
      assigned_q <= assigned;
      proposed_valid <= |proposal_onehot;
      proposed <= proposal;
      proposed_onehot <= proposal_onehot;
      proposed_rank <= proposal_rank;
      if (take_last || !last_candidate_valid) begin
        if (reserve_valid) begin
          last_candidate_valid <= 1'b1;
          last_candidate <= reserve;
          last_candidate_onehot <= reserve_onehot;
          reserve_valid <= proposal_usable;
          reserve <= proposed;
          reserve_onehot <= proposal_usable ? proposed_onehot : '0;
        end else begin
          last_candidate_valid <= proposal_usable;
          last_candidate <= proposed;
          last_candidate_onehot <= proposal_usable ? proposed_onehot : '0;
        end
      end else if (reserve_valid && reserve_rank > last_rank) begin
        last_candidate <= reserve;
        last_candidate_onehot <= reserve_onehot;
        reserve <= last_candidate;
        reserve_onehot <= last_candidate_onehot;
      end else if (proposal_usable && (proposed_rank > last_rank || proposed_rank == rank_t'(RANKS - 1))) begin
        last_candidate <= proposed;
        last_candidate_onehot <= proposed_onehot;
        reserve_valid <= 1'b1;
        reserve <= last_candidate;
        reserve_onehot <= last_candidate_onehot;
      end else if (proposal_usable && (!reserve_valid || proposed_rank > reserve_rank)) begin
        reserve_valid <= 1'b1;
        reserve <= proposed;
        reserve_onehot <= proposed_onehot;
      end
    end
  end

  // listed candidates: the engines of the other new groups, in order
  // With a last candidate the beat's last group does not take from the list,
  // so the list moves on by one start fewer.
  logic        list_taken;
  logic [2:0]  remaining;
  logic [2:0]  total;
  engine_t     shifted [LANES];
  engine_set_t shifted_onehot [LANES];

  always_comb begin
    list_taken = listed_taken[0];
    remaining = list_taken ? room - start_count : candidate_count;
    total = ({1'b0, remaining} + {1'b0, found_count[0]} > 4'(LANES)) ? 3'(LANES) : remaining + found_count[0];
    for (int k = 0; k < LANES; k++) begin
      shifted[k] = '0;
      shifted_onehot[k] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (3'(k) + start_count == 3'(j) + 3'(last_candidate_valid)) begin
          shifted[k] = candidate[j];
          shifted_onehot[k] = candidate_onehot[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_count <= '0;
      search_upper <= {SEARCH_COPIES{engine_set_t'(~((1 << SEARCH_START) - 1))}};
      for (int k = 0; k < LANES; k++) begin
        candidate[k] <= '0;
        candidate_onehot[k] <= '0;
      end
    end else begin
      if (!list_taken && (found_count[1] >= candidate_count || found_count[1] >= 3'(LANES - 1))) begin
        candidate_count <= found_count[1];
        for (int k = 0; k < LANES; k++) begin
          candidate[k] <= found[1][k];
          candidate_onehot[k] <= found_onehot[1][k];
        end
      end else begin
        candidate_count <= total;
        for (int k = 0; k < LANES; k++) begin
          if (3'(k) < remaining) begin
            if (list_taken) begin
              candidate[k] <= shifted[k];
              candidate_onehot[k] <= shifted_onehot[k];
            end
          end else if (3'(k) < total) begin
            candidate[k] <= found[0][2'(3'(k) - remaining)];
            candidate_onehot[k] <= found_onehot[0][2'(3'(k) - remaining)];
          end else begin
            candidate[k] <= '0;
            candidate_onehot[k] <= '0;
          end
        end
      end
      // The search start turns by one engine a cycle, which spreads the groups
      // as well as following the last engine found and keeps this path short.
      // It starts at engine 3 because the proposal, two cycles ahead of its
      // use, is the engine before it, so an idle unit gives the group that
      // starts k cycles after reset engine k mod 12. It is held as the set of
      // engines at or above it, in a copy for each search and for each group
      // of proposal ranks, so the searches begin without a compare.
      for (int c = 0; c < SEARCH_COPIES; c++) begin
        search_upper[c] <= search_upper[c][ENGINES - 2] ? search_upper[c] << 1 : '1;
      end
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
      idle <= ~(|slot_full) & ~dist_valid & all_free & ~(row_valid & row_ready_q);
      any_held <= |held_next;
    end
  end

endmodule
