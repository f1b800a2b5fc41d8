module wru_ingest_fifo
  import wru_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LANES-1:0]            in_lane_valid,
  input  logic [LANES-1:0]            in_start,
  input  logic [LANES-1:0]            in_last,
  input  logic [LANES*ID_W-1:0]       in_id,
  input  logic [LANES*KEY_W-1:0]      in_key,
  input  logic [LANES*PAYLOAD_W-1:0]  in_payload,
  input  logic                        in_mark_valid,
  input  logic                        in_mark_spill,
  input  logic [CFG_W-1:0]            in_cfg,

  output logic [2:0]                  beat_rows,
  output logic                        beat_start,
  output logic                        beat_last,
  output logic [LANES*ID_W-1:0]       beat_id,
  output logic [LANES*KEY_W-1:0]      beat_key,
  output logic [LANES*PAYLOAD_W-1:0]  beat_payload,
  output logic                        beat_mark_end,
  output logic                        beat_mark_spill,
  output logic [CFG_W-1:0]            beat_cfg
);

  logic [1:0] first_lane;
  logic [2:0] row_count;
  logic [LANES*ID_W-1:0] packed_id;
  logic [LANES*KEY_W-1:0] packed_key;
  logic [LANES*PAYLOAD_W-1:0] packed_payload;

  // lowest valid lane
  always_comb begin
    first_lane = 2'd0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (in_lane_valid[i]) begin
        first_lane = 2'(i);
      end
    end
  end

  always_comb begin
    row_count = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      row_count = row_count + {2'd0, in_lane_valid[i]};
    end
  end

  // pack rows from lane 0
  always_comb begin
    packed_id = in_id >> (ID_W * first_lane);
    packed_key = in_key >> (KEY_W * first_lane);
    packed_payload = in_payload >> (PAYLOAD_W * first_lane);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_rows <= 3'd0;
      beat_start <= 1'b0;
      beat_last <= 1'b0;
      beat_mark_end <= 1'b0;
      beat_mark_spill <= 1'b0;
    end else begin
      beat_rows <= row_count;
      beat_start <= |(in_start & in_lane_valid);
      beat_last <= |(in_last & in_lane_valid);
      beat_mark_end <= in_mark_valid & ~in_mark_spill;
      beat_mark_spill <= in_mark_valid & in_mark_spill;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= packed_id;
    beat_key <= packed_key;
    beat_payload <= packed_payload;
    beat_cfg <= in_cfg;
  end

endmodule
