`timescale 1ns/1ps

package wru_ref_model;

  // active query set, packed as on cfg_query
  typedef struct packed {
    logic [63:0] default_payload;
    logic [7:0]  lag;
    logic [7:0]  lead;
    logic [15:0] ntile;
    logic [1:0]  function_code;
  } query_t;

  localparam query_t QUERY_RESET = '{default_payload: 64'd0, lag: 8'd0, lead: 8'd0,
                                     ntile: 16'd1, function_code: 2'd0};

  localparam longint unsigned ONE_Q31 = 64'h8000_0000;

  function automatic logic [31:0] ntile_bucket(longint unsigned rows, longint unsigned position,
                                               logic [15:0] buckets);
    longint unsigned count;
    longint unsigned quotient;
    longint unsigned remainder;
    count = (buckets == 0) ? 1 : buckets;
    quotient = rows / count;
    remainder = rows % count;
    if (position < remainder * (quotient + 1))
      return 32'(position / (quotient + 1) + 1);
    return 32'(remainder + (position - remainder * (quotient + 1)) / quotient + 1);
  endfunction

  function automatic logic [31:0] percent_rank(longint unsigned rows, longint unsigned rank);
    if (rows <= 1)
      return 32'd0;
    return 32'(((rank - 1) * ONE_Q31) / (rows - 1));
  endfunction

  function automatic logic [31:0] cume_dist(longint unsigned rows, longint unsigned peer_end);
    return 32'((peer_end * ONE_Q31) / rows);
  endfunction

  function automatic string query_text(query_t query);
    return $sformatf("function %0d ntile %0d lead %0d lag %0d default %h", query.function_code,
                     query.ntile, query.lead, query.lag, query.default_payload);
  endfunction

  // one window group as accepted at the row input
  class wru_group;
    int serial;
    logic [31:0] ids[$];
    logic [63:0] keys[$];
    logic [63:0] payloads[$];
    int unsigned rank[$];
    int unsigned peer_end[$];
    query_t candidates[$];
    bit closed;
    bit drop_expected;
    int unsigned next_position;
    longint first_cycle;

    function new(int serial_number);
      serial = serial_number;
    endfunction

    // rank is known as soon as the row arrives
    function void add_row(logic [31:0] id, logic [63:0] key, logic [63:0] payload);
      int unsigned count = ids.size();
      if (count == 0 || key != keys[count-1])
        rank.push_back(count + 1);
      else
        rank.push_back(rank[count-1]);
      ids.push_back(id);
      keys.push_back(key);
      payloads.push_back(payload);
    endfunction

    function int unsigned size();
      return ids.size();
    endfunction

    // peer ends once the group size is known
    function void close();
      peer_end.delete();
      for (int unsigned p = 0; p < ids.size(); p++)
        peer_end.push_back(0);
      for (int p = int'(ids.size()) - 1; p >= 0; p--) begin
        if (p == int'(ids.size()) - 1 || keys[p] != keys[p+1])
          peer_end[p] = p + 1;
        else
          peer_end[p] = peer_end[p+1];
      end
      closed = 1;
    endfunction

    function logic [191:0] result(int unsigned position, query_t query);
      logic [31:0] value;
      logic [63:0] lead_payload;
      logic [63:0] lag_payload;
      int lead_position;
      int lag_position;
      longint unsigned rows;
      rows = ids.size();
      case (query.function_code)
        2'd0: value = ntile_bucket(rows, position, query.ntile);
        2'd1: value = percent_rank(rows, rank[position]);
        2'd2: value = cume_dist(rows, peer_end[position]);
        default: value = 32'd0;
      endcase
      lead_position = int'(position) + int'(query.lead);
      lag_position = int'(position) - int'(query.lag);
      if (lead_position < int'(rows))
        lead_payload = payloads[lead_position];
      else
        lead_payload = query.default_payload;
      if (lag_position >= 0)
        lag_payload = payloads[lag_position];
      else
        lag_payload = query.default_payload;
      return {lag_payload, lead_payload, value, ids[position]};
    endfunction
  endclass

endpackage
