module wru_engine
  import wru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [ENGINE_W-1:0]           engine_id,

  // rows of this engine, from the tile port register
  input  logic [LANES-1:0]              in_lane_valid,
  input  logic [LANES-1:0]              in_start,
  input  logic [LANES-1:0]              in_last,
  input  logic [LANES*ID_W-1:0]         in_id,
  input  logic [LANES*KEY_W-1:0]        in_key,
  input  logic [LANES*PAYLOAD_W-1:0]    in_payload,
  input  logic                          in_mark_valid,
  input  logic                          in_mark_spill,
  input  logic [CFG_W-1:0]              in_cfg,
  input  logic [SPILL_ADDR_W-1:0]       spill_base,
  input  logic [SPILL_SHIFT_W-1:0]      spill_shift,

  // credits and status
  output logic [CREDIT_W-1:0]           credit,
  output logic                          group_done,
  output logic                          idle,
  output logic [CREDIT_W-1:0]           drop_rows,
  output logic                          overflow,

  // results
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [RESULT_W-1:0]           res_data,

  // spill requests and responses
  output logic                          spill_up_valid,
  input  logic                          spill_up_ready,
  output logic [1:0]                    spill_up_kind,
  output logic [SPILL_ADDR_W-1:0]       spill_up_addr,
  output logic [SPILL_LEN_W-1:0]        spill_up_len,
  output logic [SPILL_DATA_W-1:0]       spill_up_data,
  output logic                          spill_up_last,
  input  logic                          spill_down_valid,
  input  logic                          spill_down_kind,
  input  logic [SPILL_DATA_W-1:0]       spill_down_data,
  input  logic                          spill_down_last,
  input  logic [1:0]                    spill_down_resp,

  // ring banks, through the collars (d-side of the collar registers)
  output logic [BANKS-1:0]              ring_ce,
  output logic [BANKS-1:0]              ring_we,
  output logic [BANKS*BANK_ADDR_W-1:0]  ring_addr,
  output logic [BANKS*RECORD_W-1:0]     ring_wdata,
  input  logic [BANKS*RECORD_W-1:0]     ring_rdata,
  input  logic [BANKS*RECORD_W-1:0]     ring_bypass,

  // peer-end banks, through the collars
  output logic [BANKS-1:0]              peer_ce,
  output logic [BANKS-1:0]              peer_we,
  output logic [BANKS*BANK_ADDR_W-1:0]  peer_addr,
  output logic [BANKS*PEER_W-1:0]       peer_wdata,
  input  logic [BANKS*PEER_W-1:0]       peer_rdata,
  input  logic [BANKS*PEER_W-1:0]       peer_bypass,

  input  logic                          test_mode,
  input  logic                          scan_en
);

  localparam int TAG_W = 8;

  // ingest buffer
  logic [2:0]                  beat_rows;
  logic                        beat_start;
  logic                        beat_last;
  logic [LANES*ID_W-1:0]       beat_id;
  logic [LANES*KEY_W-1:0]      beat_key;
  logic [LANES*PAYLOAD_W-1:0]  beat_payload;
  logic                        beat_mark_end;
  logic                        beat_mark_spill;
  logic [CFG_W-1:0]            beat_cfg;

  wru_ingest_fifo u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_lane_valid   (in_lane_valid),
    .in_start        (in_start),
    .in_last         (in_last),
    .in_id           (in_id),
    .in_key          (in_key),
    .in_payload      (in_payload),
    .in_mark_valid   (in_mark_valid),
    .in_mark_spill   (in_mark_spill),
    .in_cfg          (in_cfg),
    .beat_rows       (beat_rows),
    .beat_start      (beat_start),
    .beat_last       (beat_last),
    .beat_id         (beat_id),
    .beat_key        (beat_key),
    .beat_payload    (beat_payload),
    .beat_mark_end   (beat_mark_end),
    .beat_mark_spill (beat_mark_spill),
    .beat_cfg        (beat_cfg)
  );

  // rank stage
  logic                        event_start;
  logic                        event_end;
  logic                        event_spill;
  logic [POS_W-1:0]            event_rows;
  logic [POS_W-1:0]            event_peers;
  logic [10:0]                 event_base;
  logic [10:0]                 event_peer_first;
  logic [2:0]                  write_rows;
  logic [10:0]                 write_slot;
  logic [LANES*RECORD_W-1:0]   write_record;
  logic [2:0]                  push_count;
  logic [10:0]                 push_index;
  logic [LANES*PEER_W-1:0]     push_value;
  logic [10:0]                 ring_head;
  logic [POS_W-1:0]            group_rows;
  logic [POS_W-1:0]            group_peers;
  logic [10:0]                 group_base;
  logic [10:0]                 group_peer_first;

  wru_rank u_rank (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_rows        (beat_rows),
    .beat_start       (beat_start),
    .beat_last        (beat_last),
    .beat_id          (beat_id),
    .beat_key         (beat_key),
    .beat_payload     (beat_payload),
    .beat_mark_end    (beat_mark_end),
    .beat_mark_spill  (beat_mark_spill),
    .event_start      (event_start),
    .event_end        (event_end),
    .event_spill      (event_spill),
    .event_rows       (event_rows),
    .event_peers      (event_peers),
    .event_base       (event_base),
    .event_peer_first (event_peer_first),
    .write_rows       (write_rows),
    .write_slot       (write_slot),
    .write_record     (write_record),
    .push_count       (push_count),
    .push_index       (push_index),
    .push_value       (push_value),
    .ring_head        (ring_head),
    .group_rows       (group_rows),
    .group_peers      (group_peers),
    .group_base       (group_base),
    .group_peer_first (group_peer_first)
  );

  // descriptor queue
  logic [3:0]              tail;
  logic [2:0]              open_index;
  logic [2:0]              end_index;
  logic [2:0]              spill_index;
  logic [10:0]             desc_base [DESCRIPTORS];
  logic [POS_W-1:0]        desc_rows [DESCRIPTORS];
  logic [10:0]             desc_peer_first [DESCRIPTORS];
  logic [POS_W-1:0]        desc_peers [DESCRIPTORS];
  logic [CFG_W-1:0]        desc_cfg [DESCRIPTORS];
  logic [DESCRIPTORS-1:0]  desc_ended;
  logic [DESCRIPTORS-1:0]  desc_spilled;
  logic [DESCRIPTORS-1:0]  desc_dropped;
  logic [DESCRIPTORS-1:0]  desc_single;

  logic                    spill_active;
  logic                    spill_holding;
  logic                    spill_settled;
  logic                    spill_dropped;
  logic                    spill_drop_finished;
  logic [10:0]             spill_slot;
  logic [10:0]             spill_free_slot;
  logic [POS_W-1:0]        refill_rows;
  logic [POS_W-1:0]        refill_peers;

  assign open_index = tail[2:0] - 3'd1;
  assign end_index = event_start ? tail[2:0] : open_index;

  // Readiness of each descriptor is registered to keep the lookup shallow for
  // the four readers. A slot that starts a new group is cleared at once,
  // because its registered flag may still hold the last group's state.
  logic [DESCRIPTORS-1:0]  desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= '0;
    end else begin
      for (int d = 0; d < DESCRIPTORS; d++) begin
        desc_ready[d] <= desc_ended[d] & (~desc_spilled[d] | spill_settled | desc_dropped[d])
                       & ~(event_start & (tail[2:0] == 3'(d)));
      end
    end
  end

  function automatic logic available(input logic [3:0] pointer);
    return (pointer != tail) & desc_ready[pointer[2:0]];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      spill_index <= '0;
      desc_ended <= '0;
      desc_spilled <= '0;
      desc_dropped <= '0;
    end else begin
      if (event_start) begin
        tail <= tail + 4'd1;
        desc_ended[tail[2:0]] <= 1'b0;
        desc_spilled[tail[2:0]] <= 1'b0;
        desc_dropped[tail[2:0]] <= 1'b0;
      end
      if (event_end) begin
        desc_ended[end_index] <= 1'b1;
      end
      if (event_spill) begin
        desc_spilled[open_index] <= 1'b1;
        spill_index <= open_index;
      end
      if (spill_dropped) begin
        desc_dropped[spill_index] <= 1'b1;
      end
    end
  end

  // descriptor fields, written once at the start and once at the end
  for (genvar d = 0; d < DESCRIPTORS; d++) begin : descriptor
    logic start_clk;
    logic end_clk;

    wru_clock_gate u_start_gate (
      .clk         (clk),
      .enable      ((event_start & (tail[2:0] == 3'(d))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (start_clk)
    );

    wru_clock_gate u_end_gate (
      .clk         (clk),
      .enable      ((event_end & (end_index == 3'(d))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (end_clk)
    );

    logic [10:0]       base;
    logic [10:0]       peer_first;
    logic [CFG_W-1:0]  cfg;
    logic [POS_W-1:0]  rows;
    logic [POS_W-1:0]  peers;
    logic              single;

    always_ff @(posedge start_clk) begin
      base <= event_base;
      peer_first <= event_peer_first;
      cfg <= beat_cfg;
    end

    always_ff @(posedge end_clk) begin
      rows <= event_rows;
      peers <= event_peers;
      single <= event_rows == POS_W'(1);
    end

    assign desc_base[d] = base;
    assign desc_peer_first[d] = peer_first;
    assign desc_cfg[d] = cfg;
    assign desc_rows[d] = rows;
    assign desc_peers[d] = peers;
    assign desc_single[d] = single;
  end

  // bank arbiter
  localparam int READ_DRAIN = 0;
  localparam int READ_OWN = 1;
  localparam int READ_LAG = 2;
  localparam int READ_LEAD = 3;

  logic [3:0]                 ring_request;
  logic [4*11-1:0]            ring_request_slot;
  logic [4*TAG_W-1:0]         ring_request_tag;
  logic [3:0]                 ring_grant;
  logic [3:0]                 ring_return;
  logic [TAG_W-1:0]           ring_return_tag;
  logic [BANKS*RECORD_W-1:0]  ring_return_data;
  logic [BANKS*RECORD_W-1:0]  ring_bank_data;
  logic [1:0]                 peer_request;
  logic [2*11-1:0]            peer_request_index;
  logic [2*TAG_W-1:0]         peer_request_tag;
  logic [1:0]                 peer_grant;
  logic [1:0]                 peer_return;
  logic [TAG_W-1:0]           peer_return_tag;
  logic [BANKS*PEER_W-1:0]    peer_return_data;
  logic [1:0]                 refill_mask;
  logic [10:0]                refill_slot;
  logic [2*RECORD_W-1:0]      refill_record;
  logic [BANKS-1:0]           peer_refill_mask;
  logic [10:0]                peer_refill_index;
  logic [BANKS*PEER_W-1:0]    peer_refill_value;

  wru_bank_arbiter #(
    .RING_READERS (4),
    .PEER_READERS (2),
    .TAG_W        (TAG_W)
  ) u_arbiter (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .ingest_rows        (write_rows),
    .ingest_slot        (write_slot),
    .ingest_record      (write_record),
    .refill_mask        (refill_mask),
    .refill_slot        (refill_slot),
    .refill_record      (refill_record),
    .ring_request       (ring_request),
    .ring_request_slot  (ring_request_slot),
    .ring_request_tag   (ring_request_tag),
    .ring_grant         (ring_grant),
    .ring_return        (ring_return),
    .ring_return_tag    (ring_return_tag),
    .ring_return_data   (ring_return_data),
    .ring_bank_data     (ring_bank_data),
    .push_count         (push_count),
    .push_index         (push_index),
    .push_value         (push_value),
    .peer_refill_mask   (peer_refill_mask),
    .peer_refill_index  (peer_refill_index),
    .peer_refill_value  (peer_refill_value),
    .peer_request       (peer_request),
    .peer_request_index (peer_request_index),
    .peer_request_tag   (peer_request_tag),
    .peer_grant         (peer_grant),
    .peer_return        (peer_return),
    .peer_return_tag    (peer_return_tag),
    .peer_return_data   (peer_return_data),
    .ring_ce            (ring_ce),
    .ring_we            (ring_we),
    .ring_addr          (ring_addr),
    .ring_wdata         (ring_wdata),
    .ring_rdata         (ring_rdata),
    .ring_bypass        (ring_bypass),
    .peer_ce            (peer_ce),
    .peer_we            (peer_we),
    .peer_addr          (peer_addr),
    .peer_wdata         (peer_wdata),
    .peer_rdata         (peer_rdata),
    .peer_bypass        (peer_bypass)
  );

  // own records and slot release
  logic                    own_valid;
  logic [RECORD_W-1:0]     own_record;
  logic                    own_consume;
  logic                    own_jump;
  logic [10:0]             own_jump_slot;
  logic [10:0]             own_limit;
  logic [10:0]             free_limit;
  logic [10:0]             emit_free_limit;
  logic [10:0]             free_slot;
  logic                    head_spilled;
  logic [POS_W-1:0]        head_released;
  logic [3:0]              emit_pointer;

  assign own_limit = head_spilled ? spill_slot + 11'(refill_rows)
                   : spill_holding ? spill_slot : ring_head;

  // The reader may hold rows of a group fetched before it spilled. It restarts
  // at the group's base while emission waits on the group in the drain and
  // the hold, so that the group leaves from its read-back.
  logic spill_restart;

  assign spill_restart = spill_holding & ~spill_dropped & (emit_pointer[2:0] == spill_index);
  assign free_limit = (spill_active & (emit_pointer != tail) & desc_spilled[emit_pointer[2:0]])
                    ? spill_free_slot : emit_free_limit;

  wru_ring #(
    .TAG_W (TAG_W)
  ) u_ring (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_limit       (own_limit),
    .read_request     (ring_request[READ_OWN]),
    .read_slot        (ring_request_slot[READ_OWN*11 +: 11]),
    .read_tag         (ring_request_tag[READ_OWN*TAG_W +: TAG_W]),
    .read_grant       (ring_grant[READ_OWN]),
    .read_return      (ring_return[READ_OWN]),
    .read_return_tag  (ring_return_tag),
    .read_bank_data   (ring_bank_data),
    .own_consume      (own_consume),
    .own_jump         (own_jump | spill_restart),
    .own_jump_slot    (spill_restart ? spill_slot : own_jump_slot),
    .own_valid        (own_valid),
    .own_record       (own_record),
    .free_limit       (free_limit),
    .free_slot        (free_slot),
    .credit           (credit),
    .scan_en          (scan_en)
  );

  // lead and lag rows
  logic [3:0]              lead_pointer;
  logic [3:0]              lag_pointer;
  logic                    stream_consume;
  logic                    lead_valid;
  logic                    lead_default;
  logic [PAYLOAD_W-1:0]    lead_payload;
  logic                    lag_valid;
  logic                    lag_default;
  logic [PAYLOAD_W-1:0]    lag_payload;

  // The buffers start at different entries, so the own, LEAD and LAG streams
  // find room for a whole chunk in different cycles of every four, and the
  // fourth is left to ingest.
  wru_offset_reader #(
    .LAG     (1'b0),
    .STAGGER (2),
    .TAG_W   (TAG_W)
  ) u_lead (
    .clk              (clk),
    .rst_n            (rst_n),
    .group_pointer    (lead_pointer),
    .group_available  (available(lead_pointer)),
    .group_dropped    (desc_dropped[lead_pointer[2:0]]),
    .group_spilled    (desc_spilled[lead_pointer[2:0]]),
    .group_base       (desc_base[lead_pointer[2:0]]),
    .group_rows       (desc_rows[lead_pointer[2:0]]),
    .group_offset     (desc_cfg[lead_pointer[2:0]][FUNCTION_W + NTILE_W +: OFFSET_W]),
    .refill_rows      (refill_rows),
    .read_request     (ring_request[READ_LEAD]),
    .read_slot        (ring_request_slot[READ_LEAD*11 +: 11]),
    .read_tag         (ring_request_tag[READ_LEAD*TAG_W +: TAG_W]),
    .read_grant       (ring_grant[READ_LEAD]),
    .read_return      (ring_return[READ_LEAD]),
    .read_return_tag  (ring_return_tag),
    .read_return_data (ring_return_data),
    .consume          (stream_consume),
    .row_valid        (lead_valid),
    .row_default      (lead_default),
    .row_payload      (lead_payload),
    .scan_en          (scan_en)
  );

  wru_offset_reader #(
    .LAG     (1'b1),
    .STAGGER (3),
    .TAG_W   (TAG_W)
  ) u_lag (
    .clk              (clk),
    .rst_n            (rst_n),
    .group_pointer    (lag_pointer),
    .group_available  (available(lag_pointer)),
    .group_dropped    (desc_dropped[lag_pointer[2:0]]),
    .group_spilled    (desc_spilled[lag_pointer[2:0]]),
    .group_base       (desc_base[lag_pointer[2:0]]),
    .group_rows       (desc_rows[lag_pointer[2:0]]),
    .group_offset     (desc_cfg[lag_pointer[2:0]][FUNCTION_W + NTILE_W + OFFSET_W +: OFFSET_W]),
    .refill_rows      (refill_rows),
    .read_request     (ring_request[READ_LAG]),
    .read_slot        (ring_request_slot[READ_LAG*11 +: 11]),
    .read_tag         (ring_request_tag[READ_LAG*TAG_W +: TAG_W]),
    .read_grant       (ring_grant[READ_LAG]),
    .read_return      (ring_return[READ_LAG]),
    .read_return_tag  (ring_return_tag),
    .read_return_data (ring_return_data),
    .consume          (stream_consume),
    .row_valid        (lag_valid),
    .row_default      (lag_default),
    .row_payload      (lag_payload),
    .scan_en          (scan_en)
  );

  // ratio
  logic [3:0]              ratio_pointer;
  logic [POS_W-1:0]        peers_taken;
  logic                    quotient_valid;
  logic [31:0]             quotient;
  logic [NTILE_W-1:0]      quotient_remainder;
  logic                    quotient_pop;
  logic                    ratio_busy;

  wru_ratio #(
    .TAG_W (TAG_W)
  ) u_ratio (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .group_pointer      (ratio_pointer),
    .group_available    (available(ratio_pointer)),
    .group_dropped      (desc_dropped[ratio_pointer[2:0]]),
    .group_spilled      (desc_spilled[ratio_pointer[2:0]]),
    .group_rows         (desc_rows[ratio_pointer[2:0]]),
    .group_single       (desc_single[ratio_pointer[2:0]]),
    .group_function     (desc_cfg[ratio_pointer[2:0]][FUNCTION_W-1:0]),
    .group_ntile        (desc_cfg[ratio_pointer[2:0]][FUNCTION_W +: NTILE_W]),
    .group_peer_first   (desc_peer_first[ratio_pointer[2:0]]),
    .group_peer_count   (desc_peers[ratio_pointer[2:0]]),
    .refill_peers       (refill_peers),
    .peers_taken        (peers_taken),
    .read_request       (peer_request[1]),
    .read_index         (peer_request_index[11 +: 11]),
    .read_tag           (peer_request_tag[TAG_W +: TAG_W]),
    .read_grant         (peer_grant[1]),
    .read_return        (peer_return[1]),
    .read_return_tag    (peer_return_tag),
    .read_return_data   (peer_return_data),
    .quotient_valid     (quotient_valid),
    .quotient           (quotient),
    .quotient_remainder (quotient_remainder),
    .quotient_pop       (quotient_pop),
    .busy               (ratio_busy)
  );

  // emission
  logic emit_busy;

  wru_emit u_emit (
    .clk                (clk),
    .rst_n              (rst_n),
    .group_pointer      (emit_pointer),
    .group_available    (available(emit_pointer)),
    .group_dropped      (desc_dropped[emit_pointer[2:0]]),
    .group_spilled      (desc_spilled[emit_pointer[2:0]]),
    .group_base         (desc_base[emit_pointer[2:0]]),
    .group_rows         (desc_rows[emit_pointer[2:0]]),
    .group_cfg          (desc_cfg[emit_pointer[2:0]]),
    .drop_finished      (spill_drop_finished),
    .own_valid          (own_valid),
    .own_record         (own_record),
    .own_consume        (own_consume),
    .own_jump           (own_jump),
    .own_jump_slot      (own_jump_slot),
    .lead_valid         (lead_valid),
    .lead_default       (lead_default),
    .lead_payload       (lead_payload),
    .lag_valid          (lag_valid),
    .lag_default        (lag_default),
    .lag_payload        (lag_payload),
    .stream_consume     (stream_consume),
    .quotient_valid     (quotient_valid),
    .quotient           (quotient),
    .quotient_remainder (quotient_remainder),
    .quotient_pop       (quotient_pop),
    .group_done         (group_done),
    .free_limit         (emit_free_limit),
    .head_spilled       (head_spilled),
    .head_released      (head_released),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .busy               (emit_busy),
    .scan_en            (scan_en)
  );

  // spill
  wru_engine_spill #(
    .TAG_W (TAG_W)
  ) u_spill (
    .clk               (clk),
    .rst_n             (rst_n),
    .engine_id         (engine_id),
    .spill_base        (spill_base),
    .spill_shift       (spill_shift),
    .event_spill       (event_spill),
    .event_end         (event_end),
    .event_rows        (event_rows),
    .event_peers       (event_peers),
    .open_function     (desc_cfg[open_index][FUNCTION_W-1:0]),
    .group_base        (group_base),
    .group_peer_first  (group_peer_first),
    .group_rows        (group_rows),
    .group_peers       (group_peers),
    .head_spilled      (head_spilled),
    .head_released     (head_released),
    .peers_taken       (peers_taken),
    .group_done        (group_done),
    .drop_skipped      (own_jump),
    .active            (spill_active),
    .holding           (spill_holding),
    .settled           (spill_settled),
    .dropped           (spill_dropped),
    .drop_finished     (spill_drop_finished),
    .spill_slot        (spill_slot),
    .free_slot         (spill_free_slot),
    .refill_rows       (refill_rows),
    .refill_peers      (refill_peers),
    .overflow          (overflow),
    .drop_rows         (drop_rows),
    .ring_request      (ring_request[READ_DRAIN]),
    .ring_slot         (ring_request_slot[READ_DRAIN*11 +: 11]),
    .ring_tag          (ring_request_tag[READ_DRAIN*TAG_W +: TAG_W]),
    .ring_grant        (ring_grant[READ_DRAIN]),
    .ring_return       (ring_return[READ_DRAIN]),
    .ring_return_data  (ring_return_data),
    .peer_request      (peer_request[0]),
    .peer_index        (peer_request_index[0 +: 11]),
    .peer_tag          (peer_request_tag[0 +: TAG_W]),
    .peer_grant        (peer_grant[0]),
    .peer_return       (peer_return[0]),
    .peer_return_tag   (peer_return_tag),
    .peer_return_data  (peer_return_data),
    .refill_mask       (refill_mask),
    .refill_slot       (refill_slot),
    .refill_record     (refill_record),
    .peer_refill_mask  (peer_refill_mask),
    .peer_refill_index (peer_refill_index),
    .peer_refill_value (peer_refill_value),
    .spill_up_valid    (spill_up_valid),
    .spill_up_ready    (spill_up_ready),
    .spill_up_kind     (spill_up_kind),
    .spill_up_addr     (spill_up_addr),
    .spill_up_len      (spill_up_len),
    .spill_up_data     (spill_up_data),
    .spill_up_last     (spill_up_last),
    .spill_down_valid  (spill_down_valid),
    .spill_down_kind   (spill_down_kind),
    .spill_down_data   (spill_down_data),
    .spill_down_last   (spill_down_last),
    .scan_en           (scan_en)
  );

  // nothing held: no row in the pipeline or the ring, no group, no spill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (beat_rows == 3'd0) & ~beat_mark_end & ~beat_mark_spill
            & (write_rows == 3'd0) & (push_count == 3'd0)
            & (emit_pointer == tail) & (free_slot == ring_head)
            & ~spill_active & ~emit_busy & ~ratio_busy;
    end
  end

endmodule
