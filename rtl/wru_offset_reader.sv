module wru_offset_reader
  import wru_pkg::*;
#(
  parameter bit LAG = 1'b0,
  parameter int STAGGER = 1,
  parameter int TAG_W = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // descriptor lookup
  output logic [3:0]                  group_pointer,
  input  logic                        group_available,
  input  logic                        group_dropped,
  input  logic                        group_spilled,
  input  logic [10:0]                 group_base,
  input  logic [POS_W-1:0]            group_rows,
  input  logic [OFFSET_W-1:0]         group_offset,
  input  logic [POS_W-1:0]            refill_rows,

  // ring reads
  output logic                        read_request,
  output logic [10:0]                 read_slot,
  output logic [TAG_W-1:0]            read_tag,
  input  logic                        read_grant,
  input  logic                        read_return,
  input  logic [TAG_W-1:0]            read_return_tag,
  input  logic [BANKS*RECORD_W-1:0]   read_return_data,

  // rows for emission, one per emitted row
  input  logic                        consume,
  output logic                        row_valid,
  output logic                        row_default,
  output logic [PAYLOAD_W-1:0]        row_payload,

  input  logic                        scan_en
);

  logic                   loaded;
  logic                   opening;
  logic [OFFSET_W-1:0]    offset;
  logic [10:0]            base;
  logic [3:0]             group_index;
  logic                   spilled;
  logic                   offset_zero;
  logic [POS_W-1:0]       remaining;
  logic signed [POS_W:0]  default_edge;
  logic signed [POS_W:0]  reach;
  logic [POS_W-1:0]       rows_total;
  logic [10:0]            slot;
  logic [3:0]             fetch_index;
  logic [3:0]             consume_index;
  logic [7:0]             entry_valid;
  logic [7:0]             entry_default;
  logic [PAYLOAD_W-1:0]   entry [8];

  logic [3:0]             space;
  logic [2:0]             chunk;
  logic [3:0]             chunk_mask;
  logic [3:0]             fetch_mask;
  logic                   present;
  logic                   room;
  logic                   step;
  logic [3:0]             return_mask;
  logic [2:0]             return_entry;

  // chunk ends at a multiple of four or at the group end
  assign space = 4'd8 - (fetch_index - consume_index);

  always_comb begin
    chunk = 3'd4 - {1'b0, fetch_index[1:0]};
    if (remaining < POS_W'(chunk)) begin
      chunk = remaining[2:0];
    end
    for (int k = 0; k < 4; k++) begin
      chunk_mask[k] = 3'(k) < chunk;
      if (LAG) begin
        fetch_mask[k] = chunk_mask[k] & (default_edge <= (POS_W+1)'(k)) & ~offset_zero;
      end else begin
        fetch_mask[k] = chunk_mask[k] & (default_edge > (POS_W+1)'(k)) & ~offset_zero;
      end
    end
  end

  // a spilled group is read back in order, so wait until the chunk is back
  assign present = ~spilled | (refill_rows == rows_total) | (reach <= $signed({1'b0, refill_rows}));
  // whole chunks only, so every read moves up to four rows
  assign room = space >= 4'(chunk);
  assign read_request = loaded & (chunk != 3'd0) & room & (fetch_mask != 4'd0) & present;
  assign read_slot = slot;
  assign read_tag = TAG_W'({fetch_mask, fetch_index[2:0]});
  assign step = loaded & (chunk != 3'd0) & room & ((fetch_mask == 4'd0) | read_grant);
  assign group_pointer = group_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      opening <= 1'b0;
      group_index <= '0;
      fetch_index <= 4'(STAGGER);
      consume_index <= 4'(STAGGER);
      entry_valid <= '0;
      entry_default <= '0;
      remaining <= '0;
    end else begin
      opening <= 1'b0;
      if (!loaded && !opening && group_available) begin
        if (group_dropped) begin
          group_index <= group_index + 4'd1;
        end else begin
          opening <= 1'b1;
        end
      end
      if (opening) begin
        loaded <= 1'b1;
      end
      if (step) begin
        fetch_index <= fetch_index + 4'(chunk);
        remaining <= remaining - POS_W'(chunk);
        if (remaining == POS_W'(chunk)) begin
          loaded <= 1'b0;
          group_index <= group_index + 4'd1;
        end
        for (int k = 0; k < 4; k++) begin
          if (chunk_mask[k] && !fetch_mask[k]) begin
            entry_valid[fetch_index[2:0] + 3'(k)] <= 1'b1;
            entry_default[fetch_index[2:0] + 3'(k)] <= 1'b1;
          end
        end
      end
      if (opening) begin
        remaining <= rows_total;
      end
      if (consume) begin
        consume_index <= consume_index + 4'd1;
        entry_valid[consume_index[2:0]] <= 1'b0;
      end
      if (read_return) begin
        for (int k = 0; k < 4; k++) begin
          if (return_mask[k]) begin
            entry_valid[return_entry + 3'(k)] <= 1'b1;
            entry_default[return_entry + 3'(k)] <= 1'b0;
          end
        end
      end
    end
  end

  // group constants and running positions; the descriptor fields are taken
  // one cycle before the positions are formed from them, to keep the
  // descriptor lookup apart from the subtractions
  always_ff @(posedge clk) begin
    if (!loaded && !opening && group_available && !group_dropped) begin
      spilled <= group_spilled;
      rows_total <= group_rows;
      offset <= group_offset;
      base <= group_base;
    end
    if (opening) begin
      offset_zero <= offset == '0;
      if (LAG) begin
        default_edge <= (POS_W+1)'(offset);
        reach <= (POS_W+1)'(4) - (POS_W+1)'(offset);
        slot <= base - 11'(offset);
      end else begin
        default_edge <= $signed({1'b0, rows_total}) - (POS_W+1)'(offset);
        reach <= (POS_W+1)'(offset) + (POS_W+1)'(4);
        slot <= base + 11'(offset);
      end
    end else if (step) begin
      default_edge <= default_edge - (POS_W+1)'(chunk);
      reach <= reach + (POS_W+1)'(chunk);
      slot <= slot + 11'(chunk);
    end
  end

  assign return_mask = read_return_tag[6:3];
  assign return_entry = read_return_tag[2:0];

  for (genvar e = 0; e < 8; e++) begin : payload_slot
    logic [2:0] lane;
    logic       slot_clk;

    assign lane = 3'(e) - return_entry;

    wru_clock_gate u_gate (
      .clk         (clk),
      .enable      ((read_return & ~lane[2] & return_mask[lane[1:0]]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    logic [PAYLOAD_W-1:0] payload;

    always_ff @(posedge slot_clk) begin
      payload <= read_return_data[lane[1:0]*RECORD_W + ID_W +: PAYLOAD_W];
    end

    assign entry[e] = payload;
  end

  assign row_valid = entry_valid[consume_index[2:0]];
  assign row_default = entry_default[consume_index[2:0]];
  assign row_payload = entry[consume_index[2:0]];

endmodule
