module wru_spill_port
  import wru_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              aresetn,
  input  logic                              scan_en,
  output logic                              draining,
  output logic                              idle,
  output logic                              response_error,

  // tile spill channels
  input  logic [TILES-1:0]                  up_valid,
  input  logic [TILES*2-1:0]                up_kind,
  input  logic [TILES*ENGINE_W-1:0]         up_engine,
  input  logic [TILES*SPILL_LEN_W-1:0]      up_len,
  input  logic [TILES*SPILL_DATA_W-1:0]     up_data,
  output logic [TILES-1:0]                  up_credit,
  output logic [TILES-1:0]                  down_valid,
  output logic                              down_kind,
  output logic [ENGINE_W-1:0]               down_engine,
  output logic [SPILL_DATA_W-1:0]           down_data,
  output logic                              down_last,
  output logic [1:0]                        down_resp,

  // AXI4 master
  output logic                              awvalid,
  input  logic                              awready,
  output logic [ENGINE_W-1:0]               awid,
  output logic [SPILL_ADDR_W-1:0]           awaddr,
  output logic [7:0]                        awlen,
  output logic                              wvalid,
  input  logic                              wready,
  output logic [SPILL_DATA_W-1:0]           wdata,
  output logic [SPILL_DATA_W/8-1:0]         wstrb,
  output logic                              wlast,
  input  logic                              bvalid,
  output logic                              bready,
  input  logic [ENGINE_W-1:0]               bid,
  input  logic [1:0]                        bresp,
  output logic                              arvalid,
  input  logic                              arready,
  output logic [ENGINE_W-1:0]               arid,
  output logic [SPILL_ADDR_W-1:0]           araddr,
  output logic [7:0]                        arlen,
  input  logic                              rvalid,
  output logic                              rready,
  input  logic [ENGINE_W-1:0]               rid,
  input  logic [SPILL_DATA_W-1:0]           rdata,
  input  logic [1:0]                        rresp,
  input  logic                              rlast
);

  localparam int SLOTS = SPILL_UP_CREDITS;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int TILE_INDEX_W = $clog2(TILES);
  localparam int WRITES_MAX = 16;
  localparam int WRITE_COUNT_W = $clog2(WRITES_MAX + 1);
  localparam int WRITE_ORDER_W = $clog2(WRITES_MAX);
  localparam int READ_COUNT_W = 10;

  typedef logic [TILES-1:0] tile_set_t;
  typedef logic [TILE_INDEX_W-1:0] tile_index_t;

  logic drain_rst_n;
  logic channel_rst_n;
  logic buffers_clear;
  logic drain_mode;

  // both resets registered at the east edge
  always_ff @(posedge clk) begin
    drain_rst_n <= rst_n;
    channel_rst_n <= aresetn;
  end

  assign buffers_clear = ~channel_rst_n | ~drain_rst_n | drain_mode;

  // beat buffers, one per tile
  logic [1:0]              slot_kind [TILES][SLOTS];
  logic [ENGINE_W-1:0]     slot_engine [TILES][SLOTS];
  logic [SPILL_LEN_W-1:0]  slot_len [TILES][SLOTS];
  logic [SPILL_DATA_W-1:0] slot_payload [TILES][SLOTS];
  logic [SLOT_W-1:0]       write_pointer [TILES];
  logic [SLOT_W-1:0]       read_pointer [TILES];
  logic [SLOT_W:0]         occupancy [TILES];
  tile_set_t               pop;

  for (genvar t = 0; t < TILES; t++) begin : tile_buffer
    for (genvar i = 0; i < SLOTS; i++) begin : entry
      logic entry_clk;

      wru_clock_gate u_gate (
        .clk         (clk),
        .enable      ((up_valid[t] & (write_pointer[t] == SLOT_W'(i))) | buffers_clear),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      logic [1:0]              kind;
      logic [ENGINE_W-1:0]     engine;
      logic [SPILL_LEN_W-1:0]  len;
      logic [SPILL_DATA_W-1:0] payload;

      always_ff @(posedge entry_clk) begin
        kind <= up_kind[2*t +: 2];
        engine <= up_engine[ENGINE_W*t +: ENGINE_W];
        len <= up_len[SPILL_LEN_W*t +: SPILL_LEN_W];
        payload <= up_data[SPILL_DATA_W*t +: SPILL_DATA_W];
      end

      assign slot_kind[t][i] = kind;
      assign slot_engine[t][i] = engine;
      assign slot_len[t][i] = len;
      assign slot_payload[t][i] = payload;
    end
  end

  always_ff @(posedge clk) begin
    if (buffers_clear) begin
      for (int t = 0; t < TILES; t++) begin
        write_pointer[t] <= '0;
        read_pointer[t] <= '0;
        occupancy[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (up_valid[t]) begin
          write_pointer[t] <= write_pointer[t] + SLOT_W'(1);
        end
        if (pop[t]) begin
          read_pointer[t] <= read_pointer[t] + SLOT_W'(1);
        end
        occupancy[t] <= occupancy[t] + (SLOT_W+1)'(up_valid[t]) - (SLOT_W+1)'(pop[t]);
      end
    end
  end

  // the credit leaves in the cycle of the pop and is registered by the spine
  assign up_credit = buffers_clear ? '0 : pop;

  // buffer heads
  tile_set_t               head_write_addr;
  tile_set_t               head_write_data;
  tile_set_t               head_read_addr;
  logic [ENGINE_W-1:0]     head_engine [TILES];
  logic [SPILL_LEN_W-1:0]  head_len [TILES];
  logic [SPILL_DATA_W-1:0] head_payload [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      head_write_addr[t] = (occupancy[t] != '0) & (slot_kind[t][read_pointer[t]] == SPILL_UP_WRITE_ADDR);
      head_write_data[t] = (occupancy[t] != '0) & (slot_kind[t][read_pointer[t]] == SPILL_UP_WRITE_DATA);
      head_read_addr[t] = (occupancy[t] != '0) & (slot_kind[t][read_pointer[t]] == SPILL_UP_READ_ADDR);
      head_engine[t] = slot_engine[t][read_pointer[t]];
      head_len[t] = slot_len[t][read_pointer[t]];
      head_payload[t] = slot_payload[t][read_pointer[t]];
    end
  end

  // write bursts issued and not yet answered
  logic [WRITE_COUNT_W-1:0] writes_open;
  logic [WRITE_COUNT_W-1:0] writes_outstanding;
  logic [READ_COUNT_W-1:0]  reads_outstanding;
  logic                     b_taken;
  logic                     r_taken;
  logic                     b_delivered;

  // address arbitration. The valids have internal copies (the busy flags), so
  // the port flops drive only the pins. An address is issued only into an
  // empty port register, which keeps awready and arready off the arbitration.
  // A skid register would be faster but could show an address issued before
  // a core reset long after the drain has begun.
  logic        aw_busy;
  logic        ar_busy;
  logic        w_busy;
  logic        address_allowed;
  tile_index_t aw_turn;
  tile_index_t ar_turn;
  tile_set_t   aw_pick;
  tile_set_t   ar_pick;
  logic        aw_issue;
  logic        ar_issue;
  tile_index_t aw_tile;
  tile_index_t ar_tile;
  logic        order_full;

  assign address_allowed = drain_rst_n & ~drain_mode;

  always_comb begin
    aw_pick = '0;
    ar_pick = '0;
    for (int p = 2 * TILES - 1; p >= 0; p--) begin
      if (head_write_addr[p % TILES] && (p >= TILES || p >= int'(aw_turn))) begin
        aw_pick = tile_set_t'(1) << (p % TILES);
      end
      if (head_read_addr[p % TILES] && (p >= TILES || p >= int'(ar_turn))) begin
        ar_pick = tile_set_t'(1) << (p % TILES);
      end
    end
    aw_tile = '0;
    ar_tile = '0;
    for (int t = 0; t < TILES; t++) begin
      if (aw_pick[t]) begin
        aw_tile = tile_index_t'(t);
      end
      if (ar_pick[t]) begin
        ar_tile = tile_index_t'(t);
      end
    end
    aw_issue = address_allowed & ~aw_busy & (|aw_pick) & ~order_full & (writes_open != WRITE_COUNT_W'(WRITES_MAX));
    ar_issue = address_allowed & ~ar_busy & (|ar_pick);
  end

  always_ff @(posedge clk) begin
    if (!channel_rst_n) begin
      aw_turn <= '0;
      ar_turn <= '0;
    end else begin
      if (aw_issue) begin
        aw_turn <= (aw_tile == tile_index_t'(TILES - 1)) ? '0 : aw_tile + tile_index_t'(1);
      end
      if (ar_issue) begin
        ar_turn <= (ar_tile == tile_index_t'(TILES - 1)) ? '0 : ar_tile + tile_index_t'(1);
      end
    end
  end

  // Each valid is the OR of a flop set by the issue and a flop that keeps an
  // address the ready did not take, so each ready only gates the second one.
  logic aw_issued;
  logic aw_waiting;
  logic ar_issued;
  logic ar_waiting;
  logic aw_pin_issued;
  logic aw_pin_waiting;
  logic ar_pin_issued;
  logic ar_pin_waiting;

  always_ff @(posedge clk) begin
    aw_issued <= channel_rst_n & aw_issue;
    aw_pin_issued <= channel_rst_n & aw_issue;
    ar_issued <= channel_rst_n & ar_issue;
    ar_pin_issued <= channel_rst_n & ar_issue;
    if (awready) begin
      aw_waiting <= 1'b0;
      aw_pin_waiting <= 1'b0;
    end else begin
      aw_waiting <= channel_rst_n & aw_busy;
      aw_pin_waiting <= channel_rst_n & aw_busy;
    end
    if (arready) begin
      ar_waiting <= 1'b0;
      ar_pin_waiting <= 1'b0;
    end else begin
      ar_waiting <= channel_rst_n & ar_busy;
      ar_pin_waiting <= channel_rst_n & ar_busy;
    end
  end

  assign aw_busy = aw_issued | aw_waiting;
  assign ar_busy = ar_issued | ar_waiting;
  assign awvalid = aw_pin_issued | aw_pin_waiting;
  assign arvalid = ar_pin_issued | ar_pin_waiting;

  always_ff @(posedge clk) begin
    if (!channel_rst_n) begin
      awid <= '0;
      awaddr <= '0;
      awlen <= '0;
      arid <= '0;
      araddr <= '0;
      arlen <= '0;
    end else begin
      if (aw_issue) begin
        awid <= head_engine[aw_tile];
        awaddr <= head_payload[aw_tile][SPILL_ADDR_W-1:0];
        awlen <= 8'(head_len[aw_tile]);
      end
      if (ar_issue) begin
        arid <= head_engine[ar_tile];
        araddr <= head_payload[ar_tile][SPILL_ADDR_W-1:0];
        arlen <= 8'(head_len[ar_tile]);
      end
    end
  end

  // write data follows the addresses in issue order
  tile_index_t            order_tile [WRITES_MAX];
  logic [SPILL_LEN_W-1:0] order_len [WRITES_MAX];
  logic [WRITE_ORDER_W-1:0] order_write;
  logic [WRITE_ORDER_W-1:0] order_read;
  logic [WRITE_COUNT_W-1:0] order_count;
  logic [SPILL_LEN_W-1:0] beat_count;
  logic                   w_issue;
  logic                   w_last;

  assign order_full = order_count == WRITE_COUNT_W'(WRITES_MAX);

  // W head select
  // The tile and entry at the head of the write order are held one-hot in
  // registers computed a cycle ahead, so no lookup stands in front of the
  // data multiplexer. The entry select has a copy for each quarter of the
  // data, and the core reset enters through its own copies at the output.
  localparam int ENTRIES = TILES * SLOTS;
  localparam int SELECT_COPIES = 4;
  localparam int COPY_W = SPILL_DATA_W / SELECT_COPIES;

  logic [WRITE_ORDER_W-1:0] order_read_next;
  tile_index_t              w_tile_next;
  logic [SPILL_LEN_W-1:0]   w_len_next;
  logic [SLOT_W-1:0]        read_pointer_next [TILES];
  logic                     drain_mode_next;
  logic                     channels_empty;
  tile_set_t                w_tile_select;
  logic [SPILL_LEN_W-1:0]   w_len;
  logic [ENTRIES-1:0]       w_entry_select [SELECT_COPIES];
  logic [SELECT_COPIES-1:0] w_data_rst_n;
  logic [SPILL_DATA_W-1:0]  w_head_data;

  assign w_last = beat_count == w_len;

  always_comb begin
    order_read_next = order_read;
    if (!channel_rst_n) begin
      order_read_next = '0;
    end else if (w_issue && w_last) begin
      order_read_next = order_read + WRITE_ORDER_W'(1);
    end

    // an address issued in this cycle may land in the next head
    w_tile_next = order_tile[order_read_next];
    w_len_next = order_len[order_read_next];
    if (aw_issue && order_write == order_read_next) begin
      w_tile_next = aw_tile;
      w_len_next = head_len[aw_tile];
    end

    for (int t = 0; t < TILES; t++) begin
      read_pointer_next[t] = buffers_clear ? '0 : read_pointer[t] + SLOT_W'(pop[t]);
    end
    drain_mode_next = ~drain_rst_n | (channel_rst_n & drain_mode & ~channels_empty);
  end

  always_ff @(posedge clk) begin
    w_len <= w_len_next;
    w_data_rst_n <= {SELECT_COPIES{rst_n}};
    for (int t = 0; t < TILES; t++) begin
      w_tile_select[t] <= w_tile_next == tile_index_t'(t);
    end
    for (int c = 0; c < SELECT_COPIES; c++) begin
      for (int t = 0; t < TILES; t++) begin
        for (int i = 0; i < SLOTS; i++) begin
          w_entry_select[c][t * SLOTS + i] <= ~drain_mode_next & (w_tile_next == tile_index_t'(t)) & (read_pointer_next[t] == SLOT_W'(i));
        end
      end
    end
  end

  always_comb begin
    w_head_data = '0;
    for (int c = 0; c < SELECT_COPIES; c++) begin
      for (int t = 0; t < TILES; t++) begin
        for (int i = 0; i < SLOTS; i++) begin
          w_head_data[c * COPY_W +: COPY_W] = w_head_data[c * COPY_W +: COPY_W]
            | ({COPY_W{w_entry_select[c][t * SLOTS + i]}} & slot_payload[t][i][c * COPY_W +: COPY_W]);
        end
      end
    end
  end

  // W output entries
  // Two entries hold the port beat and the beat behind it, and w_head
  // selects the one at the pins, with a copy for each quarter of the data.
  // An entry is written while it is free, so its clock gate is enabled from
  // registered state and wready only selects the next value of a few
  // single-bit flops. The strobes are all ones or all zeros, so one register
  // in each entry drives every wstrb pin.
  localparam int W_ENTRIES = 2;

  logic                    w_held;
  logic [SELECT_COPIES-1:0] w_head;
  logic [W_ENTRIES-1:0]    w_entry_load;
  logic [SPILL_DATA_W-1:0] w_entry_data [W_ENTRIES];
  logic [W_ENTRIES-1:0]    w_entry_strobe;
  logic [W_ENTRIES-1:0]    w_entry_last;
  logic [SPILL_DATA_W-1:0] w_next_data;
  logic                    w_fill;

  // while draining, open bursts are finished with empty strobes and no buffer is read
  assign w_issue = ~w_held & (order_count != '0) & (drain_mode | ~drain_rst_n | (|(head_write_data & w_tile_select)));

  always_comb begin
    for (int c = 0; c < SELECT_COPIES; c++) begin
      w_next_data[c * COPY_W +: COPY_W] = w_head_data[c * COPY_W +: COPY_W] & {COPY_W{w_data_rst_n[c]}};
    end
  end

  assign w_fill = w_held | w_issue;

  // the head entry loads while the port is empty, the other while no beat waits
  for (genvar e = 0; e < W_ENTRIES; e++) begin : w_entry
    logic entry_clk;
    logic [SPILL_DATA_W-1:0] data;

    assign w_entry_load[e] = (w_head[0] == 1'(e)) ? ~w_busy : ~w_held;

    wru_clock_gate u_gate (
      .clk         (clk),
      .enable      (w_entry_load[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= w_next_data;
    end

    assign w_entry_data[e] = data;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < W_ENTRIES; e++) begin
      if (!channel_rst_n) begin
        w_entry_strobe[e] <= 1'b0;
        w_entry_last[e] <= 1'b0;
      end else if (w_entry_load[e]) begin
        w_entry_strobe[e] <= address_allowed;
        w_entry_last[e] <= w_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_issue) begin
      order_tile[order_write] <= aw_tile;
      order_len[order_write] <= head_len[aw_tile];
    end
  end

  always_ff @(posedge clk) begin
    if (!channel_rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      beat_count <= '0;
    end else begin
      if (aw_issue) begin
        order_write <= order_write + WRITE_ORDER_W'(1);
      end
      if (w_issue && w_last) begin
        order_read <= order_read + WRITE_ORDER_W'(1);
        beat_count <= '0;
      end else if (w_issue) begin
        beat_count <= beat_count + SPILL_LEN_W'(1);
      end
      order_count <= order_count + WRITE_COUNT_W'(aw_issue) - WRITE_COUNT_W'(w_issue & w_last);
    end
  end

  // wready gates single terms prepared from registers
  // The valid and w_busy are each the OR of a flop loaded by the fill and a
  // flop that keeps a beat not taken, and w_head is the XOR of its stalled
  // value and a flop that flips it on a taken beat. While the port is empty
  // both entries load the same beat, so w_head may return to entry zero. A
  // channel reset while the port is busy moves w_head to the other entry, as
  // a taken beat would.
  logic                     w_busy_filled;
  logic                     w_busy_waiting;
  logic                     w_pin_filled;
  logic                     w_pin_waiting;
  logic [SELECT_COPIES-1:0] w_head_base;
  logic [SELECT_COPIES-1:0] w_head_flip;

  always_ff @(posedge clk) begin
    w_busy_filled <= channel_rst_n & w_fill;
    w_pin_filled <= channel_rst_n & w_fill;
    w_head_base <= {SELECT_COPIES{w_busy}} & (w_head ^ {SELECT_COPIES{~channel_rst_n}});
    if (wready) begin
      w_busy_waiting <= 1'b0;
      w_pin_waiting <= 1'b0;
      w_held <= 1'b0;
      w_head_flip <= {SELECT_COPIES{channel_rst_n & w_busy}};
    end else begin
      w_busy_waiting <= channel_rst_n & w_busy;
      w_pin_waiting <= channel_rst_n & w_busy;
      w_held <= channel_rst_n & w_busy & w_fill;
      w_head_flip <= '0;
    end
  end

  assign w_busy = w_busy_filled | w_busy_waiting;
  assign wvalid = w_pin_filled | w_pin_waiting;
  assign w_head = w_head_base ^ w_head_flip;

  // entry select
  always_comb begin
    for (int c = 0; c < SELECT_COPIES; c++) begin
      wdata[c * COPY_W +: COPY_W] = w_entry_data[w_head[c]][c * COPY_W +: COPY_W];
    end
    wlast = w_entry_last[w_head[0]];
  end

  assign wstrb = {(SPILL_DATA_W/8){w_entry_strobe[w_head[0]]}};

  always_comb begin
    pop = '0;
    for (int t = 0; t < TILES; t++) begin
      pop[t] = (aw_issue & aw_pick[t]) | (ar_issue & ar_pick[t]) | (w_issue & address_allowed & w_tile_select[t]);
    end
  end

  // response channels registered at the pins, which the always-high ready allows
  logic                    responses_ready;
  logic                    b_valid;
  logic [ENGINE_W-1:0]     b_id;
  logic [1:0]              b_resp;
  logic                    r_valid;
  logic [ENGINE_W-1:0]     r_id;
  logic [SPILL_DATA_W-1:0] r_data;
  logic [1:0]              r_resp;
  logic                    r_last;

  always_ff @(posedge clk) begin
    if (!channel_rst_n) begin
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      b_valid <= bvalid & responses_ready;
      r_valid <= rvalid & responses_ready;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= bid;
    b_resp <= bresp;
    r_id <= rid;
    r_data <= rdata;
    r_resp <= rresp;
    r_last <= rlast;
  end

  // responses
  logic                 b_queue_valid [WRITES_MAX];
  logic [ENGINE_W-1:0]  b_queue_id [WRITES_MAX];
  logic [1:0]           b_queue_resp [WRITES_MAX];
  logic [WRITE_ORDER_W-1:0] b_write;
  logic [WRITE_ORDER_W-1:0] b_read;

  assign b_taken = b_valid;
  assign r_taken = r_valid;
  assign b_delivered = b_queue_valid[b_read] & ~r_taken;

  always_ff @(posedge clk) begin
    if (b_taken) begin
      b_queue_id[b_write] <= b_id;
      b_queue_resp[b_write] <= b_resp;
    end
  end

  always_ff @(posedge clk) begin
    if (!channel_rst_n) begin
      bready <= 1'b0;
      rready <= 1'b0;
      responses_ready <= 1'b0;
    end else begin
      bready <= 1'b1;
      rready <= 1'b1;
      responses_ready <= 1'b1;
    end
  end

  // An address accepted in the last cycle is added to its counter a cycle
  // late, so each address ready loads one flop and no adder.
  logic writes_accepted;
  logic reads_accepted;

  always_ff @(posedge clk) begin
    if (!channel_rst_n) begin
      writes_accepted <= 1'b0;
      reads_accepted <= 1'b0;
      writes_outstanding <= '0;
      reads_outstanding <= '0;
    end else begin
      writes_accepted <= aw_busy & awready;
      reads_accepted <= ar_busy & arready;
      writes_outstanding <= writes_outstanding + WRITE_COUNT_W'(writes_accepted) - WRITE_COUNT_W'(b_taken);
      reads_outstanding <= reads_outstanding + READ_COUNT_W'(reads_accepted) - READ_COUNT_W'(r_taken & r_last);
    end
  end

  // responses that arrive while draining are counted and dropped
  always_ff @(posedge clk) begin
    if (!channel_rst_n || !address_allowed) begin
      b_write <= '0;
      b_read <= '0;
      for (int i = 0; i < WRITES_MAX; i++) begin
        b_queue_valid[i] <= 1'b0;
      end
      writes_open <= '0;
      down_valid <= '0;
      response_error <= 1'b0;
    end else begin
      if (b_taken) begin
        b_queue_valid[b_write] <= 1'b1;
        b_write <= b_write + WRITE_ORDER_W'(1);
      end
      if (b_delivered) begin
        b_queue_valid[b_read] <= 1'b0;
        b_read <= b_read + WRITE_ORDER_W'(1);
      end
      writes_open <= writes_open + WRITE_COUNT_W'(aw_issue) - WRITE_COUNT_W'(b_delivered);

      down_valid <= '0;
      if (r_taken) begin
        down_valid <= tile_set_t'(1) << (r_id / ENGINE_W'(ENGINES_PER_TILE));
      end else if (b_delivered) begin
        down_valid <= tile_set_t'(1) << (b_queue_id[b_read] / ENGINE_W'(ENGINES_PER_TILE));
      end

      response_error <= (b_taken & (b_resp != 2'b00)) | (r_taken & (r_resp != 2'b00));
    end
  end

  always_ff @(posedge clk) begin
    if (r_taken) begin
      down_kind <= SPILL_DOWN_READ_DATA;
      down_engine <= r_id;
      down_data <= r_data;
      down_last <= r_last;
      down_resp <= r_resp;
    end else begin
      down_kind <= SPILL_DOWN_WRITE_RESP;
      down_engine <= b_queue_id[b_read];
      down_last <= 1'b1;
      down_resp <= b_queue_resp[b_read];
    end
  end

  // drain on core reset
  logic buffers_empty;

  always_comb begin
    buffers_empty = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      buffers_empty = buffers_empty & (occupancy[t] == '0);
    end
  end

  assign channels_empty = ~aw_busy & ~ar_busy & ~w_busy & ~w_held & (order_count == '0)
    & (writes_outstanding + WRITE_COUNT_W'(writes_accepted) == '0) & (reads_outstanding + READ_COUNT_W'(reads_accepted) == '0);

  always_ff @(posedge clk) begin
    if (!channel_rst_n) begin
      drain_mode <= ~drain_rst_n;
      idle <= 1'b1;
    end else begin
      drain_mode <= ~drain_rst_n | (drain_mode & ~channels_empty);
      idle <= channels_empty & buffers_empty & (writes_open == '0) & (down_valid == '0);
    end
  end

  assign draining = drain_mode | ~drain_rst_n;

endmodule
