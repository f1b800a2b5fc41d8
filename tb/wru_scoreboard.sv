`timescale 1ns/1ps

module wru_scoreboard
  import wru_ref_model::*;
(
  input  logic          clk,
  input  logic          reg_clk,
  input  logic          rst_n,
  input  logic          reg_rst_n,
  input  logic          row_valid,
  input  logic          row_ready,
  input  logic [3:0]    row_mask,
  input  logic [3:0]    row_start,
  input  logic          row_end,
  input  logic [127:0]  row_id,
  input  logic [255:0]  row_key,
  input  logic [255:0]  row_payload,
  input  logic          res_valid,
  input  logic          res_ready,
  input  logic [3:0]    res_mask,
  input  logic [767:0]  res_data,
  input  logic          csr_awvalid,
  input  logic          csr_awready,
  input  logic [11:0]   csr_awaddr,
  input  logic          csr_wvalid,
  input  logic          csr_wready,
  input  logic [31:0]   csr_wdata,
  input  logic [3:0]    csr_wstrb,
  input  logic          csr_bvalid,
  input  logic          csr_bready,
  input  logic          spill_awvalid,
  input  logic          spill_awready,
  input  logic [3:0]    spill_awid,
  input  logic [39:0]   spill_awaddr,
  input  logic [7:0]    spill_awlen,
  input  logic          spill_wvalid,
  input  logic          spill_wready,
  input  logic [255:0]  spill_wdata,
  input  logic [31:0]   spill_wstrb
);

  import wru_tb_log::*;

  localparam int GRACE = 6;
  localparam int RING_ROWS = 1024;

  typedef struct {
    logic [39:0] base;
    logic [4:0]  shift;
  } spill_config_t;

  localparam spill_config_t SPILL_RESET = '{base: 40'd0, shift: 5'd20};

  // groups by serial number, and rows waiting for a result
  wru_group groups[int];
  int       group_of_row[logic [31:0]];
  int       open_group = -1;
  int       next_serial = 0;
  bit       need_start = 1;

  // counts since the last core reset
  longint      cycle = 0;
  int unsigned low_cycles = 0;
  int unsigned rows_accepted = 0;
  int unsigned results_accepted = 0;
  int unsigned dropped_rows = 0;
  int unsigned groups_closed = 0;
  int unsigned groups_checked = 0;
  int unsigned spill_records = 0;
  int unsigned spill_records_unmatched = 0;
  int unsigned late_results = 0;
  int unsigned keys_shown = 0;

  // register domain view: staging, active and the commit in flight
  query_t        staging_query = QUERY_RESET;
  query_t        active_query = QUERY_RESET;
  query_t        previous_query = QUERY_RESET;
  query_t        pending_query;
  bit            commit_in_flight = 0;
  bit            commit_write_open = 0;
  realtime       commit_answered_at = -1.0;
  spill_config_t staging_spill = SPILL_RESET;
  spill_config_t active_spill = SPILL_RESET;
  spill_config_t pending_spill;
  bit            spill_pending = 0;
  logic [11:0]   write_address;

  // spill beats in flight
  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          beats;
  } spill_burst_t;
  spill_burst_t spill_bursts[$];
  int           spill_beat = 0;

  function automatic int unsigned effective_shift(logic [4:0] shift);
    if (shift < 12)
      return 12;
    if (shift > 30)
      return 30;
    return shift;
  endfunction

  function automatic int unsigned half_rows(spill_config_t config_value);
    return 1 << (effective_shift(config_value.shift) - 6);
  endfunction

  // bench controls
  function automatic void set_active(query_t query);
    active_query = query;
    previous_query = query;
    commit_in_flight = 0;
  endfunction

  function automatic void spill_applied();
    if (spill_pending)
      active_spill = pending_spill;
    spill_pending = 0;
  endfunction

  function automatic int unsigned outstanding();
    int unsigned count = 0;
    foreach (groups[serial])
      if (groups[serial].closed && !groups[serial].drop_expected)
        count++;
    return count;
  endfunction

  function automatic bit row_waiting(logic [31:0] id);
    return group_of_row.exists(id);
  endfunction

  function automatic void report_outstanding();
    int shown = 0;
    foreach (groups[serial]) begin
      if (groups[serial].closed && !groups[serial].drop_expected && shown < 5) begin
        fail($sformatf("group %0d of %0d rows (first row ID %h) gave %0d results", serial,
                       groups[serial].size(), groups[serial].ids[0], groups[serial].next_position));
        shown++;
      end
    end
  endfunction

  function automatic bit open_rows();
    return open_group >= 0;
  endfunction

  // query sets a new group may use
  function automatic void add_candidates(wru_group group);
    group.candidates.delete();
    group.candidates.push_back(active_query);
    if (commit_in_flight)
      group.candidates.push_back(pending_query);
    else if (commit_answered_at == $realtime)
      group.candidates.push_back(previous_query);
  endfunction

  function automatic void close_group();
    wru_group group;
    if (open_group < 0)
      return;
    group = groups[open_group];
    group.close();
    groups_closed++;
    if (group.size() > RING_ROWS && group.size() > half_rows(active_spill)) begin
      group.drop_expected = 1;
      dropped_rows += group.size();
      foreach (group.ids[p])
        group_of_row.delete(group.ids[p]);
    end
    open_group = -1;
  endfunction

  function automatic void accept_row(logic [31:0] id, logic [63:0] key, logic [63:0] payload, bit start);
    wru_group group;
    if (start || need_start || open_group < 0) begin
      close_group();
      group = new(next_serial);
      group.first_cycle = cycle;
      add_candidates(group);
      groups[next_serial] = group;
      open_group = next_serial;
      next_serial++;
    end
    need_start = 0;
    if (group_of_row.exists(id))
      fail($sformatf("row ID %h offered twice", id));
    groups[open_group].add_row(id, key, payload);
    group_of_row[id] = open_group;
  endfunction

  function automatic void accept_result(logic [191:0] data);
    logic [31:0] id;
    wru_group group;
    logic [191:0] expected;
    query_t kept[$];
    id = data[31:0];
    if (!group_of_row.exists(id)) begin
      if (low_cycles > 0)
        late_results++;
      else
        fail($sformatf("result for unknown or already answered row ID %h", id));
      return;
    end
    group = groups[group_of_row[id]];
    if (!group.closed) begin
      fail($sformatf("result for row %h of group %0d before its end was signalled", id, group.serial));
      return;
    end
    if (group.ids[group.next_position] != id) begin
      fail($sformatf("group %0d: result for row ID %h where position %0d (ID %h) was due", group.serial,
                     id, group.next_position, group.ids[group.next_position]));
      return;
    end
    foreach (group.candidates[c]) begin
      expected = group.result(group.next_position, group.candidates[c]);
      if (expected == data)
        kept.push_back(group.candidates[c]);
    end
    if (kept.size() == 0) begin
      expected = group.result(group.next_position, group.candidates[0]);
      if (keys_shown < 2) begin
        string text = "";
        for (int p = 0; p < 12 && p < int'(group.size()); p++)
          text = {text, $sformatf(" %0d:%h", p, group.keys[p])};
        note($sformatf("group %0d keys%s", group.serial, text));
        keys_shown++;
      end
      fail($sformatf("group %0d of %0d rows, position %0d: value %h lead %h lag %h, expected value %h lead %h lag %h (%s%s)",
                     group.serial, group.size(), group.next_position, data[63:32], data[127:64],
                     data[191:128], expected[63:32], expected[127:64], expected[191:128],
                     query_text(group.candidates[0]), group.candidates.size() > 1 ? ", or the new set" : ""));
    end else begin
      group.candidates = kept;
    end
    group_of_row.delete(id);
    group.next_position++;
    if (group.next_position == group.size()) begin
      groups_checked++;
      groups.delete(group.serial);
    end
  endfunction

  // spill records carry the row at H + 16 p
  function automatic void check_record(logic [3:0] engine, logic [39:0] address, logic [127:0] record);
    spill_config_t configs[$];
    logic [31:0] id;
    bit placed;
    wru_group group;
    id = record[31:0];
    configs.push_back(active_spill);
    if (spill_pending)
      configs.push_back(pending_spill);
    placed = 0;
    foreach (configs[c]) begin
      automatic int unsigned shift = effective_shift(configs[c].shift);
      automatic logic [39:0] region = configs[c].base + (40'(engine) << shift);
      automatic logic [39:0] offset = address - region;
      automatic logic [39:0] in_half = offset & ((40'd1 << (shift - 1)) - 1);
      if (address >= region && offset < (40'd1 << shift))
        placed = 1;
      else
        continue;
      if (in_half >= (40'd1 << (shift - 2)))
        return;
      if (!group_of_row.exists(id)) begin
        spill_records_unmatched++;
        return;
      end
      group = groups[group_of_row[id]];
      spill_records++;
      if (in_half[39:4] >= group.size() || group.ids[in_half[39:4]] != id)
        fail($sformatf("spill record of row %h written at %h, position %0d", id, address, in_half[39:4]));
      else if (record[95:32] != group.payloads[in_half[39:4]] || record[127:96] != group.rank[in_half[39:4]])
        fail($sformatf("spill record of row %h at %h holds payload %h rank %0d, expected %h rank %0d", id,
                       address, record[95:32], record[127:96], group.payloads[in_half[39:4]],
                       group.rank[in_half[39:4]]));
      return;
    end
    if (!placed)
      fail($sformatf("spill write at %h outside the region of engine %0d", address, engine));
  endfunction

  // row input, results and spill writes
  // Outputs are judged only once the first core reset has acted, since a
  // gate-level run starts from random or all-ones state.
  bit reset_acted = 0;

  // back to the state at time zero
  task automatic clear();
    groups.delete();
    group_of_row.delete();
    open_group = -1;
    next_serial = 0;
    need_start = 1;
    cycle <= 0;
    low_cycles = 0;
    rows_accepted = 0;
    results_accepted = 0;
    dropped_rows = 0;
    groups_closed = 0;
    groups_checked = 0;
    spill_records = 0;
    spill_records_unmatched = 0;
    late_results = 0;
    keys_shown = 0;
    staging_query = QUERY_RESET;
    active_query = QUERY_RESET;
    previous_query = QUERY_RESET;
    commit_in_flight = 0;
    commit_write_open = 0;
    commit_answered_at = -1.0;
    staging_spill = SPILL_RESET;
    active_spill = SPILL_RESET;
    spill_pending = 0;
    spill_bursts.delete();
    spill_beat = 0;
    reset_acted = 0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (low_cycles == 0) begin
        groups.delete();
        group_of_row.delete();
        open_group = -1;
        need_start = 1;
        active_query = QUERY_RESET;
        previous_query = QUERY_RESET;
        active_spill = SPILL_RESET;
        spill_pending = 0;
        rows_accepted = 0;
        results_accepted = 0;
        dropped_rows = 0;
        spill_bursts.delete();
        spill_beat = 0;
      end
      low_cycles++;
      if (low_cycles >= GRACE)
        reset_acted = 1;
      if (low_cycles >= GRACE) begin
        assert (!row_ready) else fail("row_ready high in core reset");
        assert (!res_valid) else fail("res_valid high in core reset");
      end
    end else begin
      low_cycles = 0;
    end

    if (rst_n && row_valid && row_ready) begin
      assert (row_mask inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})
        else fail($sformatf("bench offered lane mask %b", row_mask));
      for (int lane = 0; lane < 4; lane++) begin
        if (row_mask[lane]) begin
          accept_row(row_id[32*lane +: 32], row_key[64*lane +: 64], row_payload[64*lane +: 64],
                     row_start[lane]);
          rows_accepted++;
        end
      end
      if (row_end) begin
        close_group();
        need_start = 1;
      end
    end

    if (reset_acted && res_valid && res_ready) begin
      assert (res_mask inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})
        else fail($sformatf("res_mask %b not packed from lane 0", res_mask));
      for (int lane = 0; lane < 4; lane++) begin
        if (res_mask[lane]) begin
          accept_result(res_data[192*lane +: 192]);
          if (rst_n)
            results_accepted++;
        end
      end
    end

    if (reset_acted && spill_awvalid && spill_awready)
      spill_bursts.push_back('{id: spill_awid, address: spill_awaddr, beats: int'(spill_awlen) + 1});
    if (reset_acted && spill_wvalid && spill_wready && spill_bursts.size() > 0) begin
      automatic logic [39:0] address = spill_bursts[0].address + 40'(32 * spill_beat);
      if (spill_wstrb == '1) begin
        check_record(spill_bursts[0].id, address, spill_wdata[127:0]);
        check_record(spill_bursts[0].id, address + 16, spill_wdata[255:128]);
      end
      spill_beat++;
      if (spill_beat == spill_bursts[0].beats) begin
        void'(spill_bursts.pop_front());
        spill_beat = 0;
      end
    end
  end

  // result beats stay unchanged until taken
  logic         last_res_wait = 0;
  logic [771:0] last_res;
  always @(posedge clk) begin
    if (last_res_wait && rst_n)
      assert (res_valid && {res_mask, res_data} == last_res)
        else fail("res_valid dropped or result beat changed before res_ready");
    last_res_wait <= rst_n && res_valid && !res_ready;
    last_res <= {res_mask, res_data};
  end

  // staging registers and commits as written through the register port
  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobes);
    logic [31:0] value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobes[b])
        value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      staging_query = QUERY_RESET;
      staging_spill = SPILL_RESET;
      commit_write_open = 0;
    end else begin
      if (csr_awvalid && csr_awready)
        write_address = csr_awaddr;
      if (csr_wvalid && csr_wready) begin
        case ({write_address[11:2], 2'b00})
          12'h010: staging_query.function_code = 2'(merge(32'(staging_query.function_code), csr_wdata, csr_wstrb));
          12'h014: staging_query.ntile = 16'(merge(32'(staging_query.ntile), csr_wdata, csr_wstrb));
          12'h018: {staging_query.lag, staging_query.lead} =
                     16'(merge({16'd0, staging_query.lag, staging_query.lead}, csr_wdata, csr_wstrb));
          12'h01C: staging_query.default_payload[31:0] =
                     merge(staging_query.default_payload[31:0], csr_wdata, csr_wstrb);
          12'h020: staging_query.default_payload[63:32] =
                     merge(staging_query.default_payload[63:32], csr_wdata, csr_wstrb);
          12'h024: staging_spill.base[31:5] = 27'(merge({staging_spill.base[31:5], 5'd0}, csr_wdata, csr_wstrb) >> 5);
          12'h028: staging_spill.base[39:32] = 8'(merge({24'd0, staging_spill.base[39:32]}, csr_wdata, csr_wstrb));
          12'h02C: staging_spill.shift = 5'(merge({27'd0, staging_spill.shift}, csr_wdata, csr_wstrb));
          12'h030: begin
            if (csr_wstrb[0] && csr_wdata[0]) begin
              pending_query = staging_query;
              commit_in_flight = 1;
              commit_write_open = 1;
            end
            if (csr_wstrb[0] && csr_wdata[1]) begin
              pending_spill = staging_spill;
              spill_pending = 1;
            end
          end
          default: ;
        endcase
      end
      if (csr_bvalid && csr_bready && commit_write_open) begin
        previous_query = active_query;
        active_query = pending_query;
        commit_in_flight = 0;
        commit_write_open = 0;
        commit_answered_at = $realtime;
      end
    end
  end

endmodule
