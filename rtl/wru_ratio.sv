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

  localparam int QUOTIENTS = 16;
  localparam int QUOTIENT_INDEX_W = $clog2(QUOTIENTS);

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
  logic [QUOTIENT_INDEX_W:0] reserved;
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

  assign room = reserved < (QUOTIENT_INDEX_W+1)'(QUOTIENTS);
  assign last_issue = issue_left == POS_W'(1);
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

  // function 3 and dropped groups need no division
  assign skip = group_dropped | (group_function == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      group_index <= '0;
      fetch_index <= '0;
      consume_index <= '0;
      entry_valid <= '0;
      fetch_left <= '0;
      issue_left <= '0;
    end else begin
      if (!loaded && group_available) begin
        if (skip) begin
          group_index <= group_index + 4'd1;
        end else begin
          loaded <= 1'b1;
          fetch_left <= (group_function == FUNCTION_NTILE) ? '0 : group_peer_count;
          issue_left <= (group_function == FUNCTION_NTILE) ? POS_W'(1) : group_peer_count + POS_W'(1);
        end
      end
      if (read_grant) begin
        fetch_index <= fetch_index + 4'(chunk);
        fetch_left <= fetch_left - POS_W'(chunk);
      end
      if (issue) begin
        issue_left <= issue_left - POS_W'(1);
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
    if (read_return) begin
      for (int k = 0; k < 4; k++) begin
        if (return_mask[k]) begin
          entry[return_entry + 3'(k)] <= read_return_data[k*PEER_W +: PEER_W];
        end
      end
    end
  end

  // divider and quotient queue
  logic                       divided;
  logic [31:0]                divided_quotient;
  logic [31:0]                divided_remainder;
  logic [QUOTIENT_INDEX_W:0]  queue_write;
  logic [QUOTIENT_INDEX_W:0]  queue_read;
  logic [31+NTILE_W:0]        queue [QUOTIENTS];

  wru_divider u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue           (issue),
    .issue_remainder (issue_remainder),
    .issue_dividend  (issue_dividend),
    .issue_divisor   (issue_divisor),
    .done            (divided),
    .quotient        (divided_quotient),
    .remainder       (divided_remainder)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      reserved <= reserved + (QUOTIENT_INDEX_W+1)'(issue) - (QUOTIENT_INDEX_W+1)'(quotient_pop);
      if (divided) begin
        queue_write <= queue_write + 1'b1;
      end
      if (quotient_pop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divided) begin
      queue[queue_write[QUOTIENT_INDEX_W-1:0]] <= {divided_remainder[NTILE_W-1:0], divided_quotient};
    end
  end

  assign quotient_valid = queue_write != queue_read;
  assign {quotient_remainder, quotient} = queue[queue_read[QUOTIENT_INDEX_W-1:0]];
  assign busy = loaded | (reserved != '0);

endmodule
