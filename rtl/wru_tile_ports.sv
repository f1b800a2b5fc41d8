module wru_tile_ports
  import wru_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // rows from the distributor
  input  logic                                         dist_valid,
  input  logic [LANES-1:0]                             dist_lane_valid,
  input  logic [LANES-1:0]                             dist_start,
  input  logic [LANES-1:0]                             dist_last,
  input  logic [LANES*ENGINE_W-1:0]                    dist_engine,
  input  logic [LANES*ID_W-1:0]                        dist_id,
  input  logic [LANES*KEY_W-1:0]                       dist_key,
  input  logic [LANES*PAYLOAD_W-1:0]                   dist_payload,
  input  logic                                         dist_mark_valid,
  input  logic                                         dist_mark_spill,
  input  logic [ENGINE_W-1:0]                          dist_mark_engine,
  output logic [ENGINES_PER_TILE*CREDIT_W-1:0]         dist_credit,
  output logic [ENGINES_PER_TILE-1:0]                  dist_group_done,
  output logic                                         dist_idle,

  // configuration
  input  logic [TILE_W-1:0]                            cfg_tile,
  input  logic [CFG_W-1:0]                             cfg_query,
  input  logic [SPILL_ADDR_W-1:0]                      cfg_spill_base,
  input  logic [SPILL_SHIFT_W-1:0]                     cfg_spill_shift,

  // results to the merger
  output logic                                         merge_valid,
  output logic [RESULT_W-1:0]                          merge_data,
  input  logic                                         merge_credit,

  // spill channel
  output logic                                         spill_up_valid,
  output logic [1:0]                                   spill_up_kind,
  output logic [ENGINE_W-1:0]                          spill_up_engine,
  output logic [SPILL_ADDR_W-1:0]                      spill_up_addr,
  output logic [SPILL_LEN_W-1:0]                       spill_up_len,
  output logic [SPILL_DATA_W-1:0]                      spill_up_data,
  output logic                                         spill_up_last,
  input  logic                                         spill_up_credit,
  input  logic                                         spill_down_valid,
  input  logic                                         spill_down_kind,
  input  logic [ENGINE_W-1:0]                          spill_down_engine,
  input  logic [SPILL_DATA_W-1:0]                      spill_down_data,
  input  logic                                         spill_down_last,
  input  logic [1:0]                                   spill_down_resp,
  output logic [ENGINES_PER_TILE*CREDIT_W-1:0]         spill_drop_rows,
  output logic [ENGINES_PER_TILE-1:0]                  spill_overflow,

  // memory test
  input  logic                                         bist_start,
  input  logic                                         bist_mode,
  output logic                                         bist_done,
  output logic                                         bist_pass,
  output logic [MACRO_INDEX_W-1:0]                     bist_fail_macro,
  output logic [BIST_ADDR_W-1:0]                       bist_fail_addr,

  // engines
  output logic [ENGINES_PER_TILE-1:0][ENGINE_W-1:0]    engine_id,
  output logic [ENGINES_PER_TILE-1:0][LANES-1:0]       engine_lane_valid,
  output logic [LANES-1:0]                             engine_start,
  output logic [LANES-1:0]                             engine_last,
  output logic [LANES*ID_W-1:0]                        engine_row_id,
  output logic [LANES*KEY_W-1:0]                       engine_key,
  output logic [LANES*PAYLOAD_W-1:0]                   engine_payload,
  output logic [ENGINES_PER_TILE-1:0]                  engine_mark_valid,
  output logic                                         engine_mark_spill,
  output logic [CFG_W-1:0]                             engine_cfg,
  output logic [SPILL_ADDR_W-1:0]                      engine_spill_base,
  output logic [SPILL_SHIFT_W-1:0]                     engine_spill_shift,
  input  logic [ENGINES_PER_TILE-1:0][CREDIT_W-1:0]    engine_credit,
  input  logic [ENGINES_PER_TILE-1:0]                  engine_group_done,
  input  logic [ENGINES_PER_TILE-1:0]                  engine_idle,
  input  logic [ENGINES_PER_TILE-1:0][CREDIT_W-1:0]    engine_drop_rows,
  input  logic [ENGINES_PER_TILE-1:0]                  engine_overflow,
  input  logic [ENGINES_PER_TILE-1:0]                  engine_res_valid,
  output logic [ENGINES_PER_TILE-1:0]                  engine_res_ready,
  input  logic [ENGINES_PER_TILE-1:0][RESULT_W-1:0]    engine_res_data,
  input  logic [ENGINES_PER_TILE-1:0]                  engine_up_valid,
  output logic [ENGINES_PER_TILE-1:0]                  engine_up_ready,
  input  logic [ENGINES_PER_TILE-1:0][1:0]             engine_up_kind,
  input  logic [ENGINES_PER_TILE-1:0][SPILL_ADDR_W-1:0] engine_up_addr,
  input  logic [ENGINES_PER_TILE-1:0][SPILL_LEN_W-1:0] engine_up_len,
  input  logic [ENGINES_PER_TILE-1:0][SPILL_DATA_W-1:0] engine_up_data,
  input  logic [ENGINES_PER_TILE-1:0]                  engine_up_last,
  output logic [ENGINES_PER_TILE-1:0]                  engine_down_valid,
  output logic                                         engine_down_kind,
  output logic [SPILL_DATA_W-1:0]                      engine_down_data,
  output logic                                         engine_down_last,
  output logic [1:0]                                   engine_down_resp,

  // memory test controller
  output logic                                         controller_start,
  output logic                                         controller_mode,
  input  logic                                         controller_done,
  input  logic                                         controller_pass,
  input  logic [MACRO_INDEX_W-1:0]                     controller_fail_macro,
  input  logic [BIST_ADDR_W-1:0]                       controller_fail_addr
);

  localparam int MERGE_COUNT_W = $clog2(MERGE_CREDITS + 1);
  localparam int SPILL_COUNT_W = $clog2(SPILL_UP_CREDITS + 1);

  // distributor beat
  logic                                        dist_valid_q;
  logic [LANES-1:0]                            dist_lane_valid_q;
  logic [LANES-1:0]                            dist_start_q;
  logic [LANES-1:0]                            dist_last_q;
  logic [LANES-1:0][ENGINE_W-1:0]              dist_engine_q;
  logic [LANES*ID_W-1:0]                       dist_id_q;
  logic [LANES*KEY_W-1:0]                      dist_key_q;
  logic [LANES*PAYLOAD_W-1:0]                  dist_payload_q;
  logic                                        dist_mark_valid_q;
  logic                                        dist_mark_spill_q;
  logic [ENGINE_W-1:0]                         dist_mark_engine_q;
  logic [TILE_W-1:0]                           cfg_tile_q;
  logic [CFG_W-1:0]                            cfg_query_q;
  logic [SPILL_ADDR_W-1:0]                     cfg_spill_base_q;
  logic [SPILL_SHIFT_W-1:0]                    cfg_spill_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_valid_q <= 1'b0;
      dist_lane_valid_q <= '0;
      dist_mark_valid_q <= 1'b0;
    end else begin
      dist_valid_q <= dist_valid;
      dist_lane_valid_q <= dist_lane_valid;
      dist_mark_valid_q <= dist_mark_valid;
    end
  end

  always_ff @(posedge clk) begin
    dist_start_q <= dist_start;
    dist_last_q <= dist_last;
    dist_engine_q <= dist_engine;
    dist_id_q <= dist_id;
    dist_key_q <= dist_key;
    dist_payload_q <= dist_payload;
    dist_mark_spill_q <= dist_mark_spill;
    dist_mark_engine_q <= dist_mark_engine;
    cfg_tile_q <= cfg_tile;
    cfg_query_q <= cfg_query;
    cfg_spill_base_q <= cfg_spill_base;
    cfg_spill_shift_q <= cfg_spill_shift;
  end

  // lane and marker filter
  always_comb begin
    for (int engine = 0; engine < ENGINES_PER_TILE; engine++) begin
      engine_id[engine] = ENGINE_W'(cfg_tile_q * ENGINES_PER_TILE + engine);
      for (int lane = 0; lane < LANES; lane++) begin
        engine_lane_valid[engine][lane] = dist_valid_q & dist_lane_valid_q[lane] & (dist_engine_q[lane] == engine_id[engine]);
      end
      engine_mark_valid[engine] = dist_mark_valid_q & (dist_mark_engine_q == engine_id[engine]);
    end
  end

  assign engine_start = dist_start_q;
  assign engine_last = dist_last_q;
  assign engine_row_id = dist_id_q;
  assign engine_key = dist_key_q;
  assign engine_payload = dist_payload_q;
  assign engine_mark_spill = dist_mark_spill_q;
  assign engine_cfg = cfg_query_q;
  assign engine_spill_base = cfg_spill_base_q;
  assign engine_spill_shift = cfg_spill_shift_q;

  // credits and status
  logic [ENGINES_PER_TILE*CREDIT_W-1:0]  dist_credit_q;
  logic [ENGINES_PER_TILE-1:0]           dist_group_done_q;
  logic [ENGINES_PER_TILE*CREDIT_W-1:0]  spill_drop_rows_q;
  logic [ENGINES_PER_TILE-1:0]           spill_overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_credit_q <= '0;
      dist_group_done_q <= '0;
      spill_drop_rows_q <= '0;
      spill_overflow_q <= '0;
    end else begin
      dist_credit_q <= engine_credit;
      dist_group_done_q <= engine_group_done;
      spill_drop_rows_q <= engine_drop_rows;
      spill_overflow_q <= engine_overflow;
    end
  end

  assign dist_credit = dist_credit_q;
  assign dist_group_done = dist_group_done_q;
  assign spill_drop_rows = spill_drop_rows_q;
  assign spill_overflow = spill_overflow_q;

  // result lane
  logic                          merge_credit_q;
  logic [MERGE_COUNT_W-1:0]      merge_credits_q;
  logic                          merge_priority_q;
  logic                          merge_priority_next;
  logic                          merge_favour_q;
  logic [ENGINES_PER_TILE-1:0]   group_open_q;
  logic [ENGINES_PER_TILE-1:0]   group_open_next;
  logic                          merge_valid_q;
  logic [RESULT_W-1:0]           merge_data_q;
  logic [ENGINES_PER_TILE-1:0]   merge_grant;
  logic                          merge_send;

  // a credit is spent in the cycle it arrives, before the count takes it
  always_comb begin
    merge_grant = '0;
    if (merge_credits_q != '0 || merge_credit_q) begin
      if (engine_res_valid[0] && (!engine_res_valid[1] || !merge_favour_q)) begin
        merge_grant[0] = 1'b1;
      end else if (engine_res_valid[1]) begin
        merge_grant[1] = 1'b1;
      end
    end
  end

  assign merge_send = |merge_grant;
  assign engine_res_ready = merge_grant;

  // An engine that holds the open group gets the lane first. The input waits
  // on that engine's ring credit, so its results free the slots that matter.
  always_comb begin
    for (int engine = 0; engine < ENGINES_PER_TILE; engine++) begin
      group_open_next[engine] = group_open_q[engine];
      if (|engine_lane_valid[engine]) begin
        group_open_next[engine] = ~(|(engine_lane_valid[engine] & dist_last_q));
      end
      if (engine_mark_valid[engine] && !dist_mark_spill_q) begin
        group_open_next[engine] = 1'b0;
      end
    end
    merge_priority_next = merge_send ? merge_grant[0] : merge_priority_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_credit_q <= 1'b0;
      merge_credits_q <= MERGE_COUNT_W'(MERGE_CREDITS);
      merge_priority_q <= 1'b0;
      merge_favour_q <= 1'b0;
      group_open_q <= '0;
      merge_valid_q <= 1'b0;
    end else begin
      merge_credit_q <= merge_credit;
      merge_credits_q <= merge_credits_q - MERGE_COUNT_W'(merge_send) + MERGE_COUNT_W'(merge_credit_q);
      merge_valid_q <= merge_send;
      merge_priority_q <= merge_priority_next;
      group_open_q <= group_open_next;
      merge_favour_q <= (group_open_next == 2'b10) | ((group_open_next != 2'b01) & merge_priority_next);
    end
  end

  always_ff @(posedge clk) begin
    if (merge_send) begin
      merge_data_q <= merge_grant[1] ? engine_res_data[1] : engine_res_data[0];
    end
  end

  assign merge_valid = merge_valid_q;
  assign merge_data = merge_data_q;

  // spill channel, up
  logic                          spill_credit_q;
  logic [SPILL_COUNT_W-1:0]      spill_credits_q;
  logic                          spill_priority_q;
  logic                          burst_open_q;
  logic                          burst_owner_q;
  logic [ENGINES_PER_TILE-1:0]   spill_request;
  logic [ENGINES_PER_TILE-1:0]   spill_grant;
  logic                          spill_send;
  logic                          spill_index;
  logic                          spill_up_valid_q;
  logic [1:0]                    spill_up_kind_q;
  logic [ENGINE_W-1:0]           spill_up_engine_q;
  logic [SPILL_ADDR_W-1:0]       spill_up_addr_q;
  logic [SPILL_LEN_W-1:0]        spill_up_len_q;
  logic [SPILL_DATA_W-1:0]       spill_up_data_q;
  logic                          spill_up_last_q;

  // an engine that has sent a write address keeps the channel until its
  // last data beat, so the port never sees two bursts interleaved
  always_comb begin
    spill_request = engine_up_valid;
    if (burst_open_q) begin
      spill_request[0] = engine_up_valid[0] & ~burst_owner_q;
      spill_request[1] = engine_up_valid[1] & burst_owner_q;
    end
  end

  always_comb begin
    spill_grant = '0;
    if (spill_credits_q != '0) begin
      if (spill_request[0] && (!spill_request[1] || !spill_priority_q)) begin
        spill_grant[0] = 1'b1;
      end else if (spill_request[1]) begin
        spill_grant[1] = 1'b1;
      end
    end
  end

  assign spill_send = |spill_grant;
  assign spill_index = spill_grant[1];
  assign engine_up_ready = spill_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_credit_q <= 1'b0;
      spill_credits_q <= SPILL_COUNT_W'(SPILL_UP_CREDITS);
      spill_priority_q <= 1'b0;
      burst_open_q <= 1'b0;
      burst_owner_q <= 1'b0;
      spill_up_valid_q <= 1'b0;
    end else begin
      spill_credit_q <= spill_up_credit;
      spill_credits_q <= spill_credits_q - SPILL_COUNT_W'(spill_send) + SPILL_COUNT_W'(spill_credit_q);
      spill_up_valid_q <= spill_send;
      if (spill_send) begin
        spill_priority_q <= ~spill_index;
        if (engine_up_kind[spill_index] == SPILL_UP_WRITE_ADDR) begin
          burst_open_q <= 1'b1;
          burst_owner_q <= spill_index;
        end else if (engine_up_kind[spill_index] == SPILL_UP_WRITE_DATA && engine_up_last[spill_index]) begin
          burst_open_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spill_send) begin
      spill_up_kind_q <= engine_up_kind[spill_index];
      spill_up_engine_q <= engine_id[spill_index];
      spill_up_addr_q <= engine_up_addr[spill_index];
      spill_up_len_q <= engine_up_len[spill_index];
      spill_up_data_q <= engine_up_data[spill_index];
      spill_up_last_q <= engine_up_last[spill_index];
    end
  end

  assign spill_up_valid = spill_up_valid_q;
  assign spill_up_kind = spill_up_kind_q;
  assign spill_up_engine = spill_up_engine_q;
  assign spill_up_addr = spill_up_addr_q;
  assign spill_up_len = spill_up_len_q;
  assign spill_up_data = spill_up_data_q;
  assign spill_up_last = spill_up_last_q;

  // spill channel, down
  logic                          spill_down_valid_q;
  logic                          spill_down_kind_q;
  logic [ENGINE_W-1:0]           spill_down_engine_q;
  logic [SPILL_DATA_W-1:0]       spill_down_data_q;
  logic                          spill_down_last_q;
  logic [1:0]                    spill_down_resp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_down_valid_q <= 1'b0;
    end else begin
      spill_down_valid_q <= spill_down_valid;
    end
  end

  always_ff @(posedge clk) begin
    spill_down_kind_q <= spill_down_kind;
    spill_down_engine_q <= spill_down_engine;
    spill_down_data_q <= spill_down_data;
    spill_down_last_q <= spill_down_last;
    spill_down_resp_q <= spill_down_resp;
  end

  always_comb begin
    for (int engine = 0; engine < ENGINES_PER_TILE; engine++) begin
      engine_down_valid[engine] = spill_down_valid_q & (spill_down_engine_q == engine_id[engine]);
    end
  end

  assign engine_down_kind = spill_down_kind_q;
  assign engine_down_data = spill_down_data_q;
  assign engine_down_last = spill_down_last_q;
  assign engine_down_resp = spill_down_resp_q;

  // idle
  logic dist_idle_q;
  logic port_busy;

  assign port_busy = (|engine_lane_valid)
                   | (|engine_mark_valid)
                   | (|engine_down_valid)
                   | merge_valid_q
                   | spill_up_valid_q
                   | burst_open_q
                   | (|dist_credit_q)
                   | (|dist_group_done_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_idle_q <= 1'b0;
    end else begin
      dist_idle_q <= (&engine_idle) & ~port_busy;
    end
  end

  assign dist_idle = dist_idle_q;

  // memory test
  logic                        bist_start_q;
  logic                        bist_mode_q;
  logic                        bist_done_q;
  logic                        bist_pass_q;
  logic [MACRO_INDEX_W-1:0]    bist_fail_macro_q;
  logic [BIST_ADDR_W-1:0]      bist_fail_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_pass_q <= 1'b0;
      bist_fail_macro_q <= '0;
      bist_fail_addr_q <= '0;
    end else begin
      bist_start_q <= bist_start;
      bist_done_q <= controller_done;
      bist_pass_q <= controller_pass;
      bist_fail_macro_q <= controller_fail_macro;
      bist_fail_addr_q <= controller_fail_addr;
    end
  end

  always_ff @(posedge clk) begin
    bist_mode_q <= bist_mode;
  end

  assign controller_start = bist_start_q;
  assign controller_mode = bist_mode_q;
  assign bist_done = bist_done_q;
  assign bist_pass = bist_pass_q;
  assign bist_fail_macro = bist_fail_macro_q;
  assign bist_fail_addr = bist_fail_addr_q;

  // credit counters stay within their start values once a reset has acted;
  // before the first reset a gate-level start state may hold any count, so
  // the flag that arms the checks starts clear and feeds nothing else
  logic credit_checks_armed;

  initial credit_checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_checks_armed <= 1'b1;
    end else if (credit_checks_armed) begin
      assert (merge_credits_q <= MERGE_COUNT_W'(MERGE_CREDITS));
      assert (spill_credits_q <= SPILL_COUNT_W'(SPILL_UP_CREDITS));
    end
  end

endmodule
