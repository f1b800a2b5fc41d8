module wru_engine_spill
  import wru_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [ENGINE_W-1:0]         engine_id,
  input  logic [SPILL_ADDR_W-1:0]     spill_base,
  input  logic [SPILL_SHIFT_W-1:0]    spill_shift,

  // open group, from the rank stage
  input  logic                        event_spill,
  input  logic                        event_end,
  input  logic [POS_W-1:0]            event_rows,
  input  logic [POS_W-1:0]            event_peers,
  input  logic [FUNCTION_W-1:0]       open_function,
  input  logic [10:0]                 group_base,
  input  logic [10:0]                 group_peer_first,
  input  logic [POS_W-1:0]            group_rows,
  input  logic [POS_W-1:0]            group_peers,

  // emission and ratio progress on the spilled group
  input  logic                        head_spilled,
  input  logic [POS_W-1:0]            head_released,
  input  logic [POS_W-1:0]            peers_taken,
  input  logic                        group_done,
  input  logic                        drop_skipped,

  // state seen by the rest of the engine
  output logic                        active,
  output logic                        holding,
  output logic                        settled,
  output logic                        dropped,
  output logic                        drop_finished,
  output logic [10:0]                 spill_slot,
  output logic [10:0]                 free_slot,
  output logic [POS_W-1:0]            refill_rows,
  output logic [POS_W-1:0]            refill_peers,
  output logic                        overflow,
  output logic [CREDIT_W-1:0]         drop_rows,

  // ring and peer-end reads for the drain
  output logic                        ring_request,
  output logic [10:0]                 ring_slot,
  output logic [TAG_W-1:0]            ring_tag,
  input  logic                        ring_grant,
  input  logic                        ring_return,
  input  logic [BANKS*RECORD_W-1:0]   ring_return_data,
  output logic                        peer_request,
  output logic [10:0]                 peer_index,
  output logic [TAG_W-1:0]            peer_tag,
  input  logic                        peer_grant,
  input  logic                        peer_return,
  input  logic [TAG_W-1:0]            peer_return_tag,
  input  logic [BANKS*PEER_W-1:0]     peer_return_data,

  // read-back writes
  output logic [1:0]                  refill_mask,
  output logic [10:0]                 refill_slot,
  output logic [2*RECORD_W-1:0]       refill_record,
  output logic [BANKS-1:0]            peer_refill_mask,
  output logic [10:0]                 peer_refill_index,
  output logic [BANKS*PEER_W-1:0]     peer_refill_value,

  // spill channel
  output logic                        spill_up_valid,
  input  logic                        spill_up_ready,
  output logic [1:0]                  spill_up_kind,
  output logic [SPILL_ADDR_W-1:0]     spill_up_addr,
  output logic [SPILL_LEN_W-1:0]      spill_up_len,
  output logic [SPILL_DATA_W-1:0]     spill_up_data,
  output logic                        spill_up_last,
  input  logic                        spill_down_valid,
  input  logic                        spill_down_kind,
  input  logic [SPILL_DATA_W-1:0]     spill_down_data,
  input  logic                        spill_down_last,

  input  logic                        scan_en
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    HOLD,
    REFILL,
    FLUSH
  } phase_t;

  phase_t                   phase;
  logic                     half;
  logic                     ended;
  logic [POS_W-1:0]         rows_total;
  logic [POS_W-1:0]         peers_total;
  logic                     ratio;
  logic [POS_W-1:0]         row_limit;
  logic [10:0]              base;
  logic [10:0]              peer_first;
  logic [SPILL_ADDR_W-1:0]  row_address;
  logic [SPILL_ADDR_W-1:0]  peer_address;
  logic [15:0]              writes_open;

  // Region of this engine, half in use. The halves are registered: the spill
  // set only changes while no engine holds a spilled group, and a spill start
  // reaches this unit two cycles after the marker that follows such a change.
  logic [SPILL_SHIFT_W-1:0] shift;
  logic [SPILL_ADDR_W-1:0]  region;
  logic [SPILL_ADDR_W-1:0]  lower_half;
  logic [SPILL_ADDR_W-1:0]  upper_half;
  logic [SPILL_ADDR_W-1:0]  peer_offset;
  logic [POS_W-1:0]         half_rows;
  logic [SPILL_ADDR_W-1:0]  half_base;

  always_comb begin
    shift = spill_shift;
    if (spill_shift < SPILL_SHIFT_W'(SPILL_SHIFT_MIN)) begin
      shift = SPILL_SHIFT_W'(SPILL_SHIFT_MIN);
    end
    if (spill_shift > SPILL_SHIFT_W'(SPILL_SHIFT_MAX)) begin
      shift = SPILL_SHIFT_W'(SPILL_SHIFT_MAX);
    end
    region = spill_base + (SPILL_ADDR_W'(engine_id) << shift);
  end

  always_ff @(posedge clk) begin
    lower_half <= region;
    upper_half <= region + (SPILL_ADDR_W'(1) << (shift - 1'b1));
    peer_offset <= SPILL_ADDR_W'(1) << (shift - SPILL_SHIFT_W'(2));
    half_rows <= POS_W'(1) << (shift - SPILL_SHIFT_W'(6));
  end

  assign half_base = half ? upper_half : lower_half;

  // rows out of the ring
  logic [POS_W-1:0]         burst_rows;
  logic [POS_W-1:0]         fetched;
  logic [POS_W-1:0]         sent;
  logic                     fetch_wait;
  logic [3:0]               row_valid;
  logic [RECORD_W-1:0]      row_entry [4];
  logic [POS_W-1:0]         fetch_left;
  logic [2:0]               fetch_chunk;
  logic [3:0]               fetch_mask;
  logic [3:0]               fetch_mask_held;
  logic [1:0]               fetch_first_held;

  assign fetch_left = burst_rows - fetched;
  assign fetch_chunk = (fetch_left < POS_W'(4)) ? fetch_left[2:0] : 3'd4;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fetch_mask[k] = 3'(k) < fetch_chunk;
    end
  end

  // registered; fetch_wait covers the cycles in which it trails a grant
  logic drain_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= (fetched == sent) & (fetch_chunk != 3'd0) & ~ring_grant & ~(event_spill & (phase == IDLE));
    end
  end

  assign ring_request = (phase == DRAIN) & drain_ready & ~fetch_wait;
  assign ring_slot = base + 11'(fetched);
  assign ring_tag = TAG_W'({fetch_mask, 3'd0});

  // peer ends out of the peer-end store
  logic [POS_W-1:0]         peers_read;
  logic [POS_W-1:0]         peers_back;
  logic [POS_W-1:0]         peers_sent;
  logic [POS_W-1:0]         peers_pushed;
  logic [POS_W-1:0]         last_end;
  logic [PEER_W-1:0]        end_entry [8];
  logic [POS_W-1:0]         peer_left;
  logic [3:0]               peer_space;
  logic [2:0]               peer_chunk;
  logic [3:0]               peer_mask;

  assign peers_pushed = ended ? peers_total : group_peers;
  assign peer_left = peers_pushed - peers_read;
  assign peer_space = 4'd8 - 4'(peers_read - peers_sent);

  always_comb begin
    peer_chunk = 3'd4;
    if (peer_space < 4'(peer_chunk)) begin
      peer_chunk = peer_space[2:0];
    end
    if (peer_left < POS_W'(peer_chunk)) begin
      peer_chunk = peer_left[2:0];
    end
    for (int k = 0; k < 4; k++) begin
      peer_mask[k] = 3'(k) < peer_chunk;
    end
  end

  assign peer_request = (phase == DRAIN) & ~dropped & (peer_chunk != 3'd0);
  assign peer_index = peer_first + 11'(peers_read);
  assign peer_tag = TAG_W'({peer_mask, peers_read[2:0]});

  // slots of a row are released after its beat has left and, if it closed a
  // peer group, after its peer end has left the store
  logic [POS_W-1:0]         resolved;
  logic                     ends_back;
  logic [POS_W-1:0]         safe;
  logic [POS_W-1:0]         released;
  logic [10:0]              released_slots;
  logic [4:0]               burst_left;
  logic                     burst_peer;

  assign resolved = ended ? rows_total : group_rows - POS_W'(1);
  assign ends_back = peers_back == peers_pushed;
  assign safe = ends_back ? resolved : last_end;

  always_comb begin
    released = (sent < safe) ? sent : safe;
    if (dropped && burst_left == 5'd0 && fetched == sent) begin
      released = group_rows;
    end
    if (phase != DRAIN) begin
      released = rows_total;
    end
  end

  assign active = phase != IDLE;
  assign holding = (phase == DRAIN) | (phase == HOLD);
  assign spill_slot = base;
  // registered; a new spill starts from its base
  always_ff @(posedge clk) begin
    if (event_spill && phase == IDLE) begin
      released_slots <= '0;
    end else begin
      released_slots <= released[10:0];
    end
  end

  assign free_slot = base + released_slots;

  // write bursts
  logic [4:0]               to_boundary;
  logic [POS_W-1:0]         beats_ready;
  logic [4:0]               row_burst;
  logic                     row_burst_ready;
  logic                     peer_beat_ready;
  logic                     write_address;
  logic                     write_data;
  logic                     data_ready;
  logic [POS_W-1:0]         rows_in;

  // a burst ends after 16 beats or at the next 4 KiB boundary of the address
  assign to_boundary = (row_address[11:9] == 3'b111) ? 5'd16 - {1'b0, row_address[8:5]} : 5'd16;
  assign rows_in = ended ? rows_total + POS_W'(rows_total[0]) : {group_rows[POS_W-1:1], 1'b0};
  assign beats_ready = (rows_in - burst_rows) >> 1;
  assign row_burst = (beats_ready < POS_W'(to_boundary)) ? beats_ready[4:0] : to_boundary;
  // The burst and read decisions below are registered, so they trail the
  // counters by a cycle. No request is made in the cycle after a counter
  // moves (settle), which keeps a stale decision from being used twice.
  logic                     settle;
  logic                     sent_is_last;
  logic [4:0]               row_burst_q;
  logic                     row_burst_ready_q;
  logic                     peer_beat_ready_q;

  assign row_burst_ready = (row_burst != 5'd0) & (ended | (row_burst == to_boundary));
  assign peer_beat_ready = (peers_back != peers_sent)
                         & ((peers_back - peers_sent >= POS_W'(8)) | (ended & peers_back == peers_total));
  assign write_address = (phase == DRAIN) & ~dropped & ~settle & (burst_left == 5'd0)
                       & (peer_beat_ready_q | row_burst_ready_q);
  assign data_ready = burst_peer | (row_valid[sent[1:0]] & (row_valid[sent[1:0] + 2'd1] | sent_is_last));
  assign write_data = (burst_left != 5'd0) & data_ready;

  // read-back requests
  logic [POS_W-1:0]         reads_rows;
  logic [POS_W-1:0]         reads_peers;
  logic [SPILL_ADDR_W-1:0]  read_row_address;
  logic [SPILL_ADDR_W-1:0]  read_peer_address;
  logic [2:0]               reads_open;
  logic [3:0]               read_kind;
  logic                     peer_beat_open;
  logic [4:0]               read_boundary;
  logic [POS_W-1:0]         read_beats_left;
  logic [POS_W-1:0]         read_room;
  logic [4:0]               read_burst;
  logic                     read_rows_ready;
  logic                     read_peers_ready;
  logic                     read_peer_first;

  assign read_boundary = (read_row_address[11:9] == 3'b111) ? 5'd16 - {1'b0, read_row_address[8:5]} : 5'd16;
  assign read_beats_left = (rows_total + POS_W'(1) - reads_rows) >> 1;
  assign read_burst = (read_beats_left < POS_W'(read_boundary)) ? read_beats_left[4:0] : read_boundary;
  assign read_room = (head_released + POS_W'(RING_SLOTS) - reads_rows) >> 1;
  logic                     read_rows_ready_q;
  logic                     read_peers_ready_q;
  logic                     read_peer_first_q;
  logic [4:0]               read_burst_q;

  assign read_rows_ready = (reads_open != 3'd4) & (read_burst != 5'd0) & (read_room >= POS_W'(read_burst));
  assign read_peers_ready = (reads_open != 3'd4) & ratio & ~peer_beat_open & (reads_peers < peers_total)
                          & (reads_peers + POS_W'(8) <= peers_taken + POS_W'(RING_SLOTS));
  assign read_peer_first = read_peers_ready & (~read_rows_ready | (reads_peers < peers_taken + POS_W'(64)));

  // The ring slot after the last row of an odd group holds a stale record, so
  // the second half of that beat is sent as zero.
  logic pad_beat;

  assign pad_beat = ended & rows_total[0] & (sent[POS_W-1:1] == rows_total[POS_W-1:1]);

  // channel beat
  always_comb begin
    spill_up_valid = 1'b0;
    spill_up_kind = SPILL_UP_WRITE_ADDR;
    spill_up_addr = row_address;
    spill_up_len = '0;
    spill_up_last = 1'b0;
    spill_up_data = {row_entry[sent[1:0] + 2'd1], row_entry[sent[1:0]]};
    if (pad_beat) begin
      spill_up_data[2*RECORD_W-1:RECORD_W] = '0;
    end
    if (phase == REFILL) begin
      spill_up_valid = ~settle & (read_rows_ready_q | read_peers_ready_q);
      spill_up_kind = SPILL_UP_READ_ADDR;
      if (read_peer_first_q) begin
        spill_up_addr = read_peer_address;
      end else begin
        spill_up_addr = read_row_address;
        spill_up_len = SPILL_LEN_W'(read_burst_q - 5'd1);
      end
    end else if (burst_left != 5'd0) begin
      spill_up_valid = data_ready;
      spill_up_kind = SPILL_UP_WRITE_DATA;
      spill_up_last = burst_left == 5'd1;
      if (burst_peer) begin
        for (int k = 0; k < 8; k++) begin
          spill_up_data[k*PEER_W +: PEER_W] = end_entry[k];
        end
      end
    end else begin
      spill_up_valid = write_address;
      if (peer_beat_ready_q) begin
        spill_up_addr = peer_address;
      end else begin
        spill_up_len = SPILL_LEN_W'(row_burst_q - 5'd1);
      end
    end
  end

  // returning data, straight from the tile port registers
  logic                     down_valid;
  logic                     down_kind;
  logic                     down_last;
  logic [SPILL_DATA_W-1:0]  down_data;
  logic                     held_peer;
  logic [4*PEER_W-1:0]      held_ends;
  logic                     read_is_peer;
  logic                     take_data;
  logic [POS_W-1:0]         rows_left_back;
  logic [POS_W-1:0]         peers_left_back;

  assign down_valid = spill_down_valid;
  assign down_kind = spill_down_kind;
  assign down_last = spill_down_last;
  assign down_data = spill_down_data;

  assign read_is_peer = read_kind[0];
  assign take_data = down_valid & (down_kind == SPILL_DOWN_READ_DATA);
  assign rows_left_back = rows_total - refill_rows;
  assign peers_left_back = peers_total - refill_peers;

  always_comb begin
    refill_mask = 2'd0;
    refill_slot = base + 11'(refill_rows);
    refill_record = down_data;
    peer_refill_mask = '0;
    peer_refill_index = peer_first + 11'(refill_peers);
    peer_refill_value = held_peer ? held_ends : down_data[4*PEER_W-1:0];
    if (take_data && !read_is_peer) begin
      refill_mask = {rows_left_back > POS_W'(1), 1'b1};
    end
    if ((take_data && read_is_peer) || held_peer) begin
      for (int k = 0; k < 4; k++) begin
        peer_refill_mask[k] = peers_left_back > POS_W'(k);
      end
    end
  end

  // overflow of a half
  logic [POS_W-1:0] drop_counted;
  logic [POS_W-1:0] drop_left;

  assign drop_left = group_rows - drop_counted;
  assign drop_rows = ~dropped ? 3'd0 : (drop_left > POS_W'(4)) ? 3'd4 : drop_left[2:0];
  assign drop_finished = dropped & ended & (drop_counted == rows_total) & (writes_open == '0)
                       & (burst_left == 5'd0);
  assign settled = dropped | (phase == HOLD) | (phase == REFILL) | (phase == FLUSH);

  // phase and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      half <= 1'b0;
      ended <= 1'b0;
      dropped <= 1'b0;
      overflow <= 1'b0;
      writes_open <= '0;
      burst_left <= '0;
      burst_peer <= 1'b0;
      burst_rows <= '0;
      fetched <= '0;
      sent <= '0;
      fetch_wait <= 1'b0;
      row_valid <= '0;
      peers_read <= '0;
      peers_back <= '0;
      peers_sent <= '0;
      drop_counted <= '0;
      reads_rows <= '0;
      reads_peers <= '0;
      reads_open <= '0;
      peer_beat_open <= 1'b0;
      held_peer <= 1'b0;
      refill_rows <= '0;
      refill_peers <= '0;
      rows_total <= '0;
    end else begin
      overflow <= 1'b0;
      if (event_spill && phase == IDLE) begin
        phase <= DRAIN;
        ended <= 1'b0;
        dropped <= 1'b0;
        burst_rows <= '0;
        fetched <= '0;
        sent <= '0;
        row_valid <= '0;
        peers_read <= '0;
        peers_back <= '0;
        peers_sent <= '0;
        drop_counted <= '0;
        reads_rows <= '0;
        reads_peers <= '0;
        refill_rows <= '0;
        refill_peers <= '0;
      end
      if (event_end && phase == DRAIN) begin
        ended <= 1'b1;
        rows_total <= event_rows;
      end
      if (phase == DRAIN && !dropped && group_rows > row_limit) begin
        dropped <= 1'b1;
        overflow <= 1'b1;
      end
      if (dropped) begin
        drop_counted <= drop_counted + POS_W'(drop_rows);
      end

      // drain reads
      if (ring_grant) begin
        fetched <= fetched + POS_W'(fetch_chunk);
        fetch_wait <= 1'b1;
      end
      if (ring_return) begin
        fetch_wait <= 1'b0;
        for (int k = 0; k < 4; k++) begin
          row_valid[fetch_first_held + 2'(k)] <= fetch_mask_held[k];
        end
      end
      if (peer_grant) begin
        peers_read <= peers_read + POS_W'(peer_chunk);
      end
      if (peer_return) begin
        peers_back <= peers_back + POS_W'($countones(peer_return_tag[6:3]));
      end

      // write bursts
      writes_open <= writes_open + 16'(write_address && spill_up_ready)
                   - 16'(down_valid && down_kind == SPILL_DOWN_WRITE_RESP);
      if (write_address && spill_up_ready) begin
        burst_peer <= peer_beat_ready_q;
        if (peer_beat_ready_q) begin
          burst_left <= 5'd1;
        end else begin
          burst_left <= row_burst_q;
          burst_rows <= burst_rows + POS_W'({row_burst_q, 1'b0});
        end
      end
      if (write_data && spill_up_ready) begin
        burst_left <= burst_left - 5'd1;
        if (burst_peer) begin
          peers_sent <= (peers_back - peers_sent >= POS_W'(8)) ? peers_sent + POS_W'(8) : peers_back;
        end else begin
          sent <= (sent + POS_W'(2) > rows_total && ended) ? rows_total : sent + POS_W'(2);
          row_valid[sent[1:0]] <= 1'b0;
          row_valid[sent[1:0] + 2'd1] <= 1'b0;
        end
      end

      // drain complete
      if (phase == DRAIN && ended && !dropped && sent == rows_total && peers_sent == peers_total
          && writes_open == '0 && burst_left == 5'd0) begin
        phase <= HOLD;
      end
      if (phase == DRAIN && drop_skipped) begin
        phase <= IDLE;
        dropped <= 1'b0;
      end
      if (phase == HOLD && head_spilled) begin
        phase <= REFILL;
      end

      // read-back
      if (phase == REFILL && spill_up_valid && spill_up_ready) begin
        if (read_peer_first_q) begin
          reads_peers <= reads_peers + POS_W'(8);
          peer_beat_open <= 1'b1;
        end else begin
          reads_rows <= reads_rows + POS_W'({read_burst_q, 1'b0});
        end
      end
      if (take_data) begin
        if (read_is_peer) begin
          held_peer <= 1'b1;
          refill_peers <= refill_peers + POS_W'($countones(peer_refill_mask));
        end else begin
          refill_rows <= refill_rows + POS_W'({refill_mask[1], refill_mask[0]} == 2'b11 ? 2 : 1);
        end
      end
      if (held_peer) begin
        held_peer <= 1'b0;
        peer_beat_open <= 1'b0;
        refill_peers <= refill_peers + POS_W'($countones(peer_refill_mask));
      end
      reads_open <= reads_open + 3'(phase == REFILL && spill_up_valid && spill_up_ready)
                  - 3'(take_data && down_last);
      if (phase == REFILL && group_done) begin
        phase <= FLUSH;
      end
      if (phase == FLUSH && reads_open == 3'd0) begin
        phase <= IDLE;
        half <= ~half;
      end
    end
  end

  // registered request decisions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 1'b0;
      sent_is_last <= 1'b0;
      row_burst_ready_q <= 1'b0;
      peer_beat_ready_q <= 1'b0;
      read_rows_ready_q <= 1'b0;
      read_peers_ready_q <= 1'b0;
      read_peer_first_q <= 1'b0;
    end else begin
      settle <= (spill_up_valid & spill_up_ready) | (event_spill & (phase == IDLE));
      sent_is_last <= ended & (sent + POS_W'(1) == rows_total);
      row_burst_ready_q <= row_burst_ready;
      peer_beat_ready_q <= peer_beat_ready;
      read_rows_ready_q <= read_rows_ready;
      read_peers_ready_q <= read_peers_ready;
      read_peer_first_q <= read_peer_first;
    end
  end

  always_ff @(posedge clk) begin
    row_burst_q <= row_burst;
    read_burst_q <= read_burst;
  end

  // kinds of the open reads, oldest in bit 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_kind <= '0;
    end else begin
      logic [3:0] kinds;
      kinds = read_kind;
      if (take_data && down_last) begin
        kinds = {1'b0, kinds[3:1]};
      end
      if (phase == REFILL && spill_up_valid && spill_up_ready) begin
        kinds[2'(reads_open - 3'(take_data && down_last))] = read_peer_first_q;
      end
      read_kind <= kinds;
    end
  end

  // drain buffer
  logic row_clk;

  wru_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (ring_return | ~rst_n),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int k = 0; k < 4; k++) begin
      row_entry[fetch_first_held + 2'(k)] <= ring_return_data[k*RECORD_W +: RECORD_W];
    end
  end

  // data registers
  always_ff @(posedge clk) begin
    if (ring_grant) begin
      fetch_mask_held <= fetch_mask;
      fetch_first_held <= fetched[1:0];
    end
    if (event_spill && phase == IDLE) begin
      base <= group_base;
      peer_first <= group_peer_first;
      ratio <= (open_function == FUNCTION_PERCENT_RANK) | (open_function == FUNCTION_CUME_DIST);
      row_limit <= half_rows;
      row_address <= half_base;
      peer_address <= half_base + peer_offset;
      read_row_address <= half_base;
      read_peer_address <= half_base + peer_offset;
    end
    if (event_end && phase == DRAIN) begin
      peers_total <= event_peers;
    end
    // released must never fall, since the ring reads a step back as a release
    // of up to 2,047 slots. Rows of an open peer group go as they are sent, so
    // while every pushed end is back, last_end follows the resolved count (the
    // closing row of the next end pushed) instead of the last end read.
    if (event_spill && phase == IDLE) begin
      last_end <= '0;
    end else if (ends_back) begin
      last_end <= resolved;
    end
    if (peer_return) begin
      for (int k = 0; k < 4; k++) begin
        if (peer_return_tag[3+k]) begin
          end_entry[peer_return_tag[2:0] + 3'(k)] <= peer_return_data[k*PEER_W +: PEER_W];
          last_end <= peer_return_data[k*PEER_W +: PEER_W];
        end
      end
    end
    if (write_address && spill_up_ready) begin
      if (peer_beat_ready_q) begin
        peer_address <= peer_address + SPILL_ADDR_W'(32);
      end else begin
        row_address <= row_address + (SPILL_ADDR_W'(row_burst_q) << 5);
      end
    end
    if (phase == REFILL && spill_up_valid && spill_up_ready) begin
      if (read_peer_first_q) begin
        read_peer_address <= read_peer_address + SPILL_ADDR_W'(32);
      end else begin
        read_row_address <= read_row_address + (SPILL_ADDR_W'(read_burst_q) << 5);
      end
    end
    if (take_data && read_is_peer) begin
      held_ends <= down_data[8*PEER_W-1:4*PEER_W];
    end
  end

endmodule
