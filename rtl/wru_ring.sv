module wru_ring
  import wru_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // own-record stream
  input  logic [10:0]                 read_limit,
  output logic                        read_request,
  output logic [10:0]                 read_slot,
  output logic [TAG_W-1:0]            read_tag,
  input  logic                        read_grant,
  input  logic                        read_return,
  input  logic [TAG_W-1:0]            read_return_tag,
  input  logic [BANKS*RECORD_W-1:0]   read_return_data,

  input  logic                        own_consume,
  input  logic                        own_jump,
  input  logic [10:0]                 own_jump_slot,
  output logic                        own_valid,
  output logic [RECORD_W-1:0]         own_record,

  // slot release
  input  logic [10:0]                 free_limit,
  output logic [10:0]                 free_slot,
  output logic [CREDIT_W-1:0]         credit
);

  logic [10:0]          consume_slot;
  logic [10:0]          fetch_slot;
  logic [7:0]           entry_valid;
  logic [RECORD_W-1:0]  entry [8];

  logic [10:0]          ahead;
  logic [10:0]          written;
  logic [2:0]           chunk;
  logic [3:0]           chunk_mask;
  logic [3:0]           return_mask;
  logic [2:0]           return_entry;

  // next chunk: up to four slots, within the buffer and below the limit
  assign ahead = 11'd8 - (fetch_slot - consume_slot);
  assign written = read_limit - fetch_slot;

  always_comb begin
    chunk = 3'd4;
    if (ahead < 11'(chunk)) begin
      chunk = ahead[2:0];
    end
    if (written < 11'(chunk)) begin
      chunk = written[2:0];
    end
    for (int k = 0; k < 4; k++) begin
      chunk_mask[k] = 3'(k) < chunk;
    end
  end

  assign read_request = chunk != 3'd0;
  assign read_slot = fetch_slot;
  assign read_tag = TAG_W'({chunk_mask, fetch_slot[2:0]});
  assign return_mask = read_return_tag[6:3];
  assign return_entry = read_return_tag[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_slot <= '0;
      fetch_slot <= '0;
      entry_valid <= '0;
    end else if (own_jump) begin
      consume_slot <= own_jump_slot;
      fetch_slot <= own_jump_slot;
      entry_valid <= '0;
    end else begin
      if (read_grant) begin
        fetch_slot <= fetch_slot + 11'(chunk);
      end
      if (own_consume) begin
        consume_slot <= consume_slot + 11'd1;
        entry_valid[consume_slot[2:0]] <= 1'b0;
      end
      if (read_return) begin
        for (int k = 0; k < 4; k++) begin
          if (return_mask[k]) begin
            entry_valid[return_entry + 3'(k)] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_return) begin
      for (int k = 0; k < 4; k++) begin
        if (return_mask[k]) begin
          entry[return_entry + 3'(k)] <= read_return_data[k*RECORD_W +: RECORD_W];
        end
      end
    end
  end

  assign own_valid = entry_valid[consume_slot[2:0]];
  assign own_record = entry[consume_slot[2:0]];

  // in-order release, up to four slots a cycle
  logic [10:0] releasable;

  assign releasable = free_limit - free_slot;
  assign credit = (releasable > 11'd4) ? 3'd4 : releasable[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot <= '0;
    end else begin
      free_slot <= free_slot + 11'(credit);
    end
  end

endmodule
