module wru_distributor_tb;
  import wru_pkg::*;

  localparam int RETURN_DELAY = 4;
  // cycles from a group's end to its emission, +emit_latency=N to change
  int emit_latency = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // row input
  logic                           row_valid;
  logic                           row_ready;
  logic [LANES-1:0]               row_mask;
  logic [LANES-1:0]               row_start;
  logic                           row_end;
  logic [LANES*ID_W-1:0]          row_id;
  logic [LANES*KEY_W-1:0]         row_key;
  logic [LANES*PAYLOAD_W-1:0]     row_payload;

  logic                           hold;
  logic                           spill_commit_pending;
  logic                           any_held;
  logic                           idle;
  logic [2:0]                     rows_accepted;
  logic [ENGINES*CREDIT_W-1:0]    credit_return;
  logic [ENGINES-1:0]             group_done;

  logic                           dist_valid;
  logic [LANES-1:0]               dist_lane_valid;
  logic [LANES-1:0]               dist_start;
  logic [LANES-1:0]               dist_last;
  logic [LANES*ENGINE_W-1:0]      dist_engine;
  logic [LANES*ID_W-1:0]          dist_id;
  logic [LANES*KEY_W-1:0]         dist_key;
  logic [LANES*PAYLOAD_W-1:0]     dist_payload;
  logic                           dist_mark_valid;
  logic                           dist_mark_spill;
  logic [ENGINE_W-1:0]            dist_mark_engine;
  logic [CFG_W-1:0]               dist_cfg;

  wru_distributor dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .row_valid            (row_valid),
    .row_ready            (row_ready),
    .row_mask             (row_mask),
    .row_start            (row_start),
    .row_end              (row_end),
    .row_id               (row_id),
    .row_key              (row_key),
    .row_payload          (row_payload),
    .hold                 (hold),
    .cfg_query            ('0),
    .spill_commit_pending (spill_commit_pending),
    .any_held             (any_held),
    .idle                 (idle),
    .rows_accepted        (rows_accepted),
    .credit_return        (credit_return),
    .group_done           (group_done),
    .dist_valid           (dist_valid),
    .dist_lane_valid      (dist_lane_valid),
    .dist_start           (dist_start),
    .dist_last            (dist_last),
    .dist_engine          (dist_engine),
    .dist_id              (dist_id),
    .dist_key             (dist_key),
    .dist_payload         (dist_payload),
    .dist_mark_valid      (dist_mark_valid),
    .dist_mark_spill      (dist_mark_spill),
    .dist_mark_engine     (dist_mark_engine),
    .dist_cfg             (dist_cfg)
  );

  // stimulus: group sizes, rows numbered from 1 in stream order
  int group_size [$];
  int group_of_row [int];
  int first_row_of_group [int];
  int errors = 0;
  int rows_in = 0;
  int rows_out = 0;
  int groups_closed = 0;
  int spill_marks = 0;
  int cycle = 0;

  always @(negedge clk) cycle <= cycle + 1;

  // engine model
  int  ring_used [ENGINES];
  int  open_group [ENGINES];
  int  next_row [ENGINES];
  int  groups_held [ENGINES];
  bit  spilling [ENGINES];
  // ended groups per engine, oldest first (fixed arrays, as queues of queues
  // lose entries in the simulator)
  localparam int ENDED_MAX = 2 * DESCRIPTORS;
  int  ended_rows [ENGINES][ENDED_MAX];
  int  ended_time [ENGINES][ENDED_MAX];
  int  ended_first [ENGINES];
  int  ended_count [ENGINES];
  int  emitted [ENGINES];
  int  credit_pipe [RETURN_DELAY][ENGINES];
  bit  done_pipe [RETURN_DELAY][ENGINES];

  task automatic fail(string text);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic close_group(int e);
    int g;
    g = open_group[e];
    if (g < 0) begin
      fail($sformatf("engine %0d got an end with no open group", e));
      return;
    end
    if (next_row[e] != first_row_of_group[g] + group_size[g]) begin
      fail($sformatf("engine %0d group %0d ended after row %0d, expected %0d", e, g, next_row[e] - 1, first_row_of_group[g] + group_size[g] - 1));
    end
    if (ended_count[e] == ENDED_MAX) begin
      fail($sformatf("engine %0d holds more than %0d ended groups", e, ENDED_MAX));
      return;
    end
    ended_rows[e][(ended_first[e] + ended_count[e]) % ENDED_MAX] = group_size[g];
    ended_time[e][(ended_first[e] + ended_count[e]) % ENDED_MAX] = cycle;
    ended_count[e]++;
    open_group[e] = -1;
    groups_closed++;
  endtask

  always @(negedge clk) begin
    int engine_seen [ENGINES];
    if (rst_n && dist_valid) begin
      for (int e = 0; e < ENGINES; e++) engine_seen[e] = 0;
      for (int i = 0; i < LANES; i++) begin
        if (dist_lane_valid[i]) begin
          int e;
          int id;
          e = int'(dist_engine[ENGINE_W*i +: ENGINE_W]);
          id = int'(dist_id[ID_W*i +: ID_W]);
          if (e >= ENGINES) begin
            fail($sformatf("lane %0d tagged with engine %0d", i, e));
            continue;
          end
          if (dist_start[i]) begin
            if (engine_seen[e] != 0) fail($sformatf("engine %0d got a start beside other rows", e));
            engine_seen[e] = 2;
            if (open_group[e] >= 0) fail($sformatf("engine %0d got a start with group %0d open", e, open_group[e]));
            if (!group_of_row.exists(id) || first_row_of_group[group_of_row[id]] != id) fail($sformatf("start flag on row %0d, not a first row", id));
            else begin
              open_group[e] = group_of_row[id];
              next_row[e] = id;
              groups_held[e]++;
              if (groups_held[e] > DESCRIPTORS) fail($sformatf("engine %0d holds %0d groups", e, groups_held[e]));
            end
          end else begin
            engine_seen[e] = (engine_seen[e] == 0) ? 1 : engine_seen[e];
          end
          if (id != next_row[e]) fail($sformatf("engine %0d got row %0d, expected %0d", e, id, next_row[e]));
          next_row[e] = id + 1;
          rows_out++;
          ring_used[e]++;
          if (ring_used[e] > RING_SLOTS) fail($sformatf("engine %0d ring overrun", e));
          if (dist_last[i]) close_group(e);
        end
      end
      if (dist_mark_valid) begin
        int e;
        e = int'(dist_mark_engine);
        if (engine_seen[e] != 0) fail($sformatf("engine %0d got a marker beside rows", e));
        if (dist_mark_spill) begin
          spill_marks++;
          if (open_group[e] < 0) fail("spill marker with no open group");
          else begin
            int held_rows;
            held_rows = next_row[e] - first_row_of_group[open_group[e]];
            if (held_rows < RING_SLOTS - LANES + 1 || held_rows > RING_SLOTS) fail($sformatf("spill marker after %0d rows", held_rows));
          end
          spilling[e] = 1'b1;
        end else begin
          close_group(e);
        end
      end
    end
  end

  // emission: one row a cycle per engine after a fixed latency, credits return late
  always @(negedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        ring_used[e] = 0;
        open_group[e] = -1;
        next_row[e] = 0;
        groups_held[e] = 0;
        spilling[e] = 1'b0;
        emitted[e] = 0;
        ended_first[e] = 0;
        ended_count[e] = 0;
        for (int d = 0; d < RETURN_DELAY; d++) begin
          credit_pipe[d][e] = 0;
          done_pipe[d][e] = 1'b0;
        end
      end
    end else begin
      for (int d = RETURN_DELAY - 1; d > 0; d--) begin
        credit_pipe[d] = credit_pipe[d-1];
        done_pipe[d] = done_pipe[d-1];
      end
      for (int e = 0; e < ENGINES; e++) begin
        credit_pipe[0][e] = 0;
        done_pipe[0][e] = 1'b0;
        if (spilling[e] && open_group[e] >= 0 && ring_used[e] > 0) begin
          // a spilling engine frees slots as rows leave for memory
          credit_pipe[0][e] = ring_used[e] > 2 ? 2 : ring_used[e];
          ring_used[e] -= credit_pipe[0][e];
        end else if (ended_count[e] != 0 && cycle >= ended_time[e][ended_first[e]] + emit_latency) begin
          int rows_left;
          rows_left = ended_rows[e][ended_first[e]] - emitted[e];
          if (rows_left > 0 && ring_used[e] > 0) begin
            credit_pipe[0][e] = 1;
            ring_used[e]--;
          end
          if (rows_left > 0) emitted[e]++;
          if (emitted[e] == ended_rows[e][ended_first[e]]) begin
            ended_first[e] = (ended_first[e] + 1) % ENDED_MAX;
            ended_count[e]--;
            emitted[e] = 0;
            done_pipe[0][e] = 1'b1;
            groups_held[e]--;
            if (groups_held[e] == 0) spilling[e] = 1'b0;
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    #0.01;
    for (int e = 0; e < ENGINES; e++) begin
      credit_return[CREDIT_W*e +: CREDIT_W] <= CREDIT_W'(credit_pipe[RETURN_DELAY-1][e]);
      group_done[e] <= done_pipe[RETURN_DELAY-1][e];
    end
  end

  // stall causes while a beat waits: a group start with too few candidates
  // (split by what keeps the other engines out), or the open group short of credit
  int stall_descriptors = 0;
  int stall_credits = 0;
  int stall_assignment = 0;
  int stall_open_credit = 0;

  always @(negedge clk) begin
    if (rst_n && dut.main_valid && !dut.pop && !hold) begin
      if (!dut.open_credit_ok || dut.spill_needed) begin
        stall_open_credit++;
      end else begin
        int no_descriptor;
        int no_credit;
        no_descriptor = 0;
        no_credit = 0;
        for (int e = 0; e < ENGINES; e++) begin
          if (!dut.open_onehot[e] && !dut.listed[e] && !dut.held[e]) begin
            if (dut.descriptors[e] == 0) no_descriptor++;
            else if (dut.credit[e] < 2 * LANES) no_credit++;
          end
        end
        if (no_descriptor != 0) stall_descriptors++;
        else if (no_credit != 0) stall_credits++;
        else stall_assignment++;
      end
    end
  end

  task automatic report_stalls(string name);
    $display("FIGURE %s_stalls descriptors %0d credits %0d assignment %0d open_credit %0d", name,
             stall_descriptors, stall_credits, stall_assignment, stall_open_credit);
    stall_descriptors = 0;
    stall_credits = 0;
    stall_assignment = 0;
    stall_open_credit = 0;
  endtask

  int beats_accepted = 0;

  always @(posedge clk) begin
    if (rst_n && row_valid && row_ready) beats_accepted++;
  end

  // beat generator
  int pending_rows [$];
  bit pending_start [$];

  task automatic add_groups(int count, int min_size, int max_size);
    for (int g = 0; g < count; g++) begin
      int size;
      int index;
      size = min_size + int'($urandom_range(max_size - min_size));
      index = group_size.size();
      group_size.push_back(size);
      first_row_of_group[index] = rows_in + 1;
      for (int r = 0; r < size; r++) begin
        rows_in++;
        group_of_row[rows_in] = index;
        pending_rows.push_back(rows_in);
        pending_start.push_back(r == 0);
      end
    end
  endtask

  task automatic send_stream(int fill_percent);
    while (pending_rows.size() != 0) begin
      int lanes;
      lanes = ($urandom_range(99) < fill_percent) ? LANES : int'($urandom_range(LANES));
      if (lanes > pending_rows.size()) lanes = pending_rows.size();
      row_mask = '0;
      row_start = '0;
      row_id = '0;
      for (int i = 0; i < lanes; i++) begin
        row_mask[i] = 1'b1;
        row_start[i] = pending_start.pop_front();
        row_id[ID_W*i +: ID_W] = ID_W'(pending_rows.pop_front());
      end
      row_end = pending_rows.size() == 0;
      row_valid = 1'b1;

      // row_ready only changes on a rising edge, so the value held here is the one the edge sees
      forever begin
        bit ready_at_edge;
        ready_at_edge = row_ready;
        @(negedge clk);
        if (ready_at_edge) break;
      end
      row_valid = 1'b0;
    end
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while (!(idle && groups_closed == group_size.size()) && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 200000) fail("unit did not drain");
  endtask

  int start_cycle;
  int start_rows;

  // the full rate less a few cycles to fill the pipeline
  localparam int RATE_MIN = 3950;

  task automatic check_rate(string name);
    int rate;
    rate = (rows_out - start_rows) * 1000 / (cycle - start_cycle);
    $display("FIGURE %s_rows_per_kcycle %0d", name, rate);
    if (rate < RATE_MIN) fail($sformatf("%s ran at %0d rows per 1,000 cycles, below %0d", name, rate, RATE_MIN));
  endtask

  initial begin
    void'($value$plusargs("emit_latency=%d", emit_latency));
    row_valid = 1'b0;
    row_mask = '0;
    row_start = '0;
    row_end = 1'b0;
    row_id = '0;
    row_key = '0;
    row_payload = '0;
    hold = 1'b0;
    spill_commit_pending = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // short groups at full rate
    add_groups(2000, 1, 1);
    start_cycle = cycle;
    start_rows = rows_out;
    report_stalls("reset");
    send_stream(100);
    check_rate("one_row_groups");
    report_stalls("one_row_groups");
    wait_drained();

    add_groups(500, 8, 8);
    start_cycle = cycle;
    start_rows = rows_out;
    send_stream(100);
    check_rate("eight_row_groups");
    report_stalls("eight_row_groups");
    wait_drained();

    // mixed sizes and partial beats
    add_groups(300, 1, 40);
    send_stream(60);
    wait_drained();

    // the spill boundary: 1023, 1024 and 1025 rows, and a long group
    add_groups(1, 1023, 1023);
    add_groups(1, 1024, 1024);
    add_groups(1, 1025, 1025);
    add_groups(1, 3000, 3000);
    add_groups(20, 1, 6);
    send_stream(100);
    wait_drained();
    if (spill_marks != 2) fail($sformatf("%0d spill markers, expected 2", spill_marks));

    // a spill commit during a spilled group waits for it, and the group still ends
    add_groups(1, 1500, 1500);
    add_groups(30, 1, 6);
    fork
      send_stream(100);
      begin
        wait (any_held);
        repeat (5) @(negedge clk);
        spill_commit_pending = 1'b1;
        do @(negedge clk); while (any_held);
        spill_commit_pending = 1'b0;
      end
    join
    wait_drained();
    if (spill_marks != 3) fail($sformatf("%0d spill markers, expected 3", spill_marks));

    // a spill commit holds new groups back, but the open group still ends
    add_groups(50, 1, 12);
    fork
      send_stream(100);
      begin
        repeat (20) @(negedge clk);
        spill_commit_pending = 1'b1;
        repeat (200) @(negedge clk);
        spill_commit_pending = 1'b0;
      end
    join
    wait_drained();

    // a spill commit after a stream end holds the next stream at the input
    add_groups(10, 1, 8);
    send_stream(100);
    spill_commit_pending = 1'b1;
    repeat (2) @(negedge clk);
    add_groups(10, 1, 8);
    fork
      send_stream(100);
      begin
        int beats_before;
        beats_before = beats_accepted;
        repeat (100) @(negedge clk);
        if (beats_accepted != beats_before) fail($sformatf("%0d beats taken while a spill change was pending", beats_accepted - beats_before));
        spill_commit_pending = 1'b0;
      end
    join
    wait_drained();

    if (rows_out != rows_in) fail($sformatf("%0d rows in, %0d rows out", rows_in, rows_out));
    $display("rows %0d, groups %0d, spill markers %0d", rows_out, groups_closed, spill_marks);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    if (errors != 0) $error("distributor bench failed with %0d errors", errors);
    $finish;
  end

endmodule
