module wru_rank
  import wru_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [2:0]                  beat_rows,
  input  logic                        beat_start,
  input  logic                        beat_last,
  input  logic [LANES*ID_W-1:0]       beat_id,
  input  logic [LANES*KEY_W-1:0]      beat_key,
  input  logic [LANES*PAYLOAD_W-1:0]  beat_payload,
  input  logic                        beat_mark_end,
  input  logic                        beat_mark_spill,

  // group events of this cycle
  output logic                        event_start,
  output logic                        event_end,
  output logic                        event_spill,
  output logic [POS_W-1:0]            event_rows,
  output logic [POS_W-1:0]            event_peers,
  output logic [10:0]                 event_base,
  output logic [10:0]                 event_peer_first,

  // ring write, driven to the collars
  output logic [2:0]                  write_rows,
  output logic [10:0]                 write_slot,
  output logic [LANES*RECORD_W-1:0]   write_record,

  // peer-end push, driven to the collars
  output logic [2:0]                  push_count,
  output logic [10:0]                 push_index,
  output logic [LANES*PEER_W-1:0]     push_value,

  // open group state
  output logic [10:0]                 ring_head,
  output logic [POS_W-1:0]            group_rows,
  output logic [POS_W-1:0]            group_peers,
  output logic [10:0]                 group_base,
  output logic [10:0]                 group_peer_first
);

  logic                     group_open;
  logic [KEY_W-1:0]         last_key;
  logic [RANK_W-1:0]        peer_rank;
  logic [10:0]              peer_head;

  logic                     start;
  logic [POS_W-1:0]         base_pos;
  logic [LANES-1:0]         lane_valid;
  logic [LANES-1:0]         new_peer;
  logic [LANES-1:0]         push;
  logic [LANES*RANK_W-1:0]  lane_rank;
  logic [RANK_W-1:0]        run_rank;
  logic [2:0]               push_total;
  logic [LANES*2-1:0]       push_lane;
  logic [KEY_W-1:0]         lane_key [LANES];
  logic [KEY_W-1:0]         prev_key [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_valid[i] = 3'(i) < beat_rows;
      lane_key[i] = beat_key[i*KEY_W +: KEY_W];
    end
  end

  assign start = (beat_rows != 3'd0) & (beat_start | ~group_open);
  assign base_pos = start ? '0 : group_rows;

  // peer boundaries and ranks
  always_comb begin
    prev_key[0] = last_key;
    for (int i = 1; i < LANES; i++) begin
      prev_key[i] = lane_key[i-1];
    end
    for (int i = 0; i < LANES; i++) begin
      new_peer[i] = lane_key[i] != prev_key[i];
    end
    new_peer[0] = new_peer[0] | start;
    new_peer = new_peer & lane_valid;
    push = new_peer & {3'b111, ~start};
  end

  always_comb begin
    run_rank = peer_rank;
    for (int i = 0; i < LANES; i++) begin
      if (new_peer[i]) begin
        run_rank = base_pos + RANK_W'(i + 1);
      end
      lane_rank[i*RANK_W +: RANK_W] = run_rank;
    end
  end

  // pack pushed ends from slot 0
  // Every slot index is a constant. A part-select at the running count comes
  // out of Yosys with a negative offset, which Verilator computes wrongly, so
  // the sign-off command's mutant runs saw wrong peer ends.
  always_comb begin
    push_total = 3'd0;
    push_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int s = 0; s < LANES; s++) begin
        if (push[i] && push_total == 3'(s)) begin
          push_lane[s*2 +: 2] = 2'(i);
        end
      end
      push_total = push_total + 3'(push[i]);
    end
  end

  assign event_start = start;
  assign event_end = ((beat_rows != 3'd0) & beat_last) | beat_mark_end;
  assign event_spill = beat_mark_spill;
  assign event_rows = base_pos + POS_W'(beat_rows);
  assign event_peers = (start ? '0 : group_peers) + POS_W'(push_total);
  assign event_base = ring_head;
  assign event_peer_first = peer_head;

  // open group state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      group_rows <= '0;
      group_peers <= '0;
      group_base <= '0;
      group_peer_first <= '0;
      ring_head <= '0;
      peer_head <= '0;
      peer_rank <= '0;
      write_rows <= 3'd0;
      push_count <= 3'd0;
    end else begin
      if (start) begin
        group_open <= 1'b1;
        group_base <= ring_head;
        group_peer_first <= peer_head;
      end
      if (event_end) begin
        group_open <= 1'b0;
      end
      if (beat_rows != 3'd0) begin
        group_rows <= event_rows;
        group_peers <= event_peers;
        peer_rank <= run_rank;
      end
      ring_head <= ring_head + 11'(beat_rows);
      peer_head <= peer_head + 11'(push_total);
      write_rows <= beat_rows;
      push_count <= push_total;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_rows != 3'd0) begin
      last_key <= lane_key[beat_rows[1:0] - 2'd1];
    end
    write_slot <= ring_head;
    push_index <= peer_head;
    for (int i = 0; i < LANES; i++) begin
      write_record[i*RECORD_W +: RECORD_W] <= {lane_rank[i*RANK_W +: RANK_W],
                                               beat_payload[i*PAYLOAD_W +: PAYLOAD_W],
                                               beat_id[i*ID_W +: ID_W]};
      push_value[i*PEER_W +: PEER_W] <= base_pos + POS_W'(push_lane[i*2 +: 2]);
    end
  end

endmodule
