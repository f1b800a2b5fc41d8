`timescale 1ns/1ps

module wru_engine_tb;
  import wru_pkg::*;

  localparam int MAX_ROWS = 1 << 17;
  localparam int MAX_GROUPS = 1 << 13;
  localparam int SPILL_BEATS = 1 << 14;
  localparam logic [ENGINE_W-1:0] ENGINE = 4'd5;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // engine ports
  logic [LANES-1:0]             in_lane_valid;
  logic [LANES-1:0]             in_start;
  logic [LANES-1:0]             in_last;
  logic [LANES*ID_W-1:0]        in_id;
  logic [LANES*KEY_W-1:0]       in_key;
  logic [LANES*PAYLOAD_W-1:0]   in_payload;
  logic                         in_mark_valid;
  logic                         in_mark_spill;
  logic [CFG_W-1:0]             in_cfg;
  logic [SPILL_SHIFT_W-1:0]     spill_shift;
  logic [SPILL_ADDR_W-1:0]      spill_base;
  logic [CREDIT_W-1:0]          credit;
  logic                         group_done;
  logic                         idle;
  logic [CREDIT_W-1:0]          drop_rows;
  logic                         overflow;
  logic                         res_valid;
  logic                         res_ready;
  logic [RESULT_W-1:0]          res_data;
  logic                         spill_up_valid;
  logic                         spill_up_ready;
  logic [1:0]                   spill_up_kind;
  logic [SPILL_ADDR_W-1:0]      spill_up_addr;
  logic [SPILL_LEN_W-1:0]       spill_up_len;
  logic [SPILL_DATA_W-1:0]      spill_up_data;
  logic                         spill_up_last;
  logic                         spill_down_valid;
  logic                         spill_down_kind;
  logic [SPILL_DATA_W-1:0]      spill_down_data;
  logic                         spill_down_last;
  logic [BANKS-1:0]             ring_ce;
  logic [BANKS-1:0]             ring_we;
  logic [BANKS*BANK_ADDR_W-1:0] ring_addr;
  logic [BANKS*RECORD_W-1:0]    ring_wdata;
  logic [BANKS*RECORD_W-1:0]    ring_rdata;
  logic [BANKS*RECORD_W-1:0]    ring_bypass;
  logic [BANKS-1:0]             peer_ce;
  logic [BANKS-1:0]             peer_we;
  logic [BANKS*BANK_ADDR_W-1:0] peer_addr;
  logic [BANKS*PEER_W-1:0]      peer_wdata;
  logic [BANKS*PEER_W-1:0]      peer_rdata;
  logic [BANKS*PEER_W-1:0]      peer_bypass;

  wru_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .engine_id        (ENGINE),
    .in_lane_valid    (in_lane_valid),
    .in_start         (in_start),
    .in_last          (in_last),
    .in_id            (in_id),
    .in_key           (in_key),
    .in_payload       (in_payload),
    .in_mark_valid    (in_mark_valid),
    .in_mark_spill    (in_mark_spill),
    .in_cfg           (in_cfg),
    .spill_base       (spill_base),
    .spill_shift      (spill_shift),
    .credit           (credit),
    .group_done       (group_done),
    .idle             (idle),
    .drop_rows        (drop_rows),
    .overflow         (overflow),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .spill_up_valid   (spill_up_valid),
    .spill_up_ready   (spill_up_ready),
    .spill_up_kind    (spill_up_kind),
    .spill_up_addr    (spill_up_addr),
    .spill_up_len     (spill_up_len),
    .spill_up_data    (spill_up_data),
    .spill_up_last    (spill_up_last),
    .spill_down_valid (spill_down_valid),
    .spill_down_kind  (spill_down_kind),
    .spill_down_data  (spill_down_data),
    .spill_down_last  (spill_down_last),
    .spill_down_resp  (2'b00),
    .ring_ce          (ring_ce),
    .ring_we          (ring_we),
    .ring_addr        (ring_addr),
    .ring_wdata       (ring_wdata),
    .ring_rdata       (ring_rdata),
    .ring_bypass      (ring_bypass),
    .peer_ce          (peer_ce),
    .peer_we          (peer_we),
    .peer_addr        (peer_addr),
    .peer_wdata       (peer_wdata),
    .peer_rdata       (peer_rdata),
    .peer_bypass      (peer_bypass),
    .test_mode        (1'b0),
    .scan_en          (1'b0)
  );

  // collars and macros of the tile
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic ring_fail;
    logic peer_fail;

    wru_collar #(
      .WIDTH (RECORD_W)
    ) u_ring_collar (
      .clk         (clk),
      .rst_n       (rst_n),
      .func_ce     (ring_ce[b]),
      .func_we     (ring_we[b]),
      .func_addr   (ring_addr[b*BANK_ADDR_W +: BANK_ADDR_W]),
      .func_wdata  (ring_wdata[b*RECORD_W +: RECORD_W]),
      .rdata       (ring_rdata[b*RECORD_W +: RECORD_W]),
      .bypass      (ring_bypass[b*RECORD_W +: RECORD_W]),
      .bist_select (1'b0),
      .bist_ce     (1'b0),
      .bist_we     (1'b0),
      .bist_addr   ('0),
      .bist_value  (1'b0),
      .bist_fail   (ring_fail)
    );

    wru_collar #(
      .WIDTH (PEER_W)
    ) u_peer_collar (
      .clk         (clk),
      .rst_n       (rst_n),
      .func_ce     (peer_ce[b]),
      .func_we     (peer_we[b]),
      .func_addr   (peer_addr[b*BANK_ADDR_W +: BANK_ADDR_W]),
      .func_wdata  (peer_wdata[b*PEER_W +: PEER_W]),
      .rdata       (peer_rdata[b*PEER_W +: PEER_W]),
      .bypass      (peer_bypass[b*PEER_W +: PEER_W]),
      .bist_select (1'b0),
      .bist_ce     (1'b0),
      .bist_we     (1'b0),
      .bist_addr   ('0),
      .bist_value  (1'b0),
      .bist_fail   (peer_fail)
    );
  end

  // stream under test
  logic [ID_W-1:0]      row_id [MAX_ROWS];
  logic [KEY_W-1:0]     row_key [MAX_ROWS];
  logic [PAYLOAD_W-1:0] row_payload [MAX_ROWS];
  int                   row_group [MAX_ROWS];
  int                   group_first [MAX_GROUPS];
  int                   group_size [MAX_GROUPS];
  logic [CFG_W-1:0]     group_cfg [MAX_GROUPS];
  bit                   group_marker_end [MAX_GROUPS];
  bit                   group_dropped [MAX_GROUPS];
  int                   total_rows;
  int                   total_groups;
  logic [RESULT_W-1:0]  expected [MAX_ROWS];
  int                   expected_group [MAX_ROWS];
  int                   expected_count;
  longint               expected_drop_rows;
  int                   expected_overflows;

  // bench settings
  string test_name;
  int    ready_percent;
  int    spill_ready_percent;
  int    gap_percent;
  int    fabric_latency;
  int    seed;
  bit    serial;

  function automatic int pick(input int limit);
    return (limit <= 1) ? 0 : int'($urandom % limit);
  endfunction

  function automatic int effective_shift(input int shift);
    if (shift < SPILL_SHIFT_MIN) return SPILL_SHIFT_MIN;
    if (shift > SPILL_SHIFT_MAX) return SPILL_SHIFT_MAX;
    return shift;
  endfunction

  function automatic logic [CFG_W-1:0] make_cfg(input int fn, input int ntile, input int lead,
                                                 input int lag, input logic [63:0] default_payload);
    return {default_payload, 8'(lag), 8'(lead), 16'(ntile), 2'(fn)};
  endfunction

  // one group with keys that tie at the given rate
  task automatic add_group(input int size, input logic [CFG_W-1:0] cfg, input int tie_percent);
    int g;
    logic [KEY_W-1:0] key;
    g = total_groups;
    group_first[g] = total_rows;
    group_size[g] = size;
    group_cfg[g] = cfg;
    group_marker_end[g] = pick(2) == 1;
    group_dropped[g] = (size > RING_SLOTS) && (size > (1 << (effective_shift(int'(spill_shift)) - 6)));
    key = {$urandom, $urandom} >> 2;
    for (int p = 0; p < size; p++) begin
      if (p > 0 && pick(100) >= tie_percent) begin
        key = key + KEY_W'(1 + pick(3));
      end
      row_id[total_rows] = $urandom;
      row_key[total_rows] = key;
      row_payload[total_rows] = {$urandom, $urandom};
      row_group[total_rows] = g;
      total_rows++;
    end
    total_groups++;
  endtask

  task automatic random_group(input int size);
    int fn;
    int ntile;
    int lead;
    int lag;
    int offsets [5];
    offsets[0] = 0;
    offsets[1] = 1;
    offsets[2] = 4;
    offsets[3] = 255;
    offsets[4] = pick(256);
    fn = pick(4);
    ntile = (pick(4) == 0) ? pick(3) : (pick(4) == 0) ? pick(65536) : 1 + pick(12);
    lead = offsets[pick(5)];
    lag = offsets[pick(5)];
    add_group(size, make_cfg(fn, ntile, lead, lag, {$urandom, $urandom}), (pick(3) == 0) ? 0 : pick(90));
  endtask

  // reference results
  task automatic expect_group(input int g);
    int n;
    int first;
    int fn;
    int ntile;
    int lead;
    int lag;
    logic [63:0] default_payload;
    int rank [];
    int peer_end [];
    longint q;
    longint r;
    longint value;
    logic [63:0] lead_payload;
    logic [63:0] lag_payload;
    n = group_size[g];
    first = group_first[g];
    {default_payload, lag, lead, ntile, fn} = {group_cfg[g][97:34], 8'h0, group_cfg[g][33:26],
                                                8'h0, group_cfg[g][25:18], 16'h0, group_cfg[g][17:2],
                                                30'h0, group_cfg[g][1:0]};
    lag = group_cfg[g][33:26];
    lead = group_cfg[g][25:18];
    ntile = group_cfg[g][17:2];
    fn = group_cfg[g][1:0];
    default_payload = group_cfg[g][97:34];
    if (group_dropped[g]) begin
      expected_drop_rows += n;
      expected_overflows++;
      return;
    end
    rank = new[n];
    peer_end = new[n];
    for (int p = 0; p < n; p++) begin
      rank[p] = (p > 0 && row_key[first + p] == row_key[first + p - 1]) ? rank[p-1] : p + 1;
    end
    for (int p = n - 1; p >= 0; p--) begin
      peer_end[p] = (p < n - 1 && row_key[first + p] == row_key[first + p + 1]) ? peer_end[p+1] : p + 1;
    end
    q = n / ((ntile == 0) ? 1 : ntile);
    r = n % ((ntile == 0) ? 1 : ntile);
    for (int p = 0; p < n; p++) begin
      case (fn)
        0: value = (p < r * (q + 1)) ? p / (q + 1) + 1 : r + (p - r * (q + 1)) / q + 1;
        1: value = (n == 1) ? 0 : ((longint'(rank[p] - 1)) << 31) / (n - 1);
        2: value = ((longint'(peer_end[p])) << 31) / n;
        default: value = 0;
      endcase
      lead_payload = (p + lead < n) ? row_payload[first + p + lead] : default_payload;
      lag_payload = (p >= lag) ? row_payload[first + p - lag] : default_payload;
      expected[expected_count] = {lag_payload, lead_payload, value[31:0], row_id[first + p]};
      expected_group[expected_count] = g;
      expected_count++;
    end
  endtask

  // stream of the selected test
  task automatic build_stream();
    total_rows = 0;
    total_groups = 0;
    spill_shift = 5'd20;
    spill_base = 40'h12_3400_0000;
    case (test_name)
      "sizes": begin
        int sizes [14];
        sizes = '{1, 2, 3, 4, 5, 7, 8, 255, 256, 257, 1023, 1024, 600, 1000};
        for (int i = 0; i < 14; i++) begin
          add_group(sizes[i], make_cfg(i % 4, 1 + i, (i % 3 == 0) ? 255 : 4, 255, 64'hdead_beef_0000_0000 + 64'(i)), 30);
        end
        for (int i = 0; i < 40; i++) begin
          random_group(1 + pick(1024));
        end
      end
      "rate": begin
        for (int i = 0; i < 60; i++) begin
          add_group(64, make_cfg(2, 4, 4, 252, 64'h0), (i % 2 == 0) ? 0 : 50);
        end
        for (int i = 0; i < 60; i++) begin
          add_group(64, make_cfg(1, 4, 0, 4, 64'h0), 0);
        end
        for (int i = 0; i < 400; i++) begin
          add_group(1, make_cfg(i % 4, 3, 1, 1, 64'h0), 0);
        end
        for (int i = 0; i < 100; i++) begin
          add_group(8, make_cfg(i % 4, 3, 4, 0, 64'h0), 20);
        end
      end
      "short": begin
        for (int i = 0; i < 600; i++) begin
          add_group(1 + pick(8), make_cfg(i % 4, 3, (i % 3 == 0) ? 0 : 1, (i % 5 == 0) ? 0 : 4, 64'h0), 20);
        end
      end
      "long": begin
        add_group(1000, make_cfg(2, 4, 4, 252, 64'h0), 30);
        add_group(1000, make_cfg(1, 4, 0, 0, 64'h0), 30);
        add_group(1000, make_cfg(0, 7, 1, 0, 64'h0), 0);
        add_group(1000, make_cfg(2, 4, 0, 255, 64'h0), 60);
        add_group(1024, make_cfg(1, 4, 255, 1, 64'h0), 0);
        add_group(1000, make_cfg(3, 4, 17, 3, 64'h0), 10);
      end
      "spill": begin
        spill_shift = 5'd18;
        for (int i = 0; i < 3; i++) begin
          random_group(1 + pick(20));
        end
        add_group(1025, make_cfg(2, 7, 4, 255, 64'h1), 40);
        random_group(3);
        add_group(1500, make_cfg(1, 7, 255, 1, 64'h2), 0);
        add_group(2600, make_cfg(2, 7, 0, 4, 64'h3), 70);
        random_group(10);
        add_group(1800, make_cfg(0, 13, 1, 255, 64'h4), 50);
        add_group(1300, make_cfg(3, 13, 17, 200, 64'h5), 50);
        random_group(700);
        random_group(2);
      end
      "unaligned", "edge": begin
        spill_shift = 5'd18;
        spill_base = (test_name == "edge") ? 40'h34_5678_9FE0 : 40'h34_5678_9AE0;
        random_group(4);
        add_group(1025, make_cfg(2, 7, 4, 255, 64'h1), 40);
        add_group(1536, make_cfg(1, 7, 255, 1, 64'h2), 0);
        random_group(3);
        add_group(2047, make_cfg(2, 7, 0, 4, 64'h3), 70);
        add_group(1101, make_cfg(0, 13, 1, 255, 64'h4), 50);
        random_group(9);
      end
      "drop": begin
        spill_shift = 5'd12;
        random_group(5);
        add_group(1100, make_cfg(2, 7, 4, 255, 64'h1), 40);
        random_group(64);
        random_group(1024);
        spill_shift = 5'd17;
        add_group(2100, make_cfg(2, 7, 4, 255, 64'h1), 40);
        random_group(300);
        add_group(2000, make_cfg(1, 7, 4, 3, 64'h1), 10);
        random_group(3);
      end
      default: begin
        for (int i = 0; i < 400; i++) begin
          random_group((pick(8) == 0) ? 1 + pick(300) : 1 + pick(12));
        end
      end
    endcase
  endtask

  // shift changes between groups in the drop test, so keep it per group
  int group_shift [MAX_GROUPS];

  // credits and descriptors seen by the driver
  longint credits_back;
  int     groups_done;
  longint drops_seen;
  int     overflows_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits_back <= 0;
      groups_done <= 0;
      drops_seen <= 0;
      overflows_seen <= 0;
    end else begin
      credits_back <= credits_back + credit;
      groups_done <= groups_done + int'(group_done);
      drops_seen <= drops_seen + drop_rows;
      overflows_seen <= overflows_seen + int'(overflow);
    end
  end

  // distributor stand-in
  longint rows_sent;
  int     spill_group;
  int     groups_started;
  bit     driver_done;

  task automatic clear_inputs();
    in_lane_valid = '0;
    in_start = '0;
    in_last = '0;
    in_mark_valid = 1'b0;
    in_mark_spill = 1'b0;
    in_id = {$urandom, $urandom, $urandom, $urandom};
    in_key = {8{$urandom}};
    in_payload = {8{$urandom}};
  endtask

  task automatic drive_stream();
    int  row;
    int  marker_wait;
    int  marker_group;
    bit  spill_hold;
    bit  spilled [MAX_GROUPS];
    row = 0;
    marker_wait = -1;
    marker_group = -1;
    spill_hold = 1'b0;
    rows_sent = 0;
    groups_started = 0;
    while (row < total_rows || marker_wait >= 0) begin
      int g;
      int position;
      int count;
      int lane;
      longint room;
      @(posedge clk);
      #1;
      clear_inputs();
      if (marker_wait > 0) begin
        marker_wait--;
        continue;
      end
      if (marker_wait == 0) begin
        in_mark_valid = 1'b1;
        marker_wait = -1;
        continue;
      end
      if (pick(100) < gap_percent) begin
        continue;
      end
      g = row_group[row];
      position = row - group_first[g];
      if (position == 0) begin
        if (groups_started - groups_done >= DESCRIPTORS) continue;
        if (serial && groups_started != groups_done) continue;
        if (spill_hold && groups_started != groups_done) continue;
        spill_hold = 1'b0;
        spill_shift = 5'(group_shift[g]);
      end
      room = RING_SLOTS - (rows_sent - credits_back);
      count = 1 + pick(4);
      if (count > group_size[g] - position) count = group_size[g] - position;
      if (position + count > RING_SLOTS && !spilled[g]) begin
        in_mark_valid = 1'b1;
        in_mark_spill = 1'b1;
        spilled[g] = 1'b1;
        spill_group = g;
        spill_hold = 1'b1;
        continue;
      end
      if (count > room) count = int'(room);
      if (count <= 0) continue;
      lane = pick(5 - count);
      for (int k = 0; k < count; k++) begin
        in_lane_valid[lane + k] = 1'b1;
        in_id[(lane + k)*ID_W +: ID_W] = row_id[row + k];
        in_key[(lane + k)*KEY_W +: KEY_W] = row_key[row + k];
        in_payload[(lane + k)*PAYLOAD_W +: PAYLOAD_W] = row_payload[row + k];
      end
      in_cfg = group_cfg[g];
      if (position == 0) begin
        in_start[lane] = 1'b1;
        groups_started++;
      end
      if (position + count == group_size[g]) begin
        if (group_marker_end[g]) begin
          marker_wait = pick(4);
        end else begin
          in_last[lane + count - 1] = 1'b1;
        end
      end
      row += count;
      rows_sent += count;
    end
    @(posedge clk);
    #1;
    clear_inputs();
    driver_done = 1'b1;
  endtask

  // spill fabric stand-in with in-order responses
  logic [255:0]       spill_memory [SPILL_BEATS];
  logic [39:0]        write_queue_addr [$];
  int                 write_queue_len [$];
  longint             response_time [$];
  logic [39:0]        read_queue_addr [$];
  int                 read_queue_len [$];
  longint             read_queue_time [$];
  int                 write_beat;
  int                 read_beat;
  longint             cycle;
  int                 errors;
  int                 spill_writes;
  int                 spill_reads;

  function automatic int spill_index(input logic [39:0] address);
    logic [39:0] region;
    region = spill_base + (40'(ENGINE) << effective_shift(int'(spill_shift)));
    return int'((address - region) >> 5);
  endfunction

  // rows of the spilled group at H + 16 p, and a zero record after an odd last row
  task automatic check_records(input int index, input logic [255:0] data);
    int half_beats;
    int offset;
    int position;
    int first;
    int size;
    half_beats = 1 << (effective_shift(int'(spill_shift)) - 6);
    offset = index % half_beats;
    if (spill_group < 0 || offset >= half_beats / 2) return;
    first = group_first[spill_group];
    size = group_size[spill_group];
    for (int k = 0; k < 2; k++) begin
      position = 2 * offset + k;
      if (position < size && data[k*128 +: 32] != row_id[first + position]) begin
        $display("ERROR spilled record %0d of group %0d has id %h, expected %h", position, spill_group,
                 data[k*128 +: 32], row_id[first + position]);
        errors++;
      end
      if (position >= size && data[k*128 +: 128] != '0) begin
        $display("ERROR pad record %0d of group %0d is %h, expected zero", position, spill_group,
                 data[k*128 +: 128]);
        errors++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && spill_up_valid && spill_up_ready) begin
      case (spill_up_kind)
        SPILL_UP_WRITE_ADDR: begin
          if (spill_up_addr[4:0] != 0 || (spill_up_addr[11:0] + (int'(spill_up_len) + 1) * 32) > 4096) begin
            $display("ERROR write burst at %h length %0d is misaligned or crosses 4 KiB", spill_up_addr, spill_up_len);
            errors++;
          end
          write_queue_addr.push_back(spill_up_addr);
          write_queue_len.push_back(int'(spill_up_len));
          spill_writes++;
        end
        SPILL_UP_WRITE_DATA: begin
          if (write_queue_addr.size() == 0) begin
            $display("ERROR write data without an address");
            errors++;
          end else begin
            int index;
            index = spill_index(write_queue_addr[0]) + write_beat;
            if (index < 0 || index >= SPILL_BEATS) begin
              $display("ERROR write outside the region: %h", write_queue_addr[0]);
              errors++;
            end else begin
              spill_memory[index] = spill_up_data;
              check_records(index, spill_up_data);
            end
            if ((write_beat == write_queue_len[0]) != spill_up_last) begin
              $display("ERROR last flag on beat %0d of %0d", write_beat, write_queue_len[0]);
              errors++;
            end
            if (spill_up_last) begin
              void'(write_queue_addr.pop_front());
              void'(write_queue_len.pop_front());
              response_time.push_back(cycle + fabric_latency + pick(fabric_latency + 1));
              write_beat = 0;
            end else begin
              write_beat++;
            end
          end
        end
        SPILL_UP_READ_ADDR: begin
          if (response_time.size() != 0 || write_queue_addr.size() != 0) begin
            $display("ERROR read issued before every write response");
            errors++;
          end
          if (spill_up_addr[11:0] + (int'(spill_up_len) + 1) * 32 > 4096) begin
            $display("ERROR read burst crosses 4 KiB");
            errors++;
          end
          read_queue_addr.push_back(spill_up_addr);
          read_queue_len.push_back(int'(spill_up_len));
          read_queue_time.push_back(cycle + fabric_latency + pick(fabric_latency + 1));
          spill_reads++;
        end
        default: begin
          $display("ERROR spill beat of kind 3");
          errors++;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    #1;
    spill_down_valid = 1'b0;
    spill_down_kind = 1'b0;
    spill_down_last = 1'b0;
    spill_down_data = {8{$urandom}};
    spill_up_ready = pick(100) < spill_ready_percent;
    res_ready = pick(100) < ready_percent;
    if (response_time.size() != 0 && response_time[0] <= cycle && pick(2) == 0) begin
      void'(response_time.pop_front());
      spill_down_valid = 1'b1;
      spill_down_kind = SPILL_DOWN_WRITE_RESP;
    end else if (read_queue_addr.size() != 0 && read_queue_time[0] <= cycle) begin
      spill_down_valid = 1'b1;
      spill_down_kind = SPILL_DOWN_READ_DATA;
      spill_down_data = spill_memory[spill_index(read_queue_addr[0]) + read_beat];
      spill_down_last = read_beat == read_queue_len[0];
      if (spill_down_last) begin
        void'(read_queue_addr.pop_front());
        void'(read_queue_len.pop_front());
        void'(read_queue_time.pop_front());
        read_beat = 0;
      end else begin
        read_beat++;
      end
    end
  end

  // result check
  int     results_seen;
  longint first_result;
  longint last_result;
  longint group_first_result [MAX_GROUPS];
  longint group_last_result [MAX_GROUPS];

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      if (results_seen == 0) begin
        first_result = cycle;
      end
      last_result = cycle;
      if (results_seen < expected_count) begin
        if (results_seen == 0 || expected_group[results_seen - 1] != expected_group[results_seen]) begin
          group_first_result[expected_group[results_seen]] = cycle;
        end
        group_last_result[expected_group[results_seen]] = cycle;
      end
      if (results_seen >= expected_count) begin
        $display("ERROR unexpected result %h", res_data);
        errors++;
      end else if (res_data !== expected[results_seen]) begin
        if (errors < 10) begin
          $display("group %0d of %0d rows, configuration %h", expected_group[results_seen],
                   group_size[expected_group[results_seen]], group_cfg[expected_group[results_seen]]);
          $display("got row %0d, expected row %0d", find_row(res_data[31:0]), find_row(expected[results_seen][31:0]));
          $display("ERROR result %0d: id %h value %h lead %h lag %h, expected id %h value %h lead %h lag %h",
                   results_seen, res_data[31:0], res_data[63:32], res_data[127:64], res_data[191:128],
                   expected[results_seen][31:0], expected[results_seen][63:32],
                   expected[results_seen][127:64], expected[results_seen][191:128]);
        end
        errors++;
      end
      results_seen++;
    end
  end

  function automatic int find_row(input logic [31:0] id);
    for (int i = 0; i < total_rows; i++) begin
      if (row_id[i] == id) return i;
    end
    return -1;
  endfunction

  // bank use while a group is emitted
  longint bank_cycles [6];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) bank_cycles[k] <= 0;
    end else if (dut.emit_busy) begin
      if (|ring_we) bank_cycles[0] <= bank_cycles[0] + 1;
      else if (|ring_ce) begin
        for (int r = 0; r < 4; r++) begin
          if (dut.ring_grant[r]) bank_cycles[1 + r] <= bank_cycles[1 + r] + 1;
        end
      end else bank_cycles[5] <= bank_cycles[5] + 1;
    end
  end

  // control outputs must be known once reset has been applied
  always @(posedge clk) begin
    if (rst_n && $isunknown({credit, group_done, idle, drop_rows, overflow, res_valid, spill_up_valid})) begin
      $display("ERROR unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    ready_percent = 80;
    spill_ready_percent = 70;
    gap_percent = 20;
    fabric_latency = 12;
    serial = test_name == "long";
    if (test_name == "rate" || test_name == "short" || test_name == "long") begin
      ready_percent = 100;
      gap_percent = 0;
    end
    errors = 0;
    results_seen = 0;
    expected_count = 0;
    expected_drop_rows = 0;
    expected_overflows = 0;
    driver_done = 1'b0;
    write_beat = 0;
    read_beat = 0;
    spill_writes = 0;
    spill_reads = 0;
    spill_group = -1;
    rst_n = 1'b0;
    clear_inputs();
    in_cfg = '0;
    build_stream();
    begin
      int shift_now;
      shift_now = 20;
      if (test_name == "spill" || test_name == "unaligned" || test_name == "edge") shift_now = 18;
      if (test_name == "drop") shift_now = 12;
      for (int g = 0; g < total_groups; g++) begin
        if (test_name == "drop" && g >= 4) shift_now = 17;
        group_shift[g] = shift_now;
        spill_shift = 5'(shift_now);
        group_dropped[g] = (group_size[g] > RING_SLOTS) && (group_size[g] > (1 << (shift_now - 6)));
        expect_group(g);
      end
      spill_shift = 5'(group_shift[0]);
    end
    $display("stream %s: %0d groups, %0d rows", test_name, total_groups, total_rows);
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
    drive_stream();
    wait (results_seen >= expected_count && idle && drops_seen == expected_drop_rows);
    repeat (20) @(posedge clk);
    report();
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle == 400000) begin
      $display("ERROR timeout: %0d of %0d rows sent, %0d of %0d results, idle %b, drops %0d of %0d",
               rows_sent, total_rows, results_seen, expected_count, idle, drops_seen, expected_drop_rows);
      errors++;
      report();
    end
  end

  task automatic report();
    if (results_seen != expected_count) begin
      $display("ERROR %0d results, expected %0d", results_seen, expected_count);
      errors++;
    end
    if (credits_back != rows_sent) begin
      $display("ERROR %0d credits returned for %0d rows", credits_back, rows_sent);
      errors++;
    end
    if (groups_done != total_groups) begin
      $display("ERROR %0d groups done of %0d", groups_done, total_groups);
      errors++;
    end
    if (drops_seen != expected_drop_rows || overflows_seen != expected_overflows) begin
      $display("ERROR dropped rows %0d overflows %0d, expected %0d and %0d",
               drops_seen, overflows_seen, expected_drop_rows, expected_overflows);
      errors++;
    end
    $display("test %s: %0d groups, %0d rows, %0d results, %0d spill writes, %0d spill reads",
             test_name, total_groups, total_rows, results_seen, spill_writes, spill_reads);
    if (results_seen > 1) begin
      $display("FIGURE %s_rows_per_kcycle %0d", test_name,
               (longint'(results_seen) * 1000) / (last_result - first_result + 1));
    end
    $display("bank cycles while emitting: %0d write, %0d drain, %0d own, %0d lag, %0d lead, %0d free",
             bank_cycles[0], bank_cycles[1], bank_cycles[2], bank_cycles[3], bank_cycles[4], bank_cycles[5]);
    // A long group alone in the engine must leave at close to one row a
    // cycle. A PERCENT_RANK or CUME_DIST group of distinct keys needs a
    // quotient for every row, and the divider gives two in three cycles.
    if (test_name == "long") begin
      for (int g = 0; g < total_groups; g++) begin
        longint rate;
        int     peers;
        int     limit;
        peers = 0;
        for (int p = 0; p < group_size[g]; p++) begin
          if (p == 0 || row_key[group_first[g] + p] != row_key[group_first[g] + p - 1]) peers++;
        end
        limit = ((group_cfg[g][1:0] == FUNCTION_PERCENT_RANK || group_cfg[g][1:0] == FUNCTION_CUME_DIST)
                 && peers * 10 > group_size[g] * 9) ? 650 : 850;
        rate = (longint'(group_size[g]) * 1000) / (group_last_result[g] - group_first_result[g] + 1);
        $display("FIGURE long_group%0d_rows_per_kcycle %0d", g, rate);
        if (rate < limit) begin
          $display("ERROR group %0d of %0d rows left at %0d rows per 1,000 cycles, below %0d", g, group_size[g],
                   rate, limit);
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

endmodule
