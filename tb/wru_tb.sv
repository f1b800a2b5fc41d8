`timescale 1ns/1ps

module wru_tb;

  import wru_pkg::*;
  import wru_ref_model::*;
  import wru_tb_log::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_Q_FUNCTION = 12'h010;
  localparam logic [11:0] REG_Q_NTILE = 12'h014;
  localparam logic [11:0] REG_Q_OFFSETS = 12'h018;
  localparam logic [11:0] REG_Q_DEFAULT_LO = 12'h01C;
  localparam logic [11:0] REG_Q_DEFAULT_HI = 12'h020;
  localparam logic [11:0] REG_SPILL_BASE_LO = 12'h024;
  localparam logic [11:0] REG_SPILL_BASE_HI = 12'h028;
  localparam logic [11:0] REG_SPILL_SHIFT = 12'h02C;
  localparam logic [11:0] REG_COMMIT = 12'h030;
  localparam logic [11:0] REG_ACTIVE = 12'h040;
  localparam logic [11:0] REG_ERROR = 12'h080;
  localparam logic [11:0] REG_DROPPED_ROWS = 12'h084;
  localparam logic [11:0] REG_ROWS_IN = 12'h088;
  localparam logic [11:0] REG_RESULTS_OUT = 12'h08C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h100;
  localparam logic [11:0] REG_BIST_STATUS = 12'h104;
  localparam logic [11:0] REG_BIST_TILE = 12'h110;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks and resets
  logic clk = 0;
  logic reg_clk = 0;
  logic test_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic spill_aresetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // row input and results
  logic                       row_valid = 0;
  logic                       row_ready;
  logic [LANES-1:0]           row_mask = '0;
  logic [LANES-1:0]           row_start = '0;
  logic                       row_end = 0;
  logic [LANES*ID_W-1:0]      row_id = '0;
  logic [LANES*KEY_W-1:0]     row_key = '0;
  logic [LANES*PAYLOAD_W-1:0] row_payload = '0;
  logic                       res_valid;
  logic                       res_ready = 0;
  logic [LANES-1:0]           res_mask;
  logic [LANES*RESULT_W-1:0]  res_data;

  // spill master
  logic                       spill_awvalid;
  logic                       spill_awready;
  logic [ENGINE_W-1:0]        spill_awid;
  logic [SPILL_ADDR_W-1:0]    spill_awaddr;
  logic [7:0]                 spill_awlen;
  logic [2:0]                 spill_awsize;
  logic [1:0]                 spill_awburst;
  logic                       spill_wvalid;
  logic                       spill_wready;
  logic [SPILL_DATA_W-1:0]    spill_wdata;
  logic [SPILL_DATA_W/8-1:0]  spill_wstrb;
  logic                       spill_wlast;
  logic                       spill_bvalid;
  logic                       spill_bready;
  logic [ENGINE_W-1:0]        spill_bid;
  logic [1:0]                 spill_bresp;
  logic                       spill_arvalid;
  logic                       spill_arready;
  logic [ENGINE_W-1:0]        spill_arid;
  logic [SPILL_ADDR_W-1:0]    spill_araddr;
  logic [7:0]                 spill_arlen;
  logic [2:0]                 spill_arsize;
  logic [1:0]                 spill_arburst;
  logic                       spill_rvalid;
  logic                       spill_rready;
  logic [ENGINE_W-1:0]        spill_rid;
  logic [SPILL_DATA_W-1:0]    spill_rdata;
  logic [1:0]                 spill_rresp;
  logic                       spill_rlast;

  // register port
  logic        csr_awvalid;
  logic        csr_awready;
  logic [11:0] csr_awaddr;
  logic        csr_wvalid;
  logic        csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_wstrb;
  logic        csr_bvalid;
  logic        csr_bready;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid;
  logic        csr_arready;
  logic [11:0] csr_araddr;
  logic        csr_rvalid;
  logic        csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;

  wru dut (.*);

  wru_fabric u_fabric (
    .clk     (clk),
    .aresetn (spill_aresetn),
    .awvalid (spill_awvalid),
    .awready (spill_awready),
    .awid    (spill_awid),
    .awaddr  (spill_awaddr),
    .awlen   (spill_awlen),
    .wvalid  (spill_wvalid),
    .wready  (spill_wready),
    .wdata   (spill_wdata),
    .wstrb   (spill_wstrb),
    .wlast   (spill_wlast),
    .bvalid  (spill_bvalid),
    .bready  (spill_bready),
    .bid     (spill_bid),
    .bresp   (spill_bresp),
    .arvalid (spill_arvalid),
    .arready (spill_arready),
    .arid    (spill_arid),
    .araddr  (spill_araddr),
    .arlen   (spill_arlen),
    .rvalid  (spill_rvalid),
    .rready  (spill_rready),
    .rid     (spill_rid),
    .rdata   (spill_rdata),
    .rresp   (spill_rresp),
    .rlast   (spill_rlast)
  );

  wru_axi4_monitor u_spill_monitor (
    .clk     (clk),
    .rst_n   (rst_n),
    .aresetn (spill_aresetn),
    .awvalid (spill_awvalid),
    .awready (spill_awready),
    .awid    (spill_awid),
    .awaddr  (spill_awaddr),
    .awlen   (spill_awlen),
    .awsize  (spill_awsize),
    .awburst (spill_awburst),
    .wvalid  (spill_wvalid),
    .wready  (spill_wready),
    .wdata   (spill_wdata),
    .wstrb   (spill_wstrb),
    .wlast   (spill_wlast),
    .bvalid  (spill_bvalid),
    .bready  (spill_bready),
    .bid     (spill_bid),
    .bresp   (spill_bresp),
    .arvalid (spill_arvalid),
    .arready (spill_arready),
    .arid    (spill_arid),
    .araddr  (spill_araddr),
    .arlen   (spill_arlen),
    .arsize  (spill_arsize),
    .arburst (spill_arburst),
    .rvalid  (spill_rvalid),
    .rready  (spill_rready),
    .rid     (spill_rid),
    .rdata   (spill_rdata),
    .rresp   (spill_rresp),
    .rlast   (spill_rlast)
  );

  wru_csr_master u_csr (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .awvalid   (csr_awvalid),
    .awready   (csr_awready),
    .awaddr    (csr_awaddr),
    .wvalid    (csr_wvalid),
    .wready    (csr_wready),
    .wdata     (csr_wdata),
    .wstrb     (csr_wstrb),
    .bvalid    (csr_bvalid),
    .bready    (csr_bready),
    .bresp     (csr_bresp),
    .arvalid   (csr_arvalid),
    .arready   (csr_arready),
    .araddr    (csr_araddr),
    .rvalid    (csr_rvalid),
    .rready    (csr_rready),
    .rdata     (csr_rdata),
    .rresp     (csr_rresp)
  );

  wru_axil_monitor u_csr_monitor (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .awvalid   (csr_awvalid),
    .awready   (csr_awready),
    .awaddr    (csr_awaddr),
    .wvalid    (csr_wvalid),
    .wready    (csr_wready),
    .wdata     (csr_wdata),
    .wstrb     (csr_wstrb),
    .bvalid    (csr_bvalid),
    .bready    (csr_bready),
    .bresp     (csr_bresp),
    .arvalid   (csr_arvalid),
    .arready   (csr_arready),
    .araddr    (csr_araddr),
    .rvalid    (csr_rvalid),
    .rready    (csr_rready),
    .rdata     (csr_rdata),
    .rresp     (csr_rresp)
  );

  wru_scoreboard u_score (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_mask      (row_mask),
    .row_start     (row_start),
    .row_end       (row_end),
    .row_id        (row_id),
    .row_key       (row_key),
    .row_payload   (row_payload),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_mask      (res_mask),
    .res_data      (res_data),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .spill_awvalid (spill_awvalid),
    .spill_awready (spill_awready),
    .spill_awid    (spill_awid),
    .spill_awaddr  (spill_awaddr),
    .spill_awlen   (spill_awlen),
    .spill_wvalid  (spill_wvalid),
    .spill_wready  (spill_wready),
    .spill_wdata   (spill_wdata),
    .spill_wstrb   (spill_wstrb)
  );

  // clk and reg_clk rise in the same time step
  real     period_ns;
  realtime half_period;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    half_period = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(half_period);
      clk = 1;
      reg_clk = ~reg_clk;
      #(half_period);
      clk = 0;
    end
  end

  longint cycle = 0;
  longint csr_write_cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;
  always @(posedge reg_clk)
    if (csr_awvalid && csr_awready)
      csr_write_cycle = cycle;

  // no control output unknown once reset has acted
  bit x_check = 0;
  always @(posedge clk) begin
    if (x_check) begin
      if ($isunknown({row_ready, res_valid, res_mask, spill_awvalid, spill_wvalid, spill_arvalid,
                      spill_bready, spill_rready, csr_awready, csr_wready, csr_bvalid, csr_arready,
                      csr_rvalid}))
        fail("control output unknown after reset");
      if (res_valid && $isunknown(res_data))
        fail("res_data unknown on a valid beat");
      if (spill_awvalid && $isunknown({spill_awid, spill_awaddr, spill_awlen, spill_awsize, spill_awburst}))
        fail("spill write address unknown while valid");
      if (spill_wvalid && $isunknown({spill_wstrb, spill_wlast}))
        fail("spill write strobes unknown while valid");
      if (spill_arvalid && $isunknown({spill_arid, spill_araddr, spill_arlen, spill_arsize, spill_arburst}))
        fail("spill read address unknown while valid");
      if (csr_bvalid && $isunknown(csr_bresp))
        fail("register write response unknown");
      if (csr_rvalid && $isunknown({csr_rdata, csr_rresp}))
        fail("register read data unknown");
    end
  end

  // stimulus
  typedef struct {
    logic [31:0] id;
    logic [63:0] key;
    logic [63:0] payload;
    bit          start;
  } row_t;

  typedef struct {
    logic [3:0]   mask;
    logic [3:0]   start;
    bit           last;
    logic [127:0] ids;
    logic [255:0] keys;
    logic [255:0] payloads;
    int           gap;
  } beat_t;

  row_t        row_pool[$];
  beat_t       beat_queue[$];
  bit          row_hold = 0;
  logic [31:0] next_id;
  int unsigned beats_sent = 0;

  always @(posedge clk) begin
    if (row_valid && row_ready && beat_queue.size() > 0) begin
      void'(beat_queue.pop_front());
      beats_sent++;
    end
    if (row_hold || beat_queue.size() == 0) begin
      row_valid <= 0;
    end else if (beat_queue[0].gap > 0) begin
      beat_queue[0].gap = beat_queue[0].gap - 1;
      row_valid <= 0;
    end else begin
      row_valid <= 1;
      row_mask <= beat_queue[0].mask;
      row_start <= beat_queue[0].start;
      row_end <= beat_queue[0].last;
      row_id <= beat_queue[0].ids;
      row_key <= beat_queue[0].keys;
      row_payload <= beat_queue[0].payloads;
    end
  end

  // input stall cycles, by side
  int unsigned idle_cycles = 0;
  int unsigned stall_cycles = 0;
  always @(posedge clk) begin
    if (!row_valid)
      idle_cycles++;
    else if (!row_ready)
      stall_cycles++;
  end

  // engines that issued a spill write address
  bit spill_engine_seen[ENGINES];
  always @(posedge clk)
    if (spill_awvalid && spill_awready && spill_awid < ENGINES)
      spill_engine_seen[spill_awid] = 1;

  // results of one group, by its row IDs: how many, the cycles of the first
  // and the last, and how many results of other groups left between them
  logic [31:0] watch_first_id;
  int unsigned watch_rows = 0;
  int unsigned watch_seen;
  int unsigned watch_others;
  longint      watch_first_cycle;
  longint      watch_last_cycle;
  always @(posedge clk) begin
    if (watch_rows > 0 && res_valid && res_ready) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (res_mask[lane]) begin
          if (res_data[RESULT_W*lane +: ID_W] - watch_first_id < watch_rows) begin
            if (watch_seen == 0)
              watch_first_cycle = cycle;
            watch_last_cycle = cycle;
            watch_seen++;
          end else if (watch_seen > 0 && watch_seen < watch_rows) begin
            watch_others++;
          end
        end
      end
    end
  end

  int unsigned res_ready_percent = 100;
  longint      res_hold_until = 0;
  always @(posedge clk)
    res_ready <= cycle >= res_hold_until && $urandom_range(99) < res_ready_percent;

  // rows of one group into the pool
  function automatic void make_group(int unsigned rows, int unsigned tie_percent);
    logic [63:0] key;
    row_t row;
    key = {1'b0, 31'($urandom), 32'($urandom)} >> 2;
    for (int unsigned p = 0; p < rows; p++) begin
      if (p > 0 && $urandom_range(99) >= tie_percent)
        key = key + 64'($urandom_range(1 << 20, 1));
      row.id = next_id;
      row.key = key;
      row.payload = {32'($urandom), 32'($urandom)};
      row.start = (p == 0);
      row_pool.push_back(row);
      next_id++;
    end
  endfunction

  function automatic void push_beat(int unsigned rows, bit last, int gap);
    beat_t beat;
    row_t row;
    beat.mask = '0;
    beat.start = '0;
    beat.ids = '0;
    beat.keys = '0;
    beat.payloads = '0;
    beat.last = last;
    beat.gap = gap;
    for (int lane = 0; lane < int'(rows) && row_pool.size() > 0; lane++) begin
      row = row_pool.pop_front();
      beat.mask[lane] = 1;
      beat.start[lane] = row.start;
      beat.ids[32*lane +: 32] = row.id;
      beat.keys[64*lane +: 64] = row.key;
      beat.payloads[64*lane +: 64] = row.payload;
    end
    beat_queue.push_back(beat);
  endfunction

  // beats across group boundaries; a short tail stays in the pool
  function automatic void pack_full();
    while (row_pool.size() >= 4)
      push_beat(4, 0, 0);
  endfunction

  function automatic void pack_random();
    while (row_pool.size() >= 4)
      push_beat($urandom_range(4, 1), 0, 0);
  endfunction

  // everything in the pool; fill 0 draws 1 to 4 rows a beat
  function automatic void pack_all(int unsigned fill, bit last);
    while (row_pool.size() > 0) begin
      automatic int unsigned rows = (fill == 0) ? $urandom_range(4, 1) : fill;
      push_beat(rows, last && row_pool.size() <= rows, 0);
    end
  endfunction

  function automatic void push_end(int gap);
    push_beat(0, 1, gap);
  endfunction

  function automatic void end_stream();
    if (row_pool.size() > 0)
      pack_all(4, 1);
    else
      push_end(0);
  endfunction

  function automatic int unsigned draw_size(int unsigned low, int unsigned high);
    return $urandom_range(high, low);
  endfunction

  // one group whose peer groups have the given lengths
  function automatic void make_runs(int unsigned lengths[$]);
    logic [63:0] key;
    row_t row;
    bit first = 1;
    key = {1'b0, 31'($urandom), 32'($urandom)} >> 2;
    foreach (lengths[r]) begin
      if (r > 0)
        key = key + 64'($urandom_range(1 << 20, 1));
      for (int unsigned p = 0; p < lengths[r]; p++) begin
        row.id = next_id;
        row.key = key;
        row.payload = {32'($urandom), 32'($urandom)};
        row.start = first;
        first = 0;
        row_pool.push_back(row);
        next_id++;
      end
    end
  endfunction

  // everything in the pool, each beat after a pause of gap_low to gap_high cycles
  function automatic void pack_paced(int unsigned fill, int unsigned gap_low, int unsigned gap_high, bit last);
    bit first = 1;
    while (row_pool.size() > 0) begin
      automatic int unsigned rows = (fill == 0) ? $urandom_range(4, 1) : fill;
      push_beat(rows, last && row_pool.size() <= rows, first ? 0 : int'($urandom_range(gap_high, gap_low)));
      first = 0;
    end
  endfunction

  // fill 4 gives full beats, 0 draws 1 to 4 rows a beat
  function automatic void add_traffic(int unsigned groups, int unsigned low, int unsigned high, int unsigned fill,
                                      bit last);
    for (int g = 0; g < int'(groups); g++) begin
      make_group(draw_size(low, high), $urandom_range(3) * 30);
      if (fill == 4)
        pack_full();
      else
        pack_random();
    end
    if (last)
      end_stream();
    else
      pack_all(4, 0);
  endfunction

  // register access
  task automatic csr_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit completed;
    u_csr.write(address, data, strobes, response, completed);
    if (!completed)
      fail($sformatf("register write to %h abandoned", address));
    else if (response != OKAY)
      fail($sformatf("register write to %h answered %0d", address, response));
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    u_csr.read(address, data, response, completed);
    if (!completed)
      fail($sformatf("register read of %h abandoned", address));
    else if (response != OKAY)
      fail($sformatf("register read of %h answered %0d", address, response));
  endtask

  task automatic csr_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    csr_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  task automatic stage_query(query_t query);
    csr_write(REG_Q_FUNCTION, 32'(query.function_code));
    csr_write(REG_Q_NTILE, 32'(query.ntile));
    csr_write(REG_Q_OFFSETS, {16'd0, query.lag, query.lead});
    csr_write(REG_Q_DEFAULT_LO, query.default_payload[31:0]);
    csr_write(REG_Q_DEFAULT_HI, query.default_payload[63:32]);
  endtask

  task automatic commit_query(query_t query);
    stage_query(query);
    csr_write(REG_COMMIT, 32'h1);
  endtask

  task automatic read_active(output query_t query);
    logic [31:0] data;
    csr_read(REG_ACTIVE + 12'h00, data);
    query.function_code = data[1:0];
    csr_read(REG_ACTIVE + 12'h04, data);
    query.ntile = data[15:0];
    csr_read(REG_ACTIVE + 12'h08, data);
    {query.lag, query.lead} = data[15:0];
    csr_read(REG_ACTIVE + 12'h0C, data);
    query.default_payload[31:0] = data;
    csr_read(REG_ACTIVE + 12'h10, data);
    query.default_payload[63:32] = data;
  endtask

  task automatic commit_spill(logic [39:0] base, logic [4:0] shift);
    csr_write(REG_SPILL_BASE_LO, base[31:0]);
    csr_write(REG_SPILL_BASE_HI, 32'(base[39:32]));
    csr_write(REG_SPILL_SHIFT, 32'(shift));
    csr_write(REG_COMMIT, 32'h2);
  endtask

  task automatic wait_spill_applied(int unsigned timeout);
    logic [31:0] status;
    longint start = cycle;
    forever begin
      csr_read(REG_STATUS, status);
      if (!status[2])
        break;
      if (cycle - start > timeout) begin
        fail("spill configuration change still pending");
        finish_bench();
      end
      repeat (32) @(posedge clk);
    end
    u_score.spill_applied();
  endtask

  function automatic query_t make_query(logic [1:0] function_code, int unsigned ntile, int unsigned lead,
                                        int unsigned lag);
    query_t query;
    query.function_code = function_code;
    query.ntile = 16'(ntile);
    query.lead = 8'(lead);
    query.lag = 8'(lag);
    query.default_payload = {32'($urandom), 32'($urandom)};
    return query;
  endfunction

  function automatic query_t random_query();
    return make_query(2'($urandom_range(3)), $urandom_range(40), $urandom_range(255), $urandom_range(255));
  endfunction

  // waiting
  task automatic wait_sent(int unsigned timeout = 30000);
    longint start = cycle;
    while (beat_queue.size() > 0 || row_valid) begin
      if (cycle - start > timeout) begin
        fail($sformatf("row input stalled with %0d beats left", beat_queue.size()));
        u_score.report_outstanding();
        finish_bench();
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_results(int unsigned timeout = 30000);
    longint start;
    wait_sent(timeout);
    start = cycle;
    while (u_score.outstanding() > 0) begin
      if (cycle - start > timeout) begin
        fail("results missing");
        u_score.report_outstanding();
        finish_bench();
      end
      repeat (16) @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    wait_results();
    repeat (40) begin
      csr_read(REG_STATUS, status);
      if (status[0])
        return;
      repeat (16) @(posedge clk);
    end
    fail($sformatf("STATUS %h never idle after the stream", status));
  endtask

  task automatic check_counters();
    logic [31:0] data;
    repeat (16) @(posedge clk);
    csr_read(REG_ROWS_IN, data);
    if (data != u_score.rows_accepted)
      fail($sformatf("ROWS_IN %0d, %0d rows accepted", data, u_score.rows_accepted));
    csr_read(REG_RESULTS_OUT, data);
    if (data != u_score.results_accepted)
      fail($sformatf("RESULTS_OUT %0d, %0d results accepted", data, u_score.results_accepted));
  endtask

  // tests of this run and their verdicts
  string       test_names[$];
  string       test_name;
  int          test_index = -1;
  string       failed_tests[$];
  int unsigned run_errors = 0;
  longint      run_cycles = 0;
  always @(posedge clk)
    run_cycles <= run_cycles + 1;

  function automatic void end_test();
    note($sformatf("%0d groups checked, %0d rows in, %0d results, %0d spill records checked, %0d cycles",
                   u_score.groups_checked, u_score.rows_accepted, u_score.results_accepted,
                   u_score.spill_records, cycle));
    note($sformatf("spill: %0d write bursts, %0d beats, %0d read bursts, %0d beats drained",
                   u_fabric.write_bursts, u_fabric.write_beats, u_fabric.read_bursts,
                   u_spill_monitor.drained_beats));
    if (errors == 0) begin
      $display("TEST %s PASS", test_name);
    end else begin
      $display("TEST %s FAIL (%0d errors)", test_name, errors);
      failed_tests.push_back(test_name);
    end
    run_errors += errors;
    errors = 0;
    result_errors = 0;
  endfunction

  function automatic string joined(string names[$]);
    string text = "";
    foreach (names[n])
      text = (n == 0) ? names[n] : {text, ", ", names[n]};
    return text;
  endfunction

  // a test that gives up ends the run, and the tests after it are listed as not run
  task automatic finish_bench();
    string skipped[$];
    end_test();
    for (int t = test_index + 1; t < test_names.size(); t++)
      skipped.push_back(test_names[t]);
    if (skipped.size() > 0)
      note($sformatf("not run: %s", joined(skipped)));
    note($sformatf("%0d of %0d tests run in %0d cycles", test_index + 1, test_names.size(), run_cycles));
    if (run_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in %s)", run_errors, joined(failed_tests));
    $finish;
  endtask

  // resets and other inputs driven from tasks change just after the edge, because a nonblocking
  // write from a task is seen by the design in the same time step
  localparam realtime SKEW = 0.05;

  task automatic power_up();
    rst_n = 0;
    reg_rst_n = 0;
    spill_aresetn = 0;
    repeat (20) @(posedge clk);
    @(posedge reg_clk);
    #(SKEW);
    rst_n = 1;
    reg_rst_n = 1;
    spill_aresetn = 1;
    x_check = 1;
    repeat (24) @(posedge clk);
  endtask

  // rows pushed before the release are offered in the first cycle after it
  task automatic core_reset(int unsigned length, bit restart_traffic);
    @(posedge clk);
    #(SKEW);
    row_hold = 1;
    rst_n = 0;
    beat_queue.delete();
    row_pool.delete();
    repeat (length - 1) @(posedge clk);
    #(SKEW);
    if (restart_traffic) begin
      add_traffic(12, 1, 300, 4, 1);
      row_hold = 0;
    end
    @(posedge clk);
    #(SKEW);
    rst_n = 1;
    if (!restart_traffic)
      row_hold = 0;
  endtask

  // tests
  // sustained random groups; the figure is taken with res_ready high
  task automatic test_workload();
    query_t phases[4];
    int unsigned warmup;
    int unsigned window;
    int unsigned rows_start;
    longint window_start;
    longint rows_per_kcycle;
    int unsigned idle_start;
    int unsigned stall_start;
    bit feeding;

    if (!$value$plusargs("warmup=%d", warmup))
      warmup = 1500;
    if (!$value$plusargs("window=%d", window))
      window = 12000;
    phases[0] = make_query(FUNCTION_NTILE, 7, 1, 4);
    phases[1] = make_query(FUNCTION_PERCENT_RANK, 1, 252, 0);
    phases[2] = make_query(FUNCTION_CUME_DIST, 1, 4, 252);
    phases[3] = make_query(FUNCTION_NTILE, 1000, 0, 1);
    commit_query(phases[0]);

    res_ready_percent = 100;
    feeding = 1;
    fork
      while (feeding) begin
        if (beat_queue.size() < 64) begin
          make_group(draw_size(1, 1024), $urandom_range(3) * 30);
          pack_full();
        end else begin
          @(posedge clk);
        end
      end
      begin
        repeat (warmup) @(posedge clk);
        window_start = cycle;
        rows_start = u_score.rows_accepted;
        idle_start = idle_cycles;
        stall_start = stall_cycles;
        for (int phase = 1; phase < 4; phase++) begin
          repeat (window / 4) @(posedge clk);
          commit_query(phases[phase]);
        end
        while (cycle < window_start + window)
          @(posedge clk);
        rows_per_kcycle = 1000 * longint'(u_score.rows_accepted - rows_start) / (cycle - window_start);
        note($sformatf("window of %0d cycles: %0d without a beat offered, %0d with row_ready low",
                       cycle - window_start, idle_cycles - idle_start, stall_cycles - stall_start));
        feeding = 0;
      end
    join

    $display("FIGURE rows_per_kcycle %0d", rows_per_kcycle);
    if (rows_per_kcycle < 4000)
      fail($sformatf("%0d rows per 1,000 cycles, below 4,000", rows_per_kcycle));
    res_ready_percent = 95;
    end_stream();
    wait_idle();
    check_counters();
  endtask

  // start, poll to done; the figure counts to the rise of row_ready
  longint bist_ready_rise;
  bit     bist_watch = 0;
  bit     bist_seen_low;
  always @(posedge clk) begin
    if (bist_watch) begin
      if (!row_ready)
        bist_seen_low = 1;
      else if (bist_seen_low && bist_ready_rise < 0)
        bist_ready_rise = cycle;
    end
  end

  task automatic run_bist(bit mode, bit offer_rows, output int unsigned cycles, output logic [31:0] status);
    longint start;
    longint done;
    int unsigned rows_before;
    bist_ready_rise = -1;
    bist_seen_low = 0;
    bist_watch = 1;
    rows_before = u_score.rows_accepted;
    csr_write(REG_BIST_CTRL, {30'd0, mode, 1'b1});
    start = csr_write_cycle;
    if (offer_rows) begin
      make_group(40, 30);
      pack_all(4, 1);
    end
    done = -1;
    while (cycle - start < 40000) begin
      csr_read(REG_BIST_STATUS, status);
      if (status[0] && u_score.rows_accepted != rows_before)
        fail("rows accepted while the memory test runs");
      if (status[1]) begin
        done = cycle;
        break;
      end
      repeat (64) @(posedge clk);
    end
    bist_watch = 0;
    if (done < 0) begin
      fail($sformatf("memory test in mode %0d not done, BIST_STATUS %h", mode, status));
      finish_bench();
    end
    if (bist_ready_rise >= 0 && bist_ready_rise < done)
      cycles = int'(bist_ready_rise - start);
    else
      cycles = int'(done - start);
  endtask

  task automatic check_bist_tiles(int failing_tile, int unsigned macro, int unsigned address);
    logic [31:0] data;
    for (int tile = 0; tile < TILES; tile++) begin
      csr_read(REG_BIST_TILE + 12'(4 * tile), data);
      if (tile == failing_tile) begin
        if (data[1:0] != 2'b01 || data[7:4] != macro || data[15:8] != address)
          fail($sformatf("BIST_TILE%0d %h, expected fail at macro %0d address %0d", tile, data, macro,
                         address));
      end else if (data[1:0] != 2'b11) begin
        fail($sformatf("BIST_TILE%0d %h, expected done and pass", tile, data));
      end
    end
  endtask

  task automatic test_mbist();
    int unsigned cycles;
    logic [31:0] status;
    string tile_names[6] = '{"u_tile_n0", "u_tile_n1", "u_tile_n2", "u_tile_s0", "u_tile_s1", "u_tile_s2"};
    int fault_tile;
    int unsigned fault_macro;
    int unsigned fault_address;

    commit_query(make_query(FUNCTION_CUME_DIST, 1, 1, 1));
    run_bist(0, 1, cycles, status);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles > 20000)
      fail($sformatf("memory test took %0d cycles", cycles));
    if (status[3:0] != 4'b0110)
      fail($sformatf("BIST_STATUS %h after a clean run in mode 0", status));
    check_bist_tiles(-1, 0, 0);
    wait_results();

    run_bist(1, 0, cycles, status);
    note($sformatf("memory test in mode 1 took %0d cycles", cycles));
    if (cycles > 20000)
      fail($sformatf("memory test in mode 1 took %0d cycles", cycles));
    if (status[3:0] != 4'b0110)
      fail($sformatf("BIST_STATUS %h after a clean run in mode 1", status));
    check_bist_tiles(-1, 0, 0);

    // a stuck bit in one macro; collars 10 to 15 keep the path match unique
    fault_tile = $urandom_range(5);
    fault_macro = $urandom_range(15, 10);
    fault_address = $urandom_range(255);
    wru_sim_fault::path_part_first = tile_names[fault_tile];
    wru_sim_fault::path_part_second = $sformatf("u_collar_%0d", fault_macro);
    wru_sim_fault::address = fault_address;
    wru_sim_fault::bit_index = $urandom_range(31);
    wru_sim_fault::stuck_value = 1'($urandom_range(1));
    wru_sim_fault::enable = 1;
    run_bist(0, 0, cycles, status);
    wru_sim_fault::enable = 0;
    if (status[3:0] != 4'b0010)
      fail($sformatf("BIST_STATUS %h with a stuck bit, expected done and no pass", status));
    check_bist_tiles(fault_tile, fault_macro, fault_address);

    // the unit works after the test
    add_traffic(16, 1, 200, 4, 1);
    wait_idle();
    check_counters();
  endtask

  // a short group ahead places the end of the long one
  task automatic spill_group(int unsigned rows, bit same_beat, bit expect_spill);
    int unsigned bursts_before;
    int unsigned lead_rows;
    bursts_before = u_fabric.write_bursts;
    lead_rows = same_beat ? ((rows % 4 == 3) ? 2 : 1) : (4 - rows % 4) % 4;
    if (lead_rows > 0)
      make_group(lead_rows, 0);
    make_group(rows, 40);
    pack_full();
    if (!same_beat) begin
      push_beat(4, 0, 0);
      if (row_pool.size() > 0)
        fail("bench packing left rows behind");
      make_group(5, 0);
      row_pool[0].start = 1;
      push_beat(4, 0, 30);
      pack_all(4, 1);
    end else begin
      make_group(9, 0);
      pack_all(4, 1);
    end
    wait_results();
    if (expect_spill && u_fabric.write_bursts == bursts_before)
      fail($sformatf("a group of %0d rows issued no spill write", rows));
    if (!expect_spill && u_fabric.write_bursts != bursts_before)
      fail($sformatf("a group of %0d rows issued %0d spill writes", rows, u_fabric.write_bursts - bursts_before));
  endtask

  task automatic wait_spill_start(int unsigned timeout);
    int unsigned bursts_before = u_fabric.write_bursts;
    longint start = cycle;
    while (u_fabric.write_bursts == bursts_before) begin
      if (cycle - start > timeout) begin
        fail("no spill write seen");
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic test_spill();
    int unsigned engines_first[$];
    int unsigned engines_second[$];

    commit_query(make_query(FUNCTION_CUME_DIST, 1, 3, 252));

    // ring boundary, end in the same and in a later beat
    spill_group(1023, 1, 0);
    spill_group(1023, 0, 0);
    spill_group(1024, 1, 0);
    spill_group(1024, 0, 0);
    spill_group(1025, 1, 1);
    spill_group(1025, 0, 1);

    // several thousand rows
    commit_query(make_query(FUNCTION_PERCENT_RANK, 1, 255, 1));
    make_group(3000, 50);
    pack_all(4, 1);
    wait_results();

    // two long groups with short ones between
    make_group(1400, 20);
    for (int g = 0; g < 11; g++)
      make_group(8, 20);
    make_group(1400, 20);
    pack_all(4, 1);
    wait_results();

    // fabric stalled for 1,000 cycles in the middle of a spill
    commit_query(make_query(FUNCTION_NTILE, 9, 252, 4));
    make_group(2000, 30);
    pack_all(4, 1);
    wait_spill_start(5000);
    repeat (20) @(posedge clk);
    u_fabric.stall_until = cycle + 1000;
    wait_results();

    // reads may pass writes that have no response yet
    u_fabric.write_latency_min = 150;
    u_fabric.write_latency_max = 300;
    u_fabric.read_latency_min = 1;
    u_fabric.read_latency_max = 3;
    u_fabric.ready_percent = 70;
    make_group(1800, 30);
    make_group(30, 30);
    pack_all(0, 1);
    wait_results();
    u_fabric.write_latency_min = 2;
    u_fabric.write_latency_max = 12;
    u_fabric.read_latency_min = 2;
    u_fabric.read_latency_max = 12;
    u_fabric.ready_percent = 100;
    wait_idle();
    check_counters();
  endtask

  task automatic measure_rate(int unsigned window, string name);
    int unsigned rows_start;
    longint start;
    longint rate;
    int unsigned idle_start;
    int unsigned stall_start;
    repeat (100) @(posedge clk);
    start = cycle;
    rows_start = u_score.rows_accepted;
    idle_start = idle_cycles;
    stall_start = stall_cycles;
    repeat (window) @(posedge clk);
    rate = 1000 * longint'(u_score.rows_accepted - rows_start) / (cycle - start);
    note($sformatf("%s: %0d rows per 1,000 cycles, %0d cycles without a beat, %0d with row_ready low", name,
                   rate, idle_cycles - idle_start, stall_cycles - stall_start));
    if (rate < 4000)
      fail($sformatf("%s ran at %0d rows per 1,000 cycles", name, rate));
  endtask

  task automatic test_short();
    int unsigned window;
    if (!$value$plusargs("window=%d", window))
      window = 1500;
    res_ready_percent = 100;

    // one-row groups, four starts a beat
    commit_query(make_query(FUNCTION_PERCENT_RANK, 1, 1, 1));
    for (int g = 0; g < 4 * (window + 300); g++)
      make_group(1, 0);
    pack_all(4, 0);
    measure_rate(window, "one-row groups");
    wait_results();

    // eight-row groups
    commit_query(make_query(FUNCTION_NTILE, 3, 4, 1));
    for (int g = 0; g < (window + 300) / 2; g++)
      make_group(8, 40);
    pack_all(4, 1);
    measure_rate(window, "eight-row groups");
    wait_results();

    // small groups of mixed sizes, so the divisor changes while the divider runs
    commit_query(make_query(FUNCTION_CUME_DIST, 1, 1, 2));
    for (int g = 0; g < 900; g++)
      make_group(draw_size(2, 12), 30);
    pack_all(4, 1);
    // the small groups drain under their own query first
    wait_idle();

    // One tile's result lane beside single results of other tiles. A lane
    // carries a result a cycle (doc/plan.rst, Credits and descriptors), and
    // an engine that is not ingesting emits at least one row a cycle (Emission
    // rate), so an ended group of 1,000 rows leaves at a row a cycle while the
    // merger, which takes up to four results a cycle, also takes one-row groups
    // offered every sixth cycle. Those go to other engines; one that shared the
    // lane would cost a cycle, and 950 leaves room for 50 of the 167 that leave
    // meanwhile. Offset 8 puts the long group on engine 8 (tile s1) with the
    // present search, and the single results then meet it in the merger's pick
    // from turn 5.
    commit_query(make_query(FUNCTION_NTILE, 5, 0, 0));
    watch_first_id = next_id;
    watch_seen = 0;
    watch_others = 0;
    watch_rows = 1000;
    offer_at(8, watch_rows, 30);
    for (int g = 0; g < 220; g++) begin
      make_group(1, 0);
      push_beat(1, g == 219, 5);
    end
    wait_results();
    if (watch_seen != watch_rows) begin
      fail($sformatf("%0d results of a group of %0d rows seen", watch_seen, watch_rows));
    end else begin
      automatic longint lane_cycles = watch_last_cycle - watch_first_cycle + 1;
      automatic longint lane_rate = 1000 * longint'(watch_rows) / lane_cycles;
      note($sformatf("a group of %0d rows left in %0d cycles (%0d rows per 1,000 cycles) beside %0d other results",
                     watch_rows, lane_cycles, lane_rate, watch_others));
      if (lane_rate < 950)
        fail($sformatf("a group of %0d rows left at %0d rows per 1,000 cycles beside %0d single results of other groups",
                       watch_rows, lane_rate, watch_others));
    end
    watch_rows = 0;
    wait_idle();
    check_counters();
  endtask

  task automatic test_lanes();
    logic [31:0] first_ids[$];
    logic [31:0] last_ids[$];
    int unsigned pause_beat;

    commit_query(make_query(FUNCTION_NTILE, 0, 2, 3));

    // ends at every lane, the next start in the same beat
    for (int g = 0; g < 40; g++)
      make_group(1 + g % 9, 30);
    pack_all(4, 0);

    // ends at every lane, the next start in the next beat
    for (int g = 0; g < 16; g++) begin
      make_group(1 + g % 8, 30);
      pack_all(4, 0);
    end

    // stream ends on a beat with rows, and on empty beats
    make_group(6, 0);
    pack_all(4, 1);
    make_group(3, 0);
    pack_all(4, 0);
    push_end(0);
    push_end(5);
    make_group(4, 0);
    pack_all(4, 0);
    push_end(0);
    make_group(7, 0);
    pack_all(0, 1);
    wait_results();

    // a pause after a group end, known in the same beat and through a later start
    for (int variant = 0; variant < 2; variant++) begin
      make_group(variant == 0 ? 37 : 40, 30);
      first_ids.delete();
      last_ids.delete();
      first_ids.push_back(row_pool[0].id);
      last_ids.push_back(row_pool[row_pool.size()-1].id);
      make_group(21, 30);
      if (variant == 0) begin
        pack_full();
      end else begin
        pack_full();
        push_beat(4, 0, 0);
      end
      wait_sent();
      repeat (400) @(posedge clk);
      if (u_score.row_waiting(first_ids[0]) || u_score.row_waiting(last_ids[0]))
        fail($sformatf("pause variant %0d: results of the ended group did not leave during the pause",
                       variant));
      end_stream();
      wait_results();
    end
    wait_idle();
    check_counters();
  endtask

  task automatic test_reset_core();
    query_t staged;
    query_t active;
    logic [31:0] data;
    int unsigned delays[6] = '{0, 1, 2, 5, 9, 17};

    staged = make_query(FUNCTION_CUME_DIST, 5, 7, 9);
    commit_query(staged);
    commit_spill(40'h00_4000_0000, 5'd19);
    wait_spill_applied(2000);
    add_traffic(30, 1, 300, 4, 1);
    repeat (400) @(posedge clk);
    core_reset(16, 1);

    // the register domain keeps its staging
    csr_expect(REG_Q_FUNCTION, 32'(staged.function_code), 32'h3, "Q_FUNCTION after core reset");
    csr_expect(REG_Q_NTILE, 32'(staged.ntile), 32'hFFFF, "Q_NTILE after core reset");
    csr_expect(REG_Q_OFFSETS, {16'd0, staged.lag, staged.lead}, 32'hFFFF, "Q_OFFSETS after core reset");
    csr_expect(REG_Q_DEFAULT_LO, staged.default_payload[31:0], '1, "Q_DEFAULT_LO after core reset");
    csr_expect(REG_SPILL_SHIFT, 32'd19, 32'h1F, "SPILL_SHIFT after core reset");
    read_active(active);
    if (active != QUERY_RESET)
      fail($sformatf("active set after core reset: %s", query_text(active)));
    csr_expect(REG_ACTIVE + 12'h1C, 32'd20, 32'h1F, "ACTIVE spill shift after core reset");
    wait_results();

    // core reset at several points of a spill
    commit_query(make_query(FUNCTION_PERCENT_RANK, 1, 2, 250));
    foreach (delays[d]) begin
      make_group(1300 + 50 * d, 30);
      pack_all(4, 0);
      wait_spill_start(5000);
      repeat (delays[d] * 7) @(posedge clk);
      core_reset(16, 1);
      wait_results();
    end
    wait_idle();
    check_counters();
  endtask

  // register traffic that a register reset may cut short
  bit csr_traffic_on;
  task automatic csr_traffic();
    logic [1:0] response;
    logic [31:0] data;
    bit completed;
    while (csr_traffic_on) begin
      u_csr.write(REG_Q_DEFAULT_HI, $urandom, 4'hF, response, completed);
      if (!completed)
        break;
      u_csr.read(REG_Q_DEFAULT_HI, data, response, completed);
      if (!completed)
        break;
    end
  endtask

  task automatic check_staging_reset();
    csr_expect(REG_Q_NTILE, 32'd1, 32'hFFFF, "Q_NTILE after register reset");
    csr_expect(REG_Q_FUNCTION, 32'd0, 32'h3, "Q_FUNCTION after register reset");
    csr_expect(REG_Q_DEFAULT_HI, 32'd0, '1, "Q_DEFAULT_HI after register reset");
    csr_expect(REG_SPILL_SHIFT, 32'd20, 32'h1F, "SPILL_SHIFT after register reset");
    csr_expect(REG_BIST_CTRL, 32'd0, 32'h3, "BIST_CTRL after register reset");
  endtask

  task automatic register_reset(bit with_core);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    @(posedge reg_clk);
    #(SKEW);
    reg_rst_n = 0;
    if (with_core) begin
      rst_n = 0;
      row_hold = 1;
      beat_queue.delete();
      row_pool.delete();
    end
    repeat (7) @(posedge reg_clk);
    @(posedge clk);
    #(SKEW);
    if (with_core) begin
      add_traffic(8, 1, 200, 4, 1);
      row_hold = 0;
    end
    @(posedge reg_clk);
    #(SKEW);
    reg_rst_n = 1;
    if (with_core)
      rst_n = 1;

    // an access in the first cycle after the reset
    u_csr.read(REG_Q_NTILE, data, response, completed);
    if (!completed || response != OKAY || data[15:0] != 16'd1)
      fail($sformatf("first read after register reset: %h response %0d", data, response));
  endtask

  task automatic test_reset_reg();
    query_t committed;
    query_t active;
    query_t fresh;
    logic [1:0] response;
    bit completed;
    longint accept_cycle;
    int unsigned transfer;

    // register reset alone, rows flowing and register traffic in flight
    committed = make_query(FUNCTION_NTILE, 6, 5, 2);
    commit_query(committed);
    csr_write(REG_BIST_CTRL, 32'h2);
    add_traffic(40, 1, 300, 4, 1);
    csr_traffic_on = 1;
    fork
      csr_traffic();
      begin
        repeat (300 + $urandom_range(40)) @(posedge clk);
        register_reset(0);
        csr_traffic_on = 0;
      end
    join
    check_staging_reset();
    read_active(active);
    if (active != committed)
      fail($sformatf("active set changed by a register reset: %s", query_text(active)));
    wait_results();

    // both resets together
    add_traffic(30, 1, 300, 4, 0);
    repeat (200) @(posedge clk);
    register_reset(1);
    u_score.set_active(QUERY_RESET);
    check_staging_reset();
    wait_results();

    // core reset in each cycle of a commit's transfer
    fresh = make_query(FUNCTION_PERCENT_RANK, 3, 11, 13);
    stage_query(fresh);
    @(posedge reg_clk);
    u_csr.write(REG_COMMIT, 32'h1, 4'hF, response, completed);
    transfer = int'((u_csr.write_answered_at - u_csr.write_accepted_at) / (2.0 * half_period)) + 2;
    note($sformatf("commit answered %0d cycles after its data", transfer - 2));
    for (int offset = -2; offset <= int'(transfer); offset++) begin
      fresh = make_query(2'($urandom_range(2)), $urandom_range(1, 30), $urandom_range(255), $urandom_range(255));
      stage_query(fresh);
      @(posedge reg_clk);
      fork
        begin
          if (offset < 0)
            repeat (-offset) @(posedge clk);
          u_csr.write(REG_COMMIT, 32'h1, 4'hF, response, completed);
          if (!completed || response != OKAY)
            fail($sformatf("commit cut by a core reset at offset %0d: completed %0d response %0d", offset,
                           completed, response));
        end
        begin
          if (offset >= 0) begin
            while (!(csr_awvalid && csr_awready))
              @(posedge clk);
            repeat (offset) @(posedge clk);
          end
          core_reset(16, 0);
        end
      join
      repeat (40) @(posedge clk);
      read_active(active);
      if (active != QUERY_RESET && active != fresh)
        fail($sformatf("core reset at offset %0d of a commit left a mixed active set: %s", offset,
                       query_text(active)));
      u_score.set_active(active);
      add_traffic(3, 1, 40, 4, 1);
      wait_results();
    end
    wait_idle();
    check_counters();
  endtask

  task automatic test_commit();
    logic [31:0] status;
    int unsigned rows_before;

    // query commits while groups flow
    commit_query(random_query());
    add_traffic(120, 1, 200, 0, 1);
    for (int c = 0; c < 8; c++) begin
      repeat ($urandom_range(400, 50)) @(posedge clk);
      commit_query(random_query());
    end
    wait_results();

    // spill configuration commit while a group is spilled
    commit_query(make_query(FUNCTION_CUME_DIST, 1, 2, 200));
    make_group(2500, 40);
    pack_all(4, 1);
    wait_spill_start(5000);
    commit_spill(40'h34_5678_9AE0, 5'd18);
    csr_read(REG_STATUS, status);
    if (!status[2])
      fail($sformatf("STATUS %h: spill change not pending with a group spilled", status));
    wait_sent();
    rows_before = u_score.rows_accepted;
    make_group(12, 30);
    pack_all(4, 1);
    forever begin
      automatic int unsigned rows_seen = u_score.rows_accepted;
      csr_read(REG_STATUS, status);
      if (!status[2])
        break;
      if (rows_seen != rows_before)
        fail("a new group was accepted while a spill change was pending");
      repeat (32) @(posedge clk);
    end
    u_score.spill_applied();
    wait_results();

    // the next spill uses the new region
    make_group(1300, 30);
    pack_all(4, 1);
    wait_idle();
    check_counters();
  endtask

  task automatic test_bist_traffic();
    logic [31:0] status;
    int unsigned cycles;

    commit_query(make_query(FUNCTION_PERCENT_RANK, 1, 3, 3));
    add_traffic(60, 1, 400, 4, 1);
    repeat (500) @(posedge clk);
    csr_write(REG_BIST_CTRL, 32'h1);
    csr_read(REG_BIST_STATUS, status);
    if (status[3:0] != 4'b1000)
      fail($sformatf("BIST_STATUS %h after a start during traffic, expected refused", status));
    wait_results();

    // an open group keeps the unit busy
    make_group(30, 20);
    pack_all(4, 0);
    wait_sent();
    repeat (100) @(posedge clk);
    csr_write(REG_BIST_CTRL, 32'h1);
    csr_read(REG_BIST_STATUS, status);
    if (status[3:0] != 4'b1000)
      fail($sformatf("BIST_STATUS %h after a start with a group open, expected refused", status));
    push_end(0);
    wait_idle();

    // accepted once idle
    run_bist(0, 0, cycles, status);
    if (status[3:0] != 4'b0110)
      fail($sformatf("BIST_STATUS %h after an idle start", status));
    add_traffic(10, 1, 100, 4, 1);
    wait_idle();
    check_counters();
  endtask

  task automatic test_backpressure();
    commit_query(make_query(FUNCTION_NTILE, 4, 7, 7));
    res_ready_percent = 50;
    add_traffic(40, 1, 600, 0, 1);
    wait_sent();
    res_ready_percent = 10;
    add_traffic(20, 1, 300, 4, 1);
    repeat (1500) @(posedge clk);
    res_hold_until = cycle + 3000;
    res_ready_percent = 100;
    add_traffic(20, 1, 500, 4, 1);
    wait_sent();
    res_ready_percent = 80;
    add_traffic(30, 1, 100, 0, 1);
    wait_idle();

    // Three-row groups behind a held output use up the eight descriptors of every
    // engine, so beats that continue a group and start others find too few engines.
    res_ready_percent = 100;
    res_hold_until = cycle + 2500;
    for (int g = 0; g < 160; g++)
      make_group(3, 30);
    pack_full();
    end_stream();
    wait_idle();
    check_counters();
  endtask

  // A group held by its engine keeps the distributor from giving that engine
  // another, so with read data held back twelve long groups in a row must go to
  // twelve different engines.
  task automatic spill_sweep(int unsigned rows);
    longint start;
    int unsigned engines;
    foreach (spill_engine_seen[e])
      spill_engine_seen[e] = 0;
    u_fabric.read_hold = 1;
    for (int g = 0; g < ENGINES; g++) begin
      // Distinct keys give more peer ends than the engine's store holds, so
      // the peer ends too are read back before their use.
      make_group(rows, 0);
      pack_all(4, 1);
    end
    wait_sent(60000);
    start = cycle;
    forever begin
      engines = 0;
      foreach (spill_engine_seen[e])
        engines += spill_engine_seen[e];
      if (engines == ENGINES || cycle - start > 4000)
        break;
      repeat (16) @(posedge clk);
    end
    if (engines != ENGINES)
      fail($sformatf("%0d long groups with reads held spilled on %0d engines", ENGINES, engines));
    u_fabric.read_hold = 0;
    wait_results(60000);
  endtask

  // With every engine idle the next group goes to the engine the search has
  // reached, so one group a cycle of twelve offsets gives every engine one.
  task automatic offer_at(int unsigned offset, int unsigned rows, int unsigned tie_percent);
    wait_idle();
    repeat (16) @(posedge clk);
    while (cycle % ENGINES != offset)
      @(posedge clk);
    make_group(rows, tie_percent);
    pack_all(4, 1);
  endtask

  task automatic engine_sweep(int unsigned rows, bit check_error);
    logic [31:0] data;
    longint start;
    for (int offset = 0; offset < ENGINES; offset++) begin
      offer_at(offset, rows, 30);
      if (!check_error)
        continue;

      // one dropped group sets ERROR.spill_overflow once
      start = cycle;
      do begin
        csr_read(REG_ERROR, data);
        if (cycle - start > 2000) begin
          fail("ERROR.spill_overflow not set by a dropped group");
          break;
        end
      end while (!data[0]);
      csr_write(REG_ERROR, 32'h1);
      csr_read(REG_ERROR, data);
      if (data[0])
        fail($sformatf("ERROR.spill_overflow set again after clearing, group of %0d rows dropped once", rows));
    end
    wait_idle();
  endtask

  task automatic test_overflow();
    int unsigned reads_before;
    int unsigned sweep_rows;
    int slot_engines[$];

    // a half of 1,024 rows drops longer groups
    commit_query(make_query(FUNCTION_CUME_DIST, 1, 1, 1));
    commit_spill(40'h01_0000_0000, 5'd16);
    wait_spill_applied(2000);
    make_group(100, 30);
    make_group(1500, 30);
    make_group(50, 30);
    make_group(1024, 30);
    make_group(20, 30);
    pack_all(4, 1);
    wait_idle();
    csr_expect(REG_ERROR, 32'h1, 32'h3, "ERROR after an overflow");
    csr_expect(REG_DROPPED_ROWS, 32'd1500, '1, "DROPPED_ROWS");
    csr_expect(REG_STATUS, 32'h9, 32'hF, "STATUS after an overflow");
    csr_write(REG_ERROR, 32'h1);
    csr_expect(REG_ERROR, 32'h0, 32'h3, "ERROR after clearing");

    // a response error is flagged and the data used
    commit_spill(40'h02_0000_0000, 5'd20);
    wait_spill_applied(2000);
    make_group(1400, 30);
    pack_all(4, 1);
    reads_before = u_fabric.read_bursts;
    wait_spill_start(5000);
    u_fabric.write_error_next = 1;
    while (u_fabric.read_bursts == reads_before)
      @(posedge clk);
    u_fabric.read_error_next = 1;
    wait_idle();
    if (u_fabric.error_responses != 2)
      fail($sformatf("fabric gave %0d error responses", u_fabric.error_responses));
    csr_expect(REG_ERROR, 32'h2, 32'h3, "ERROR after a response error");
    csr_expect(REG_DROPPED_ROWS, 32'd1500, '1, "DROPPED_ROWS after a response error");

    // a shift above 30 reads back as written and places regions as 30
    commit_spill(40'h00_4000_0000, 5'd31);
    wait_spill_applied(2000);
    csr_expect(REG_ACTIVE + 12'h1C, 32'd31, 32'h1F, "ACTIVE spill shift of 31");
    make_group(1100, 30);
    pack_all(4, 1);
    wait_spill_start(5000);
    wait_idle();
    csr_expect(REG_DROPPED_ROWS, 32'd1500, '1, "DROPPED_ROWS after a spill at shift 31");

    // every engine spills a group
    if (!$value$plusargs("sweep_rows=%d", sweep_rows))
      sweep_rows = 1100;
    commit_query(make_query(FUNCTION_CUME_DIST, 1, 3, 2));
    spill_sweep(sweep_rows);

    // every engine drops a group, twice, two descriptors apart
    commit_spill(40'h01_0000_0000, 5'd16);
    wait_spill_applied(2000);
    engine_sweep(1800, 1);
    engine_sweep(1, 0);
    engine_sweep(1100, 0);
    wait_idle();
    csr_expect(REG_DROPPED_ROWS, 32'd1500 + ENGINES * (1800 + 1100), '1, "DROPPED_ROWS after the engine sweeps");

    // Engine 4 has used descriptors 0 to 4 by now, and the offset of 4
    // reaches it, so a short group and a long one of distinct keys give its
    // descriptor 6 a peer count above 4,096.
    commit_spill(40'h02_0000_0000, 5'd20);
    wait_spill_applied(2000);
    offer_at(4, 1, 0);
    foreach (spill_engine_seen[e])
      spill_engine_seen[e] = 0;
    offer_at(4, 4100, 0);
    wait_idle();
    foreach (spill_engine_seen[e])
      if (spill_engine_seen[e])
        slot_engines.push_back(e);
    if (slot_engines.size() != 1 || slot_engines[0] != 4)
      fail($sformatf("a long group at offset 4 spilled on engines %p, not on engine 4", slot_engines));
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] write_response;
    bit completed;
    bit write_completed;
    logic [11:0] unmapped[8] = '{12'h008, 12'h00C, 12'h034, 12'h060, 12'h090, 12'h108, 12'h128, 12'hFFC};
    logic [11:0] staging[8] = '{REG_Q_FUNCTION, REG_Q_NTILE, REG_Q_OFFSETS, REG_Q_DEFAULT_LO, REG_Q_DEFAULT_HI,
                                REG_SPILL_BASE_LO, REG_SPILL_BASE_HI, REG_SPILL_SHIFT};
    logic [31:0] masks[8] = '{32'h3, 32'hFFFF, 32'hFFFF, '1, '1, 32'hFFFF_FFE0, 32'hFF, 32'h1F};
    logic [31:0] resets[8] = '{0, 1, 0, 0, 0, 0, 0, 20};
    logic [31:0] written[8];
    logic [6:0] held;

    // Test mode with test_clk held low stops both domains. It is switched while
    // clk and reg_clk are low, so the clock muxes make no edge.
    @(negedge clk iff !reg_clk);
    test_mode = 1;
    held = {row_ready, res_valid, csr_awready, csr_wready, csr_arready, spill_awvalid, spill_arvalid};
    repeat (12) begin
      @(posedge clk);
      if ({row_ready, res_valid, csr_awready, csr_wready, csr_arready, spill_awvalid, spill_arvalid} !== held)
        fail("outputs moved while the clocks were stopped in test mode");
    end
    @(negedge clk iff !reg_clk);
    test_mode = 0;
    repeat (4) @(posedge clk);

    // reset values
    csr_expect(REG_ID, 32'h5752_0206, '1, "ID");
    csr_expect(REG_STATUS, 32'h1, 32'hF, "STATUS");
    foreach (staging[r]) begin
      csr_expect(staging[r], resets[r], '1 & masks[r], $sformatf("staging %h", staging[r]));
      csr_expect(REG_ACTIVE + 12'(4 * r), resets[r], masks[r], $sformatf("active %h", REG_ACTIVE + 12'(4 * r)));
    end
    csr_expect(REG_COMMIT, 0, '1, "COMMIT");
    csr_expect(REG_ERROR, 0, 32'h3, "ERROR");
    csr_expect(REG_DROPPED_ROWS, 0, '1, "DROPPED_ROWS");
    csr_expect(REG_ROWS_IN, 0, '1, "ROWS_IN");
    csr_expect(REG_RESULTS_OUT, 0, '1, "RESULTS_OUT");
    csr_expect(REG_BIST_CTRL, 0, 32'h3, "BIST_CTRL");
    csr_expect(REG_BIST_STATUS, 0, 32'hF, "BIST_STATUS");
    for (int tile = 0; tile < TILES; tile++)
      csr_expect(REG_BIST_TILE + 12'(4 * tile), 0, 32'hFFF3, $sformatf("BIST_TILE%0d", tile));

    // staging read and write, then commit both sets
    foreach (staging[r]) begin
      written[r] = $urandom;
      if (staging[r] == REG_SPILL_SHIFT)
        written[r] = 32'd16 + $urandom_range(8);
      csr_write(staging[r], written[r]);
      csr_expect(staging[r], written[r], masks[r], $sformatf("staging %h", staging[r]));
    end

    // regions stay below the top of the address space
    csr_write(REG_SPILL_BASE_HI, 32'h0);
    written[6] = 0;
    csr_write(REG_COMMIT, 32'h3);
    wait_spill_applied(1000);
    foreach (staging[r])
      csr_expect(REG_ACTIVE + 12'(4 * r), written[r], masks[r], $sformatf("active %h", REG_ACTIVE + 12'(4 * r)));
    csr_expect(REG_COMMIT, 0, '1, "COMMIT after a commit");
    csr_write(REG_BIST_CTRL, 32'h2);
    csr_expect(REG_BIST_CTRL, 32'h2, 32'h3, "BIST_CTRL mode");
    csr_expect(REG_BIST_STATUS, 0, 32'hF, "BIST_STATUS after a mode write");
    csr_write(REG_BIST_CTRL, 32'h0);

    // address bits 1:0 are ignored
    csr_expect(REG_Q_NTILE | 12'h3, written[1], 32'hFFFF, "Q_NTILE at an unaligned address");

    // unmapped addresses
    foreach (unmapped[u]) begin
      u_csr.read(unmapped[u], data, response, completed);
      if (!completed || response != SLVERR || data != 0)
        fail($sformatf("read of unmapped %h: data %h response %0d", unmapped[u], data, response));
      u_csr.write(unmapped[u], '1, 4'hF, response, completed);
      if (!completed || response != SLVERR)
        fail($sformatf("write of unmapped %h: response %0d", unmapped[u], response));
    end
    foreach (staging[r])
      csr_expect(staging[r], written[r], masks[r], $sformatf("staging %h after unmapped writes", staging[r]));

    // byte strobes
    csr_write(REG_Q_DEFAULT_LO, 32'hFFFF_FFFF);
    csr_write(REG_Q_DEFAULT_LO, 32'h1234_5678, 4'b0101);
    csr_expect(REG_Q_DEFAULT_LO, 32'hFF34_FF78, '1, "Q_DEFAULT_LO after strobes 0101");
    csr_write(REG_Q_DEFAULT_LO, 32'hAB00_0000, 4'b1000);
    csr_expect(REG_Q_DEFAULT_LO, 32'hAB34_FF78, '1, "Q_DEFAULT_LO after strobes 1000");
    csr_write(REG_Q_DEFAULT_LO, 32'h0, 4'b0000);
    csr_expect(REG_Q_DEFAULT_LO, 32'hAB34_FF78, '1, "Q_DEFAULT_LO after no strobes");

    // a read and a write of one register in one cycle
    value = $urandom;
    @(posedge reg_clk);
    fork
      u_csr.write(REG_Q_DEFAULT_LO, value, 4'hF, write_response, write_completed);
      u_csr.read(REG_Q_DEFAULT_LO, data, response, completed);
    join
    if (u_csr.write_accepted_at != u_csr.read_accepted_at)
      fail("read and write offered together were accepted in different cycles");
    if (data != 32'hAB34_FF78)
      fail($sformatf("read beside a write returned %h, expected the old %h", data, 32'hAB34_FF78));
    csr_expect(REG_Q_DEFAULT_LO, value, '1, "Q_DEFAULT_LO after the joint access");

    // counters follow the traffic
    commit_query(make_query(FUNCTION_CUME_DIST, 1, 0, 0));
    add_traffic(20, 1, 100, 0, 1);
    wait_idle();
    check_counters();
  endtask

  bit long_run;

  function automatic void fabric_defaults();
    u_fabric.write_latency_min = 2;
    u_fabric.write_latency_max = 12;
    u_fabric.read_latency_min = 2;
    u_fabric.read_latency_max = 12;
    u_fabric.ready_percent = 100;
  endfunction

  function automatic void fabric_latency(int unsigned low, int unsigned high);
    u_fabric.write_latency_min = low;
    u_fabric.write_latency_max = high;
    u_fabric.read_latency_min = low;
    u_fabric.read_latency_max = high;
  endfunction

  task automatic expect_spill(int unsigned writes_before, int unsigned reads_before, string name);
    if (u_fabric.write_bursts == writes_before || u_fabric.read_bursts == reads_before)
      fail($sformatf("%s: %0d spill writes and %0d reads, the group was not spilled and read back", name,
                     u_fabric.write_bursts - writes_before, u_fabric.read_bursts - reads_before));
  endtask

  // A spilled group delivered slowly leaves time for the own-record reader to
  // run ahead while the group is open, so its read-back must still take every
  // row from the spill port.
  task automatic test_readback();
    int unsigned variants;
    int unsigned writes_before;
    int unsigned reads_before;

    // 1,047 rows, a full beat every eighth cycle, fabric answering in two
    commit_query(make_query(2'd3, 1, 0, 0));
    fabric_latency(2, 2);
    writes_before = u_fabric.write_bursts;
    reads_before = u_fabric.read_bursts;
    make_group(1047, 0);
    pack_paced(4, 7, 7, 1);
    wait_results();
    expect_spill(writes_before, reads_before, "1,047 rows a beat every eighth cycle");

    // slow delivery, slow fabric, later groups on the same engines
    if (!$value$plusargs("variants=%d", variants))
      variants = long_run ? 60 : 3;
    for (int v = 0; v < int'(variants); v++) begin
      automatic int unsigned rows = $urandom_range(2600, 1025);
      automatic int unsigned fill = $urandom_range(1) * 4;
      automatic int unsigned gap_high = $urandom_range(16, 2);
      automatic int unsigned latency_low = $urandom_range(20, 1);
      automatic int unsigned latency_high = latency_low + $urandom_range(80);
      fabric_latency(latency_low, latency_high);
      u_fabric.ready_percent = $urandom_range(100, 30);
      commit_query(v % 2 == 0 ? make_query(2'd3, 1, 0, 0) : random_query());
      note($sformatf("read-back variant %0d: %0d rows, fill %0d, pauses up to %0d, fabric %0d to %0d cycles, ready %0d%%",
                     v, rows, fill, gap_high, latency_low, latency_high, u_fabric.ready_percent));
      writes_before = u_fabric.write_bursts;
      reads_before = u_fabric.read_bursts;
      make_group(rows, $urandom_range(1) * 30);
      pack_paced(fill, 1, gap_high, 0);
      for (int g = 0; g < 14; g++)
        make_group($urandom_range(40, 1), 30);
      make_group($urandom_range(1400, 1025), 30);
      pack_paced(0, 0, 3, 1);
      wait_results(80000);
      expect_spill(writes_before, reads_before, $sformatf("read-back variant %0d", v));
    end
    fabric_defaults();
    wait_idle();
    check_counters();
  endtask

  // peer runs of a spilled group: distinct keys, one run of run_rows, then short runs
  function automatic void make_changing_runs(int unsigned rows, int unsigned distinct_rows, int unsigned run_rows);
    int unsigned lengths[$];
    int unsigned placed = 0;
    while (placed < rows && placed < distinct_rows) begin
      lengths.push_back(1);
      placed++;
    end
    if (placed < rows) begin
      lengths.push_back(placed + run_rows <= rows ? run_rows : rows - placed);
      placed += lengths[lengths.size()-1];
    end
    while (placed < rows) begin
      automatic int unsigned run = $urandom_range(6, 1);
      if (placed + run > rows)
        run = rows - placed;
      lengths.push_back(run);
      placed += run;
    end
    make_runs(lengths);
  endfunction

  // A peer group that closes after its rows left for the spill port must not
  // move the ring's release back, so every spill record holds its own row.
  task automatic test_release();
    int unsigned variants;
    int unsigned records_before;
    int unsigned writes_before;
    int unsigned reads_before;
    int unsigned lengths[$];

    // one row, then 1 + 1,025 + 500 single rows, a full beat every cycle
    commit_query(make_query(FUNCTION_CUME_DIST, 1, 3, 2));
    fabric_latency(1, 4);
    records_before = u_score.spill_records;
    writes_before = u_fabric.write_bursts;
    reads_before = u_fabric.read_bursts;
    make_group(1, 0);
    lengths.push_back(1);
    lengths.push_back(1025);
    for (int r = 0; r < 500; r++)
      lengths.push_back(1);
    make_runs(lengths);
    pack_all(4, 1);
    wait_results();
    expect_spill(writes_before, reads_before, "a peer group of 1,025 rows");
    if (u_score.spill_records == records_before)
      fail("no spill record checked for a group of 1,526 rows");

    // sorted groups of 1,025 to 2,600 rows whose peer runs change along the group
    if (!$value$plusargs("variants=%d", variants))
      variants = long_run ? 60 : 4;
    for (int v = 0; v < int'(variants); v++) begin
      automatic int unsigned rows = $urandom_range(2600, 1025);
      automatic int unsigned distinct_rows = $urandom_range(700);
      automatic int unsigned run_rows = $urandom_range(1200, 100);
      automatic int unsigned latency_high = $urandom_range(12, 1);
      fabric_latency(1, latency_high);
      commit_query(v % 2 == 0 ? make_query(FUNCTION_CUME_DIST, 1, 3, 2) : random_query());
      note($sformatf("release variant %0d: %0d rows, %0d distinct, a run of %0d, fabric 1 to %0d cycles",
                     v, rows, distinct_rows, run_rows, latency_high));
      records_before = u_score.spill_records;
      writes_before = u_fabric.write_bursts;
      reads_before = u_fabric.read_bursts;
      make_group($urandom_range(3), 0);
      make_changing_runs(rows, distinct_rows, run_rows);
      make_group($urandom_range(30, 1), 30);
      pack_all(4, 1);
      wait_results(60000);
      expect_spill(writes_before, reads_before, $sformatf("release variant %0d", v));
      if (u_score.spill_records == records_before)
        fail($sformatf("release variant %0d: no spill record checked", v));
    end
    fabric_defaults();
    wait_idle();
    check_counters();
  endtask

  // edges of the BIST_CTRL write data and of the first row beat offered
  bit     race_watch = 0;
  longint race_write_edge;
  longint race_beat_edge;
  always @(posedge reg_clk)
    if (race_watch && csr_wvalid && csr_wready && race_write_edge < 0)
      race_write_edge = cycle;
  always @(posedge clk)
    if (race_watch && row_valid && race_beat_edge < 0)
      race_beat_edge = cycle;

  int unsigned race_refused;
  int unsigned race_accepted;

  // The write data is taken at the eighth edge after a reg_clk edge, and the
  // first beat of a ten-row group is offered 2 + offset edges after it.
  task automatic bist_race_trial(int offset, bit mode);
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    longint start;
    int beat_offset;
    string outcome;

    // earlier groups finished, the unit idle
    make_group($urandom_range(12, 2), 30);
    pack_all(4, 1);
    wait_idle();

    race_write_edge = -1;
    race_beat_edge = -1;
    @(posedge reg_clk);
    race_watch = 1;
    fork
      begin
        repeat (6) @(posedge clk);
        u_csr.write(REG_BIST_CTRL, {30'd0, mode, 1'b1}, 4'hF, response, completed);
        if (!completed || response != OKAY)
          fail($sformatf("BIST_CTRL write at offset %0d: completed %0d response %0d", offset, completed, response));
      end
      begin
        repeat (8 + offset) @(posedge clk);
        #(SKEW);
        make_group(10, 30);
        pack_all(4, 0);
        push_end(0);
      end
    join

    // the test, if accepted, runs to its end
    start = cycle;
    forever begin
      csr_read(REG_BIST_STATUS, status);
      if (!status[0])
        break;
      if (cycle - start > 40000) begin
        fail($sformatf("memory test started at offset %0d not done, BIST_STATUS %h", offset, status));
        finish_bench();
      end
      repeat (64) @(posedge clk);
    end
    race_watch = 0;

    beat_offset = int'(race_beat_edge - race_write_edge);
    if (race_write_edge < 0 || race_beat_edge < 0 || beat_offset != 2 + offset)
      fail($sformatf("offset %0d: write data at edge %0d, first beat offered at edge %0d, alignment missed", offset,
                     race_write_edge, race_beat_edge));
    if (status[3]) begin
      race_refused++;
      if (status[2:1] != 2'b00)
        fail($sformatf("offset %0d: BIST_STATUS %h after a refused start", offset, status));
    end else begin
      race_accepted++;
      if (status[2:1] != 2'b11)
        fail($sformatf("offset %0d: BIST_STATUS %h after an accepted start, expected done and pass", offset, status));
      check_bist_tiles(-1, 0, 0);
      if (beat_offset <= 0)
        fail($sformatf("memory test start accepted with a group open, its first beat %0d cycles before the write data",
                       -beat_offset));
    end
    outcome = status[3] ? "refused" : "accepted";
    note($sformatf("first beat %0d cycles after the BIST_CTRL write data: start %s", beat_offset, outcome));
    wait_results(10000);
  endtask

  // A start written as rows begin to arrive is either refused, leaving the
  // rows untouched, or accepted with no row in the banks it overwrites.
  task automatic test_bist_race();
    int unsigned rounds = long_run ? 8 : 1;
    race_refused = 0;
    race_accepted = 0;
    commit_query(make_query(FUNCTION_CUME_DIST, 1, 1, 2));
    add_traffic(12, 1, 60, 4, 1);
    wait_idle();
    for (int round = 0; round < int'(rounds); round++)
      for (int offset = -6; offset <= 6; offset++)
        bist_race_trial(offset, round == 0 ? 1'b0 : 1'($urandom_range(1)));
    note($sformatf("%0d starts refused, %0d accepted", race_refused, race_accepted));
    if (race_refused == 0 || race_accepted == 0)
      fail($sformatf("the sweep gave %0d refused and %0d accepted starts, both expected", race_refused,
                     race_accepted));
    wait_idle();
    check_counters();
  endtask

  // Groups of distinct keys offered four rows every cycle: long_rows and eleven
  // one-row groups repeated, or sizes drawn from 1 to 1,024 when long_rows is 0.
  task automatic sustained_pattern(string name, int unsigned long_rows, int unsigned warmup, int unsigned window);
    int unsigned rows_start;
    int unsigned idle_start;
    int unsigned stall_start;
    longint window_start;
    longint rate;
    bit feeding = 1;
    fork
      while (feeding) begin
        if (beat_queue.size() < 64) begin
          if (long_rows == 0) begin
            make_group(draw_size(1, 1024), 0);
          end else begin
            make_group(long_rows, 0);
            repeat (11)
              make_group(1, 0);
          end
          pack_full();
        end else begin
          @(posedge clk);
        end
      end
      begin
        repeat (warmup) @(posedge clk);
        window_start = cycle;
        rows_start = u_score.rows_accepted;
        idle_start = idle_cycles;
        stall_start = stall_cycles;
        repeat (window) @(posedge clk);
        rate = 1000 * longint'(u_score.rows_accepted - rows_start) / (cycle - window_start);
        note($sformatf("%s: window of %0d cycles, %0d without a beat offered, %0d with row_ready low", name,
                       cycle - window_start, idle_cycles - idle_start, stall_cycles - stall_start));
        feeding = 0;
      end
    join
    $display("FIGURE %s_rows_per_kcycle %0d", name, rate);
    if (rate < 4000)
      fail($sformatf("%s: %0d rows per 1,000 cycles, below 4,000", name, rate));
  endtask

  task automatic test_sustained();
    int unsigned warmup;
    int unsigned window;
    if (!$value$plusargs("warmup=%d", warmup))
      warmup = 3000;
    if (!$value$plusargs("window=%d", window))
      window = 9000;
    commit_query(make_query(2'd3, 1, 0, 0));
    res_ready_percent = 100;
    sustained_pattern("sustained_1024", 1024, warmup, window);
    sustained_pattern("sustained_512", 512, warmup, window);
    sustained_pattern("sustained_uniform", 0, warmup, window);
    end_stream();
    wait_idle();
    check_counters();
  endtask

  // watchdog over the whole run
  longint watchdog_cycles;
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    wait (run_cycles >= watchdog_cycles);
    fail($sformatf("watchdog after %0d cycles, in test %s", watchdog_cycles, test_name));
    finish_bench();
  end

  // Each test starts as it does alone: the three resets asserted at the clock phase of time zero,
  // bench, fabric and monitors cleared and the random numbers reseeded, so it draws the same stimulus.
  task automatic restart(int unsigned start_seed);
    @(negedge clk iff !reg_clk);
    rst_n = 0;
    reg_rst_n = 0;
    spill_aresetn = 0;
    x_check = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cycle <= 0;
    csr_write_cycle = 0;
    row_valid <= 0;
    row_mask <= '0;
    row_start <= '0;
    row_end <= 0;
    row_id <= '0;
    row_key <= '0;
    row_payload <= '0;
    res_ready <= 0;
    row_hold = 0;
    beat_queue.delete();
    row_pool.delete();
    beats_sent = 0;
    idle_cycles = 0;
    stall_cycles = 0;
    foreach (spill_engine_seen[e])
      spill_engine_seen[e] = 0;
    watch_rows = 0;
    watch_seen = 0;
    watch_others = 0;
    res_ready_percent = 100;
    res_hold_until = 0;
    bist_watch = 0;
    race_watch = 0;
    csr_traffic_on = 0;
    wru_sim_fault::enable = 0;
    wru_sim_fault::path_part_first = "";
    wru_sim_fault::path_part_second = "";
    wru_sim_fault::address = 0;
    wru_sim_fault::bit_index = 0;
    wru_sim_fault::stuck_value = 0;
    u_fabric.clear();
    u_score.clear();
    u_spill_monitor.clear();
    void'($urandom(start_seed));
  endtask

  // +test takes one name or several joined by commas, run in order
  function automatic void split_names(string list);
    int start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          test_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  int unsigned seed;
  initial begin
    string list;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    split_names(list);
    if (test_names.size() == 0)
      test_names.push_back(list);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    long_run = $test$plusargs("long");
    foreach (test_names[t]) begin
      test_index = t;
      test_name = test_names[t];
      if (t == 0)
        void'($urandom(seed));
      else
        restart(seed);
      next_id = $urandom;
      power_up();
      note($sformatf("test %s seed %0d", test_name, seed));
      case (test_name)
        "workload": test_workload();
        "mbist": test_mbist();
        "spill": test_spill();
        "short": test_short();
        "lanes": test_lanes();
        "reset_core": test_reset_core();
        "reset_reg": test_reset_reg();
        "commit": test_commit();
        "bist_traffic": test_bist_traffic();
        "backpressure": test_backpressure();
        "overflow": test_overflow();
        "registers": test_registers();
        "readback": test_readback();
        "release": test_release();
        "bist_race": test_bist_race();
        "sustained": test_sustained();
        default: fail($sformatf("no test named %s", test_name));
      endcase
      if (t + 1 < test_names.size())
        end_test();
    end
    finish_bench();
  end

endmodule
