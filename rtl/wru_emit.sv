module wru_emit
  import wru_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // descriptor lookup at the head of the queue
  output logic [3:0]                  group_pointer,
  input  logic                        group_available,
  input  logic                        group_dropped,
  input  logic                        group_spilled,
  input  logic [10:0]                 group_base,
  input  logic [POS_W-1:0]            group_rows,
  input  logic [CFG_W-1:0]            group_cfg,
  input  logic                        drop_finished,

  // streams
  input  logic                        own_valid,
  input  logic [RECORD_W-1:0]         own_record,
  output logic                        own_consume,
  output logic                        own_jump,
  output logic [10:0]                 own_jump_slot,
  input  logic                        lead_valid,
  input  logic                        lead_default,
  input  logic [PAYLOAD_W-1:0]        lead_payload,
  input  logic                        lag_valid,
  input  logic                        lag_default,
  input  logic [PAYLOAD_W-1:0]        lag_payload,
  output logic                        stream_consume,

  // quotients
  input  logic                        quotient_valid,
  input  logic [31:0]                 quotient,
  input  logic [NTILE_W-1:0]          quotient_remainder,
  output logic                        quotient_pop,

  // group and slot release
  output logic                        group_done,
  output logic [10:0]                 free_limit,
  output logic                        head_spilled,
  output logic [POS_W-1:0]            head_released,

  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [RESULT_W-1:0]         res_data,
  output logic                        busy,

  input  logic                        scan_en
);

  logic [3:0]               group_index;
  logic                     loaded;
  logic                     spilled;
  logic [10:0]              base;
  logic [POS_W-1:0]         rows_left;
  logic [POS_W-1:0]         next_rank;
  logic [FUNCTION_W-1:0]    function_code;
  logic [OFFSET_W-1:0]      lag_wait;
  logic                     ntile_loaded;
  logic                     ntile_pending;
  logic                     single;
  logic [31:0]              bucket_size;
  logic [NTILE_W-1:0]       long_buckets;
  logic [NTILE_W:0]         bucket;
  logic [31:0]              bucket_left;
  logic [31:0]              held_value;

  logic [PAYLOAD_W-1:0]     cfg_default;
  logic [OFFSET_W-1:0]      cfg_lag;
  logic [FUNCTION_W-1:0]    cfg_function;
  logic [OFFSET_W-1:0]      cfg_lead;
  logic                     lead_zero;
  logic                     lag_zero;

  // The default payload is taken from the descriptor while the group is
  // emitted, because a descriptor is not reused before its group is done.
  assign {cfg_default, cfg_lag} = group_cfg[CFG_W-1 -: PAYLOAD_W + OFFSET_W];
  assign cfg_function = group_cfg[FUNCTION_W-1:0];
  assign cfg_lead = group_cfg[FUNCTION_W + NTILE_W +: OFFSET_W];
  assign group_pointer = group_index;

  // output queue
  logic [1:0]               out_count;
  logic                     out_write_index;
  logic                     out_read_index;
  logic [RESULT_W-1:0]      out_entry [2];
  logic                     out_pop;

  assign out_pop = res_valid & res_ready;
  assign res_valid = out_count != 2'd0;
  assign res_data = out_entry[out_read_index];

  // row issue
  logic                     ratio;
  logic                     new_peer;
  logic                     fire;
  logic                     last_row;
  logic                     ntile_pop;
  logic [31:0]              value;
  logic [PAYLOAD_W-1:0]     lead_value;
  logic [PAYLOAD_W-1:0]     lag_value;
  logic                     drop_skip;

  assign ratio = (function_code == FUNCTION_PERCENT_RANK) | (function_code == FUNCTION_CUME_DIST);
  assign new_peer = own_record[RECORD_W-1 -: RANK_W] == next_rank;
  assign fire = loaded & own_valid & lead_valid & lag_valid & (out_count != 2'd2)
              & ((function_code != FUNCTION_NTILE) | ntile_loaded | single)
              & (~ratio | ~new_peer | quotient_valid | single);
  assign last_row = rows_left == POS_W'(1);
  assign ntile_pop = loaded & (function_code == FUNCTION_NTILE) & ~single & ~ntile_loaded & ~ntile_pending
                   & quotient_valid;
  assign quotient_pop = ntile_pop | (fire & ratio & new_peer & ~single);
  assign own_consume = fire;
  assign stream_consume = fire;
  assign drop_skip = ~loaded & group_available & group_dropped & drop_finished;
  assign own_jump = drop_skip;
  assign own_jump_slot = group_base + 11'(group_rows);

  // A group of one row needs no division: bucket 1, PERCENT_RANK 0 and
  // CUME_DIST 1.0. The ratio unit skips it, so it does not wait out the
  // divider latency.
  always_comb begin
    case (function_code)
      FUNCTION_NTILE: value = single ? 32'd1 : 32'(bucket);
      FUNCTION_PERCENT_RANK: value = single ? 32'd0 : new_peer ? quotient : held_value;
      FUNCTION_CUME_DIST: value = single ? 32'h8000_0000 : new_peer ? quotient : held_value;
      default: value = '0;
    endcase
    lead_value = lead_default ? cfg_default : lead_payload;
    lag_value = lag_default ? cfg_default : lag_payload;
    if (lead_zero) begin
      lead_value = own_record[ID_W +: PAYLOAD_W];
    end
    if (lag_zero) begin
      lag_value = own_record[ID_W +: PAYLOAD_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_index <= '0;
      loaded <= 1'b0;
      ntile_loaded <= 1'b0;
      ntile_pending <= 1'b0;
      group_done <= 1'b0;
      free_limit <= '0;
      rows_left <= '0;
      out_count <= 2'd0;
      out_write_index <= 1'b0;
      out_read_index <= 1'b0;
    end else begin
      group_done <= 1'b0;
      if (!loaded && group_available && !group_dropped) begin
        loaded <= 1'b1;
        rows_left <= group_rows;
      end
      if (drop_skip) begin
        group_done <= 1'b1;
        group_index <= group_index + 4'd1;
        free_limit <= own_jump_slot;
      end
      ntile_pending <= ntile_pop;
      if (ntile_pending) begin
        ntile_loaded <= 1'b1;
      end
      if (fire) begin
        rows_left <= rows_left - POS_W'(1);
        if (lag_wait == '0) begin
          free_limit <= free_limit + 11'd1;
        end
        if (last_row) begin
          loaded <= 1'b0;
          ntile_loaded <= 1'b0;
      ntile_pending <= 1'b0;
          group_done <= 1'b1;
          group_index <= group_index + 4'd1;
          free_limit <= base + 11'(next_rank);
        end
      end
      out_count <= out_count + 2'(fire) - 2'(out_pop);
      if (fire) begin
        out_write_index <= ~out_write_index;
      end
      if (out_pop) begin
        out_read_index <= ~out_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!loaded && group_available && !group_dropped) begin
      spilled <= group_spilled;
      single <= group_rows == POS_W'(1);
      base <= group_base;
      next_rank <= POS_W'(1);
      function_code <= cfg_function;
      lag_wait <= cfg_lag;
      lead_zero <= cfg_lead == '0;
      lag_zero <= cfg_lag == '0;
      head_released <= '0;
    end else if (fire) begin
      next_rank <= next_rank + POS_W'(1);
      if (lag_wait != '0) begin
        lag_wait <= lag_wait - 1'b1;
      end else begin
        head_released <= head_released + POS_W'(1);
      end
    end
    // the first bucket size is formed a cycle after the pop, off the
    // quotient queue read path
    if (ntile_pop) begin
      bucket_size <= quotient;
      long_buckets <= quotient_remainder;
      bucket <= (NTILE_W+1)'(1);
    end
    if (ntile_pending) begin
      bucket_left <= bucket_size + 32'(long_buckets != '0);
    end else if (fire && function_code == FUNCTION_NTILE) begin
      if (bucket_left == 32'd1) begin
        bucket <= bucket + 1'b1;
        bucket_left <= bucket_size + 32'(bucket < (NTILE_W+1)'(long_buckets));
      end else begin
        bucket_left <= bucket_left - 32'd1;
      end
    end
    if (fire && new_peer) begin
      held_value <= quotient;
    end
  end

  for (genvar o = 0; o < 2; o++) begin : out_slot
    logic slot_clk;

    wru_clock_gate u_gate (
      .clk         (clk),
      .enable      ((fire & (out_write_index == 1'(o))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    logic [RESULT_W-1:0] result;

    always_ff @(posedge slot_clk) begin
      result <= {lag_value, lead_value, value, own_record[ID_W-1:0]};
    end

    assign out_entry[o] = result;
  end

  assign head_spilled = loaded & spilled;
  assign busy = loaded | (out_count != 2'd0);

endmodule
