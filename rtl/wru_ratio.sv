module wru_ratio
  import wru_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // descriptor lookup
  output logic [3:0]                  group_pointer,
  input  logic                        group_available,
  input  logic                        group_dropped,
  input  logic                        group_spilled,
  input  logic [POS_W-1:0]            group_rows,
  input  logic                        group_single,
  input  logic [FUNCTION_W-1:0]       group_function,
  input  logic [NTILE_W-1:0]          group_ntile,
  input  logic [10:0]                 group_peer_first,
  input  logic [POS_W-1:0]            group_peer_count,
  input  logic [POS_W-1:0]            refill_peers,
  output logic [POS_W-1:0]            peers_taken,

  // peer-end reads
  output logic                        read_request,
  output logic [10:0]                 read_index,
  output logic [TAG_W-1:0]            read_tag,
  input  logic                        read_grant,
  input  logic                        read_return,
  input  logic [TAG_W-1:0]            read_return_tag,
  input  logic [BANKS*PEER_W-1:0]     read_return_data,

  // quotients in issue order
  output logic                        quotient_valid,
  output logic [31:0]                 quotient,
  output logic [NTILE_W-1:0]          quotient_remainder,
  input  logic                        quotient_pop,
  output logic                        busy
);

  logic                     loaded;
  logic [3:0]               group_index;
  logic [FUNCTION_W-1:0]    function_code;
  logic                     spilled;
  logic [POS_W-1:0]         rows_total;
  logic [31:0]              divisor;
  logic [31:0]              ntile_divisor;
  logic [POS_W-1:0]         issue_left;
  logic [POS_W-1:0]         fetch_left;
  logic [POS_W-1:0]         fetch_count;
  logic [10:0]              fetch_entry;
  logic [POS_W-1:0]         previous_end;
  logic [3:0]               fetch_index;
  logic [3:0]               consume_index;
  logic [7:0]               entry_valid;
  logic [PEER_W-1:0]        entry [8];

  assign group_pointer = group_index;

  // peer-end prefetch
  logic [3:0] space;
  logic [2:0] chunk;
  logic [3:0] chunk_mask;
  logic       present;
  logic [3:0] return_mask;
  logic [2:0] return_entry;

  assign space = 4'd8 - (fetch_index - consume_index);

  always_comb begin
    chunk = 3'd4;
    if (space < 4'(chunk)) begin
      chunk = space[2:0];
    end
    if (fetch_left < POS_W'(chunk)) begin
      chunk = fetch_left[2:0];
    end
    for (int k = 0; k < 4; k++) begin
      chunk_mask[k] = 3'(k) < chunk;
    end
  end

  assign present = ~spilled | (refill_peers - fetch_count >= POS_W'(chunk));
  assign read_request = loaded & (chunk != 3'd0) & present;
  assign read_index = fetch_entry;
  assign read_tag = TAG_W'({chunk_mask, fetch_index[2:0]});
  assign return_mask = read_return_tag[6:3];
  assign return_entry = read_return_tag[2:0];
  assign peers_taken = (loaded & spilled) ? fetch_count : '0;

  // division issue
  logic                      room;
  logic                      last_issue;
  logic                      peer_needed;
  logic                      issue;
  logic [31:0]               issue_remainder;
  logic [31:0]               issue_dividend;
  logic [31:0]               issue_divisor;
  logic [PEER_W-1:0]         peer_end;
  logic [PEER_W-1:0]         numerator;
  logic                      skip;

  assign peer_needed = (function_code != FUNCTION_NTILE) & ~last_issue;
  assign peer_end = peer_needed ? entry[consume_index[2:0]] : rows_total;
  assign issue = loaded & room & (~peer_needed | entry_valid[consume_index[2:0]]);
  assign numerator = (function_code == FUNCTION_PERCENT_RANK) ? previous_end : peer_end;

  always_comb begin
    if (function_code == FUNCTION_NTILE) begin
      issue_remainder = '0;
      issue_dividend = rows_total;
      issue_divisor = ntile_divisor;
    end else begin
      issue_remainder = {1'b0, numerator[31:1]};
      issue_dividend = {numerator[0], 31'd0};
      issue_divisor = divisor;
    end
  end

  // function 3, groups of one row and dropped groups need no division
  assign skip = group_dropped | (group_function == 2'd3) | group_single;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      group_index <= '0;
      fetch_index <= '0;
      consume_index <= '0;
      entry_valid <= '0;
      fetch_left <= '0;
      issue_left <= '0;
      last_issue <= 1'b0;
    end else begin
      if (!loaded && group_available) begin
        if (skip) begin
          group_index <= group_index + 4'd1;
        end else begin
          loaded <= 1'b1;
          fetch_left <= (group_function == FUNCTION_NTILE) ? '0 : group_peer_count;
          issue_left <= (group_function == FUNCTION_NTILE) ? POS_W'(1) : group_peer_count + POS_W'(1);
          last_issue <= (group_function == FUNCTION_NTILE) | (group_peer_count == '0);
        end
      end
      if (read_grant) begin
        fetch_index <= fetch_index + 4'(chunk);
        fetch_left <= fetch_left - POS_W'(chunk);
      end
      if (issue) begin
        issue_left <= issue_left - POS_W'(1);
        last_issue <= issue_left == POS_W'(2);
        if (last_issue) begin
          loaded <= 1'b0;
          group_index <= group_index + 4'd1;
        end
        if (peer_needed) begin
          consume_index <= consume_index + 4'd1;
          entry_valid[consume_index[2:0]] <= 1'b0;
        end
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
    if (!loaded && group_available && !skip) begin
      function_code <= group_function;
      spilled <= group_spilled;
      rows_total <= group_rows;
      divisor <= (group_function == FUNCTION_PERCENT_RANK) ?
                 ((group_rows == POS_W'(1)) ? 32'd1 : group_rows - 32'd1) : group_rows;
      ntile_divisor <= (group_ntile == '0) ? 32'd1 : 32'(group_ntile);
      fetch_entry <= group_peer_first;
      fetch_count <= '0;
      previous_end <= '0;
    end else begin
      if (read_grant) begin
        fetch_entry <= fetch_entry + 11'(chunk);
        fetch_count <= fetch_count + POS_W'(chunk);
      end
      if (issue) begin
        previous_end <= peer_end;
      end
    end
  end

  // peer-end buffer, one gated clock an entry
  for (genvar e = 0; e < 8; e++) begin : peer_slot
    logic [2:0] lane;
    logic       slot_clk;

    assign lane = 3'(e) - return_entry;

    wru_clock_gate u_gate (
      .clk         (clk),
      .enable      ((read_return & ~lane[2] & return_mask[lane[1:0]]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    logic [PEER_W-1:0] stored;

    always_ff @(posedge slot_clk) begin
      stored <= read_return_data[lane[1:0]*PEER_W +: PEER_W];
    end

    assign entry[e] = stored;
  end

  // divider, read in issue order
  logic divider_busy;

  wru_divider u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue_ready     (room),
    .issue           (issue),
    .issue_remainder (issue_remainder),
    .issue_dividend  (issue_dividend),
    .issue_divisor   (issue_divisor),
    .done            (quotient_valid),
    .quotient        (quotient),
    .remainder       (quotient_remainder),
    .pop             (quotient_pop),
    .busy            (divider_busy)
  );

  assign busy = loaded | divider_busy;

endmodule
