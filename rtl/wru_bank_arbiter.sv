module wru_bank_arbiter
  import wru_pkg::*;
#(
  parameter int RING_READERS = 4,
  parameter int PEER_READERS = 2,
  parameter int TAG_W = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // ring writes: ingest first, then read-back
  input  logic [2:0]                        ingest_rows,
  input  logic [10:0]                       ingest_slot,
  input  logic [LANES*RECORD_W-1:0]         ingest_record,
  input  logic [1:0]                        refill_mask,
  input  logic [10:0]                       refill_slot,
  input  logic [2*RECORD_W-1:0]             refill_record,

  // ring reads of four consecutive slots, lowest index first
  input  logic [RING_READERS-1:0]           ring_request,
  input  logic [RING_READERS*11-1:0]        ring_request_slot,
  input  logic [RING_READERS*TAG_W-1:0]     ring_request_tag,
  output logic [RING_READERS-1:0]           ring_grant,
  output logic [RING_READERS-1:0]           ring_return,
  output logic [TAG_W-1:0]                  ring_return_tag,
  output logic [BANKS*RECORD_W-1:0]         ring_return_data,
  output logic [BANKS*RECORD_W-1:0]         ring_bank_data,

  // peer-end writes: ingest first, then read-back
  input  logic [2:0]                        push_count,
  input  logic [10:0]                       push_index,
  input  logic [LANES*PEER_W-1:0]           push_value,
  input  logic [BANKS-1:0]                  peer_refill_mask,
  input  logic [10:0]                       peer_refill_index,
  input  logic [BANKS*PEER_W-1:0]           peer_refill_value,

  // peer-end reads of four consecutive entries
  input  logic [PEER_READERS-1:0]           peer_request,
  input  logic [PEER_READERS*11-1:0]        peer_request_index,
  input  logic [PEER_READERS*TAG_W-1:0]     peer_request_tag,
  output logic [PEER_READERS-1:0]           peer_grant,
  output logic [PEER_READERS-1:0]           peer_return,
  output logic [TAG_W-1:0]                  peer_return_tag,
  output logic [BANKS*PEER_W-1:0]           peer_return_data,

  // collar d-side
  output logic [BANKS-1:0]                  ring_ce,
  output logic [BANKS-1:0]                  ring_we,
  output logic [BANKS*BANK_ADDR_W-1:0]      ring_addr,
  output logic [BANKS*RECORD_W-1:0]         ring_wdata,
  input  logic [BANKS*RECORD_W-1:0]         ring_rdata,
  input  logic [BANKS*RECORD_W-1:0]         ring_bypass,
  output logic [BANKS-1:0]                  peer_ce,
  output logic [BANKS-1:0]                  peer_we,
  output logic [BANKS*BANK_ADDR_W-1:0]      peer_addr,
  output logic [BANKS*PEER_W-1:0]           peer_wdata,
  input  logic [BANKS*PEER_W-1:0]           peer_rdata,
  input  logic [BANKS*PEER_W-1:0]           peer_bypass
);

  localparam int STAGES = 2;

  function automatic logic [BANK_ADDR_W-1:0] line_of(input logic [10:0] slot, input int bank);
    return slot[9:2] + BANK_ADDR_W'(bank < int'(slot[1:0]));
  endfunction

  // ring ports
  logic                  ring_write_busy;
  logic                  ring_read;
  logic [10:0]           ring_read_slot;
  logic [TAG_W-1:0]      ring_read_tag;

  assign ring_write_busy = (ingest_rows != 3'd0) | (refill_mask != 2'd0);

  always_comb begin
    ring_grant = '0;
    ring_read_slot = '0;
    ring_read_tag = '0;
    for (int r = RING_READERS - 1; r >= 0; r--) begin
      if (ring_request[r]) begin
        ring_grant = '0;
        ring_grant[r] = 1'b1;
        ring_read_slot = ring_request_slot[r*11 +: 11];
        ring_read_tag = ring_request_tag[r*TAG_W +: TAG_W];
      end
    end
    if (ring_write_busy) begin
      ring_grant = '0;
    end
  end

  assign ring_read = |ring_grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] ingest_lane;
      logic [1:0] refill_lane;
      ingest_lane = 2'(b) - ingest_slot[1:0];
      refill_lane = 2'(b) - refill_slot[1:0];
      ring_ce[b] = ring_read;
      ring_we[b] = 1'b0;
      ring_addr[b*BANK_ADDR_W +: BANK_ADDR_W] = line_of(ring_read_slot, b);
      ring_wdata[b*RECORD_W +: RECORD_W] = ingest_record[ingest_lane*RECORD_W +: RECORD_W];
      if ({1'b0, ingest_lane} < ingest_rows) begin
        ring_ce[b] = 1'b1;
        ring_we[b] = 1'b1;
        ring_addr[b*BANK_ADDR_W +: BANK_ADDR_W] = line_of(ingest_slot, b);
      end else if (refill_lane[1] == 1'b0 && refill_mask[refill_lane[0]]) begin
        ring_ce[b] = 1'b1;
        ring_we[b] = 1'b1;
        ring_addr[b*BANK_ADDR_W +: BANK_ADDR_W] = line_of(refill_slot, b);
        ring_wdata[b*RECORD_W +: RECORD_W] = refill_record[refill_lane[0]*RECORD_W +: RECORD_W];
      end
    end
  end

  // peer-end ports
  logic                  peer_write_busy;
  logic                  peer_read;
  logic [10:0]           peer_read_index;
  logic [TAG_W-1:0]      peer_read_tag;

  assign peer_write_busy = (push_count != 3'd0) | (peer_refill_mask != '0);

  always_comb begin
    peer_grant = '0;
    peer_read_index = '0;
    peer_read_tag = '0;
    for (int r = PEER_READERS - 1; r >= 0; r--) begin
      if (peer_request[r]) begin
        peer_grant = '0;
        peer_grant[r] = 1'b1;
        peer_read_index = peer_request_index[r*11 +: 11];
        peer_read_tag = peer_request_tag[r*TAG_W +: TAG_W];
      end
    end
    if (peer_write_busy) begin
      peer_grant = '0;
    end
  end

  assign peer_read = |peer_grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] push_lane;
      logic [1:0] refill_lane;
      push_lane = 2'(b) - push_index[1:0];
      refill_lane = 2'(b) - peer_refill_index[1:0];
      peer_ce[b] = peer_read;
      peer_we[b] = 1'b0;
      peer_addr[b*BANK_ADDR_W +: BANK_ADDR_W] = line_of(peer_read_index, b);
      peer_wdata[b*PEER_W +: PEER_W] = push_value[push_lane*PEER_W +: PEER_W];
      if ({1'b0, push_lane} < push_count) begin
        peer_ce[b] = 1'b1;
        peer_we[b] = 1'b1;
        peer_addr[b*BANK_ADDR_W +: BANK_ADDR_W] = line_of(push_index, b);
      end else if (peer_refill_mask[refill_lane]) begin
        peer_ce[b] = 1'b1;
        peer_we[b] = 1'b1;
        peer_addr[b*BANK_ADDR_W +: BANK_ADDR_W] = line_of(peer_refill_index, b);
        peer_wdata[b*PEER_W +: PEER_W] = peer_refill_value[refill_lane*PEER_W +: PEER_W];
      end
    end
  end

  // read return pipeline, one stage for the collar and one for the macro
  logic [RING_READERS-1:0]  ring_stage_owner [STAGES];
  logic [TAG_W-1:0]         ring_stage_tag [STAGES];
  logic [1:0]               ring_stage_shift [STAGES];
  logic [PEER_READERS-1:0]  peer_stage_owner [STAGES];
  logic [TAG_W-1:0]         peer_stage_tag [STAGES];
  logic [1:0]               peer_stage_shift [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        ring_stage_owner[s] <= '0;
        peer_stage_owner[s] <= '0;
      end
    end else begin
      ring_stage_owner[0] <= ring_grant;
      peer_stage_owner[0] <= peer_grant;
      for (int s = 1; s < STAGES; s++) begin
        ring_stage_owner[s] <= ring_stage_owner[s-1];
        peer_stage_owner[s] <= peer_stage_owner[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_stage_tag[0] <= ring_read_tag;
    ring_stage_shift[0] <= ring_read_slot[1:0];
    peer_stage_tag[0] <= peer_read_tag;
    peer_stage_shift[0] <= peer_read_index[1:0];
    for (int s = 1; s < STAGES; s++) begin
      ring_stage_tag[s] <= ring_stage_tag[s-1];
      ring_stage_shift[s] <= ring_stage_shift[s-1];
      peer_stage_tag[s] <= peer_stage_tag[s-1];
      peer_stage_shift[s] <= peer_stage_shift[s-1];
    end
  end

  assign ring_return = ring_stage_owner[STAGES-1];
  assign ring_return_tag = ring_stage_tag[STAGES-1];
  assign peer_return = peer_stage_owner[STAGES-1];
  assign peer_return_tag = peer_stage_tag[STAGES-1];

  // bank select; scan mode takes the collar's registered write data instead
  // of the macro, as a second term of the same and-or level
  logic [BANKS*BANKS-1:0] ring_select;
  logic [BANKS*BANKS-1:0] peer_select;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        ring_select[k*BANKS + b] = (ring_stage_shift[STAGES-1] + 2'(k)) == 2'(b);
        peer_select[k*BANKS + b] = (peer_stage_shift[STAGES-1] + 2'(k)) == 2'(b);
      end
    end
  end

  assign ring_bank_data = test_mode ? ring_bypass : ring_rdata;

  always_comb begin
    ring_return_data = '0;
    peer_return_data = '0;
    for (int k = 0; k < BANKS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        ring_return_data[k*RECORD_W +: RECORD_W] = ring_return_data[k*RECORD_W +: RECORD_W]
          | ({RECORD_W{ring_select[k*BANKS + b] & ~test_mode}} & ring_rdata[b*RECORD_W +: RECORD_W])
          | ({RECORD_W{ring_select[k*BANKS + b] & test_mode}} & ring_bypass[b*RECORD_W +: RECORD_W]);
        peer_return_data[k*PEER_W +: PEER_W] = peer_return_data[k*PEER_W +: PEER_W]
          | ({PEER_W{peer_select[k*BANKS + b] & ~test_mode}} & peer_rdata[b*PEER_W +: PEER_W])
          | ({PEER_W{peer_select[k*BANKS + b] & test_mode}} & peer_bypass[b*PEER_W +: PEER_W]);
      end
    end
  end

endmodule
