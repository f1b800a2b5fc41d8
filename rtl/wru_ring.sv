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
  input  logic [BANKS*RECORD_W-1:0]   read_bank_data,

  input  logic                        own_consume,
  input  logic                        own_jump,
  input  logic [10:0]                 own_jump_slot,
  output logic                        own_valid,
  output logic [RECORD_W-1:0]         own_record,

  // slot release
  input  logic [10:0]                 free_limit,
  output logic [10:0]                 free_slot,
  output logic [CREDIT_W-1:0]         credit,

  input  logic                        scan_en
);

  logic [10:0]          consume_slot;
  logic [10:0]          fetch_slot;
  logic [7:0]           entry_valid;
  logic [RECORD_W-1:0]  entry [8];
  logic                 head_valid;
  logic                 head_take;
  logic [RECORD_W-1:0]  head_record;

  logic [10:0]          ahead;
  logic [10:0]          written;
  logic [10:0]          last_offset;
  logic [2:0]           chunk;
  logic [3:0]           chunk_mask;
  logic [3:0]           return_mask;
  logic [2:0]           return_entry;

  // next chunk: up to the next multiple of four and below the limit
  assign ahead = 11'd8 - (fetch_slot - consume_slot);
  assign written = read_limit - fetch_slot;

  // The limit falls up to nine slots behind fetch_slot when the open group
  // spills, and written then wraps to about 2,040. The request therefore
  // takes the sign of limit - 1 - fetch_slot, which is exact for distances
  // from -1,023 to 1,024.
  assign last_offset = read_limit + ~fetch_slot;

  always_comb begin
    chunk = 3'd4 - {1'b0, fetch_slot[1:0]};
    if (written < 11'(chunk)) begin
      chunk = written[2:0];
    end
    for (int k = 0; k < 4; k++) begin
      chunk_mask[k] = 3'(k) < chunk;
    end
  end

  // A chunk is read only once the buffer has room for all of it. Reading
  // whatever fits would take the banks for one row a cycle and starve the
  // LEAD and LAG streams.
  assign read_request = ~last_offset[10] & (ahead >= 11'(chunk));
  assign read_slot = fetch_slot;
  assign read_tag = TAG_W'({chunk_mask, fetch_slot[2:0]});
  assign return_mask = read_return_tag[6:3];
  assign return_entry = read_return_tag[2:0];

  // the row offered to emission is held in its own register, away from the
  // buffer read mux
  assign head_take = entry_valid[consume_slot[2:0]] & (~head_valid | own_consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_slot <= '0;
      fetch_slot <= '0;
      entry_valid <= '0;
      head_valid <= 1'b0;
    end else if (own_jump) begin
      consume_slot <= own_jump_slot;
      fetch_slot <= own_jump_slot;
      entry_valid <= '0;
      head_valid <= 1'b0;
    end else begin
      if (read_grant) begin
        fetch_slot <= fetch_slot + 11'(chunk);
      end
      if (head_take) begin
        head_valid <= 1'b1;
        consume_slot <= consume_slot + 11'd1;
        entry_valid[consume_slot[2:0]] <= 1'b0;
      end else if (own_consume) begin
        head_valid <= 1'b0;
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

  // Entry e holds slot e mod 8, which always comes from bank e mod 4, so the
  // entries take the bank outputs before the arbiter rotates them.
  logic [7:0] entry_write;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [2:0] lane;
      lane = 3'(e) - return_entry;
      entry_write[e] = read_return & ~lane[2] & return_mask[lane[1:0]];
    end
  end

  for (genvar e = 0; e < 8; e++) begin : slot
    logic entry_clk;

    wru_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [RECORD_W-1:0] record;

    always_ff @(posedge entry_clk) begin
      record <= read_bank_data[(e % BANKS)*RECORD_W +: RECORD_W];
    end

    assign entry[e] = record;
  end

  logic head_clk;

  wru_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_take | ~rst_n),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= entry[consume_slot[2:0]];
  end

  assign own_valid = head_valid;
  assign own_record = head_record;

  // in-order release, up to four slots a cycle; the limit is registered
  // because it comes from deep spill and emission logic, and a slot freed one
  // cycle late costs nothing. It must never fall: releasable is a distance
  // modulo 2,048, and a step back reads as a release of up to 2,047 slots.
  logic [10:0] limit;
  logic [10:0] releasable;

  assign releasable = limit - free_slot;
  assign credit = (releasable > 11'd4) ? 3'd4 : releasable[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= '0;
      free_slot <= '0;
    end else begin
      limit <= free_limit;
      free_slot <= (releasable > 11'd4) ? free_slot + 11'd4 : limit;
    end
  end

endmodule
