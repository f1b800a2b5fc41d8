module wru
  import wru_pkg::*;
(
  input  logic                         clk,
  input  logic                         reg_clk,
  input  logic                         rst_n,
  input  logic                         reg_rst_n,

  // row input
  input  logic                         row_valid,
  output logic                         row_ready,
  input  logic [LANES-1:0]             row_mask,
  input  logic [LANES-1:0]             row_start,
  input  logic                         row_end,
  input  logic [LANES*ID_W-1:0]        row_id,
  input  logic [LANES*KEY_W-1:0]       row_key,
  input  logic [LANES*PAYLOAD_W-1:0]   row_payload,

  // result output
  output logic                         res_valid,
  input  logic                         res_ready,
  output logic [LANES-1:0]             res_mask,
  output logic [LANES*RESULT_W-1:0]    res_data,

  // spill master
  input  logic                         spill_aresetn,
  output logic                         spill_awvalid,
  input  logic                         spill_awready,
  output logic [ENGINE_W-1:0]          spill_awid,
  output logic [SPILL_ADDR_W-1:0]      spill_awaddr,
  output logic [7:0]                   spill_awlen,
  output logic [2:0]                   spill_awsize,
  output logic [1:0]                   spill_awburst,
  output logic                         spill_wvalid,
  input  logic                         spill_wready,
  output logic [SPILL_DATA_W-1:0]      spill_wdata,
  output logic [SPILL_DATA_W/8-1:0]    spill_wstrb,
  output logic                         spill_wlast,
  input  logic                         spill_bvalid,
  output logic                         spill_bready,
  input  logic [ENGINE_W-1:0]          spill_bid,
  input  logic [1:0]                   spill_bresp,
  output logic                         spill_arvalid,
  input  logic                         spill_arready,
  output logic [ENGINE_W-1:0]          spill_arid,
  output logic [SPILL_ADDR_W-1:0]      spill_araddr,
  output logic [7:0]                   spill_arlen,
  output logic [2:0]                   spill_arsize,
  output logic [1:0]                   spill_arburst,
  input  logic                         spill_rvalid,
  output logic                         spill_rready,
  input  logic [ENGINE_W-1:0]          spill_rid,
  input  logic [SPILL_DATA_W-1:0]      spill_rdata,
  input  logic [1:0]                   spill_rresp,
  input  logic                         spill_rlast,

  // register port
  input  logic                         csr_awvalid,
  output logic                         csr_awready,
  input  logic [11:0]                  csr_awaddr,
  input  logic                         csr_wvalid,
  output logic                         csr_wready,
  input  logic [31:0]                  csr_wdata,
  input  logic [3:0]                   csr_wstrb,
  output logic                         csr_bvalid,
  input  logic                         csr_bready,
  output logic [1:0]                   csr_bresp,
  input  logic                         csr_arvalid,
  output logic                         csr_arready,
  input  logic [11:0]                  csr_araddr,
  output logic                         csr_rvalid,
  input  logic                         csr_rready,
  output logic [31:0]                  csr_rdata,
  output logic [1:0]                   csr_rresp,

  // test
  input  logic                         test_clk,
  input  logic                         test_mode,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]       scan_out
);


  localparam int COLUMNS = TILES / 2;

  typedef struct packed {
    logic                              valid;
    logic [LANES-1:0]                  lane_valid;
    logic                              mark_valid;
    logic                              bist_start;
  } beat_control_t;

  typedef struct packed {
    logic                              merge_credit;
    logic                              spill_up_credit;
    logic                              spill_down_valid;
  } tile_forward_t;

  typedef struct packed {
    logic [LANES-1:0]                  start;
    logic [LANES-1:0]                  last;
    logic [LANES*ENGINE_W-1:0]         engine;
    logic [LANES*ID_W-1:0]             id;
    logic [LANES*KEY_W-1:0]            key;
    logic [LANES*PAYLOAD_W-1:0]        payload;
    logic                              mark_spill;
    logic [ENGINE_W-1:0]               mark_engine;
    logic [CFG_W-1:0]                  query;
    logic [SPILL_ADDR_W-1:0]           spill_base;
    logic [SPILL_SHIFT_W-1:0]          spill_shift;
    logic                              down_kind;
    logic [ENGINE_W-1:0]               down_engine;
    logic [SPILL_DATA_W-1:0]           down_data;
    logic                              down_last;
    logic [1:0]                        down_resp;
    logic                              bist_mode;
  } forward_data_t;

  typedef struct packed {
    logic [ENGINES_PER_TILE*CREDIT_W-1:0] credit;
    logic [ENGINES_PER_TILE-1:0]       group_done;
    logic                              idle;
    logic                              merge_valid;
    logic                              spill_up_valid;
    logic [ENGINES_PER_TILE*CREDIT_W-1:0] drop_rows;
    logic [ENGINES_PER_TILE-1:0]       overflow;
    logic                              bist_done;
  } tile_control_t;

  typedef struct packed {
    logic [RESULT_W-1:0]               merge_data;
    logic [1:0]                        spill_up_kind;
    logic [ENGINE_W-1:0]               spill_up_engine;
    logic [SPILL_LEN_W-1:0]            spill_up_len;
    logic [SPILL_DATA_W-1:0]           spill_up_data;
    logic                              bist_pass;
    logic [MACRO_INDEX_W-1:0]          bist_fail_macro;
    logic [BIST_ADDR_W-1:0]            bist_fail_addr;
  } tile_data_t;

  localparam int BEAT_CONTROL_W = $bits(beat_control_t);
  localparam int TILE_FORWARD_W = $bits(tile_forward_t);
  localparam int FORWARD_DATA_W = $bits(forward_data_t);
  localparam int TILE_CONTROL_W = $bits(tile_control_t);
  localparam int TILE_DATA_W = $bits(tile_data_t);

  // tiles come out of reset idle
  localparam tile_control_t TILE_CONTROL_RESET = '{idle: 1'b1, default: '0};

  // clocks
  logic core_clk;
  logic register_clk;

  wru_clock_mux u_clock_mux_core (
    .clk_in    (clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  wru_clock_mux u_clock_mux_register (
    .clk_in    (reg_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (register_clk)
  );

  // resets
  logic core_rst_n;
  logic register_rst_n;
  logic spill_draining;

  // the core domain stays in reset until the spill port has drained
  wru_reset_pipe #(
    .STAGES (4)
  ) u_reset_core (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .hold      (spill_draining),
    .rst_n_out (core_rst_n)
  );

  wru_reset_pipe #(
    .STAGES (3)
  ) u_reset_register (
    .clk       (register_clk),
    .rst_n_in  (reg_rst_n),
    .hold      (1'b0),
    .rst_n_out (register_rst_n)
  );

  // core-side ends of the spine
  beat_control_t               core_beat;
  tile_forward_t [TILES-1:0]   core_tile_forward;
  forward_data_t               core_forward_data;
  tile_control_t [TILES-1:0]   core_tile_control;
  tile_data_t [TILES-1:0]      core_tile_data;

  // between the two spine stages
  beat_control_t               middle_beat;
  tile_forward_t [TILES-1:0]   middle_tile_forward;
  forward_data_t               middle_data;
  tile_control_t [TILES-1:0]   middle_tile_control;
  tile_data_t [TILES-1:0]      middle_tile_data;

  // tile-side ends of the spine
  beat_control_t               column_beat [COLUMNS];
  tile_forward_t [TILES-1:0]   tile_forward;
  forward_data_t               column_data [COLUMNS];
  tile_control_t [TILES-1:0]   tile_control;
  tile_data_t [TILES-1:0]      tile_data;

  // distributor
  logic                        bist_running;
  logic [CFG_W-1:0]            cfg_query;
  logic                        spill_commit_pending;
  logic                        any_held;
  logic                        distributor_idle;
  logic [2:0]                  rows_accepted;
  logic [ENGINES*CREDIT_W-1:0] credit_return;
  logic [ENGINES-1:0]          group_done;
  logic [ENGINES*CREDIT_W-1:0] drop_rows;
  logic [ENGINES-1:0]          overflow;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      credit_return[ENGINES_PER_TILE*CREDIT_W*t +: ENGINES_PER_TILE*CREDIT_W] = core_tile_control[t].credit;
      group_done[ENGINES_PER_TILE*t +: ENGINES_PER_TILE] = core_tile_control[t].group_done;
      drop_rows[ENGINES_PER_TILE*CREDIT_W*t +: ENGINES_PER_TILE*CREDIT_W] = core_tile_control[t].drop_rows;
      overflow[ENGINES_PER_TILE*t +: ENGINES_PER_TILE] = core_tile_control[t].overflow;
    end
  end

  wru_distributor u_distributor (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .row_valid            (row_valid),
    .row_ready            (row_ready),
    .row_mask             (row_mask),
    .row_start            (row_start),
    .row_end              (row_end),
    .row_id               (row_id),
    .row_key              (row_key),
    .row_payload          (row_payload),
    .hold                 (bist_running),
    .cfg_query            (cfg_query),
    .spill_commit_pending (spill_commit_pending),
    .any_held             (any_held),
    .idle                 (distributor_idle),
    .rows_accepted        (rows_accepted),
    .credit_return        (credit_return),
    .group_done           (group_done),
    .dist_valid           (core_beat.valid),
    .dist_lane_valid      (core_beat.lane_valid),
    .dist_start           (core_forward_data.start),
    .dist_last            (core_forward_data.last),
    .dist_engine          (core_forward_data.engine),
    .dist_id              (core_forward_data.id),
    .dist_key             (core_forward_data.key),
    .dist_payload         (core_forward_data.payload),
    .dist_mark_valid      (core_beat.mark_valid),
    .dist_mark_spill      (core_forward_data.mark_spill),
    .dist_mark_engine     (core_forward_data.mark_engine),
    .dist_cfg             (core_forward_data.query)
  );

  // result merger
  logic [TILES-1:0]            merge_valid;
  logic [TILES*RESULT_W-1:0]   merge_data;
  logic [TILES-1:0]            merge_credit;
  logic                        merger_empty;
  logic [2:0]                  results_accepted;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      merge_valid[t] = core_tile_control[t].merge_valid;
      merge_data[RESULT_W*t +: RESULT_W] = core_tile_data[t].merge_data;
    end
  end

  wru_merger u_merger (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .merge_valid      (merge_valid),
    .merge_data       (merge_data),
    .merge_credit     (merge_credit),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_mask         (res_mask),
    .res_data         (res_data),
    .empty            (merger_empty),
    .results_accepted (results_accepted)
  );

  // spill port
  logic [TILES-1:0]              spill_up_valid;
  logic [TILES*2-1:0]            spill_up_kind;
  logic [TILES*ENGINE_W-1:0]     spill_up_engine;
  logic [TILES*SPILL_LEN_W-1:0]  spill_up_len;
  logic [TILES*SPILL_DATA_W-1:0] spill_up_data;
  logic [TILES-1:0]              spill_up_credit;
  logic [TILES-1:0]              spill_down_valid;
  logic                          spill_idle;
  logic                          spill_response_error;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      spill_up_valid[t] = core_tile_control[t].spill_up_valid;
      spill_up_kind[2*t +: 2] = core_tile_data[t].spill_up_kind;
      spill_up_engine[ENGINE_W*t +: ENGINE_W] = core_tile_data[t].spill_up_engine;
      spill_up_len[SPILL_LEN_W*t +: SPILL_LEN_W] = core_tile_data[t].spill_up_len;
      spill_up_data[SPILL_DATA_W*t +: SPILL_DATA_W] = core_tile_data[t].spill_up_data;
    end
  end

  wru_spill_port u_spill_port (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .aresetn        (spill_aresetn),
    .scan_en        (scan_en),
    .draining       (spill_draining),
    .idle           (spill_idle),
    .response_error (spill_response_error),
    .up_valid       (spill_up_valid),
    .up_kind        (spill_up_kind),
    .up_engine      (spill_up_engine),
    .up_len         (spill_up_len),
    .up_data        (spill_up_data),
    .up_credit      (spill_up_credit),
    .down_valid     (spill_down_valid),
    .down_kind      (core_forward_data.down_kind),
    .down_engine    (core_forward_data.down_engine),
    .down_data      (core_forward_data.down_data),
    .down_last      (core_forward_data.down_last),
    .down_resp      (core_forward_data.down_resp),
    .awvalid        (spill_awvalid),
    .awready        (spill_awready),
    .awid           (spill_awid),
    .awaddr         (spill_awaddr),
    .awlen          (spill_awlen),
    .wvalid         (spill_wvalid),
    .wready         (spill_wready),
    .wdata          (spill_wdata),
    .wstrb          (spill_wstrb),
    .wlast          (spill_wlast),
    .bvalid         (spill_bvalid),
    .bready         (spill_bready),
    .bid            (spill_bid),
    .bresp          (spill_bresp),
    .arvalid        (spill_arvalid),
    .arready        (spill_arready),
    .arid           (spill_arid),
    .araddr         (spill_araddr),
    .arlen          (spill_arlen),
    .rvalid         (spill_rvalid),
    .rready         (spill_rready),
    .rid            (spill_rid),
    .rdata          (spill_rdata),
    .rresp          (spill_rresp),
    .rlast          (spill_rlast)
  );

  // credits and responses down to the tiles
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      core_tile_forward[t].merge_credit = merge_credit[t];
      core_tile_forward[t].spill_up_credit = spill_up_credit[t];
      core_tile_forward[t].spill_down_valid = spill_down_valid[t];
    end
  end

  assign spill_awsize = 3'd5;
  assign spill_awburst = 2'b01;
  assign spill_arsize = 3'd5;
  assign spill_arburst = 2'b01;

  // unit idle: nothing between the row input and the banks, the merger or the spill port
  // The per-tile and per-unit terms are registered before they are combined,
  // so the combined term lags a taken beat by three cycles. The distributor's
  // flag and the unit term are ANDed in again after that register, so the
  // result covers every beat taken up to the cycle before. Credits are seen in
  // the spine registers, not as the units raise them.
  logic             column_busy;
  logic [TILES-1:0] tile_busy;
  logic [TILES-1:0] tile_end_busy;
  logic             spine_busy;
  logic             units_idle;
  logic             parts_idle;
  logic             unit_idle;

  always_comb begin
    column_busy = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      column_busy = column_busy | column_beat[c].valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tile_busy <= '0;
      tile_end_busy <= '0;
      spine_busy <= 1'b0;
      units_idle <= 1'b1;
    end else begin
      spine_busy <= core_beat.valid | middle_beat.valid | (|middle_tile_forward) | (|tile_forward) | column_busy;
      for (int t = 0; t < TILES; t++) begin
        tile_busy[t] <= ~core_tile_control[t].idle | core_tile_control[t].merge_valid | core_tile_control[t].spill_up_valid;
        tile_end_busy[t] <= tile_control[t].merge_valid | tile_control[t].spill_up_valid;
      end
      units_idle <= distributor_idle & merger_empty & spill_idle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      parts_idle <= 1'b1;
    end else begin
      parts_idle <= units_idle & ~spine_busy & ~(|tile_busy) & ~(|tile_end_busy);
    end
  end

  assign unit_idle = parts_idle & units_idle & distributor_idle;

  // registers
  logic [TILES-1:0]               bist_done;
  logic [TILES-1:0]               bist_pass;
  logic [TILES*MACRO_INDEX_W-1:0] bist_fail_macro;
  logic [TILES*BIST_ADDR_W-1:0]   bist_fail_addr;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      bist_done[t] = core_tile_control[t].bist_done;
      bist_pass[t] = core_tile_data[t].bist_pass;
      bist_fail_macro[MACRO_INDEX_W*t +: MACRO_INDEX_W] = core_tile_data[t].bist_fail_macro;
      bist_fail_addr[BIST_ADDR_W*t +: BIST_ADDR_W] = core_tile_data[t].bist_fail_addr;
    end
  end

  wru_registers u_registers (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .reg_clk              (register_clk),
    .reg_rst_n            (register_rst_n),
    .rst_n_pin            (rst_n),
    .reg_rst_n_pin        (reg_rst_n),
    .csr_awvalid          (csr_awvalid),
    .csr_awready          (csr_awready),
    .csr_awaddr           (csr_awaddr),
    .csr_wvalid           (csr_wvalid),
    .csr_wready           (csr_wready),
    .csr_wdata            (csr_wdata),
    .csr_wstrb            (csr_wstrb),
    .csr_bvalid           (csr_bvalid),
    .csr_bready           (csr_bready),
    .csr_bresp            (csr_bresp),
    .csr_arvalid          (csr_arvalid),
    .csr_arready          (csr_arready),
    .csr_araddr           (csr_araddr),
    .csr_rvalid           (csr_rvalid),
    .csr_rready           (csr_rready),
    .csr_rdata            (csr_rdata),
    .csr_rresp            (csr_rresp),
    .unit_idle            (unit_idle),
    .any_held             (any_held),
    .rows_accepted        (rows_accepted),
    .results_accepted     (results_accepted),
    .drop_rows            (drop_rows),
    .overflow             (overflow),
    .response_error       (spill_response_error),
    .bist_done            (bist_done),
    .bist_pass            (bist_pass),
    .bist_fail_macro      (bist_fail_macro),
    .bist_fail_addr       (bist_fail_addr),
    .cfg_query            (cfg_query),
    .cfg_spill_base       (core_forward_data.spill_base),
    .cfg_spill_shift      (core_forward_data.spill_shift),
    .spill_commit_pending (spill_commit_pending),
    .bist_start           (core_beat.bist_start),
    .bist_mode            (core_forward_data.bist_mode),
    .bist_running         (bist_running)
  );

  // spine stage 1, shared by every column
  wru_spine_stage #(
    .CONTROL_W (BEAT_CONTROL_W + TILES * TILE_FORWARD_W),
    .DATA_W    (FORWARD_DATA_W)
  ) u_spine_forward_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .control_in  ({core_beat, core_tile_forward}),
    .data_in     (core_forward_data),
    .control_out ({middle_beat, middle_tile_forward}),
    .data_out    (middle_data)
  );

  wru_spine_stage #(
    .CONTROL_W     (TILES * TILE_CONTROL_W),
    .DATA_W        (TILES * TILE_DATA_W),
    .CONTROL_RESET ({TILES{TILE_CONTROL_RESET}})
  ) u_spine_backward_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .control_in  (middle_tile_control),
    .data_in     (middle_tile_data),
    .control_out (core_tile_control),
    .data_out    (core_tile_data)
  );

  // spine stage 2, one per tile column (tiles c and c + COLUMNS)
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    wru_spine_stage #(
      .CONTROL_W (BEAT_CONTROL_W + 2 * TILE_FORWARD_W),
      .DATA_W    (FORWARD_DATA_W)
    ) u_spine_forward_2 (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .control_in  ({middle_beat, middle_tile_forward[c + COLUMNS], middle_tile_forward[c]}),
      .data_in     (middle_data),
      .control_out ({column_beat[c], tile_forward[c + COLUMNS], tile_forward[c]}),
      .data_out    (column_data[c])
    );

    wru_spine_stage #(
      .CONTROL_W     (2 * TILE_CONTROL_W),
      .DATA_W        (2 * TILE_DATA_W),
      .CONTROL_RESET ({2{TILE_CONTROL_RESET}})
    ) u_spine_backward_2 (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .control_in  ({tile_control[c + COLUMNS], tile_control[c]}),
      .data_in     ({tile_data[c + COLUMNS], tile_data[c]}),
      .control_out ({middle_tile_control[c + COLUMNS], middle_tile_control[c]}),
      .data_out    ({middle_tile_data[c + COLUMNS], middle_tile_data[c]})
    );
  end

  // spill addresses share the data field on the spine
  logic [SPILL_ADDR_W-1:0] tile_up_addr [TILES];
  logic [SPILL_DATA_W-1:0] tile_up_data [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_spill_up
    assign tile_data[t].spill_up_data = (tile_data[t].spill_up_kind == SPILL_UP_WRITE_DATA) ? tile_up_data[t] : SPILL_DATA_W'(tile_up_addr[t]);
  end

  // tiles: n0 n1 n2 are tiles 0 to 2, s0 s1 s2 are tiles 3 to 5
  wru_tile u_tile_n0 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .dist_valid       (column_beat[0].valid),
    .dist_lane_valid  (column_beat[0].lane_valid),
    .dist_start       (column_data[0].start),
    .dist_last        (column_data[0].last),
    .dist_engine      (column_data[0].engine),
    .dist_id          (column_data[0].id),
    .dist_key         (column_data[0].key),
    .dist_payload     (column_data[0].payload),
    .dist_mark_valid  (column_beat[0].mark_valid),
    .dist_mark_spill  (column_data[0].mark_spill),
    .dist_mark_engine (column_data[0].mark_engine),
    .dist_credit      (tile_control[0].credit),
    .dist_group_done  (tile_control[0].group_done),
    .dist_idle        (tile_control[0].idle),
    .cfg_tile         (TILE_W'(0)),
    .cfg_query        (column_data[0].query),
    .cfg_spill_base   (column_data[0].spill_base),
    .cfg_spill_shift  (column_data[0].spill_shift),
    .merge_valid      (tile_control[0].merge_valid),
    .merge_data       (tile_data[0].merge_data),
    .merge_credit     (tile_forward[0].merge_credit),
    .spill_up_valid   (tile_control[0].spill_up_valid),
    .spill_up_kind    (tile_data[0].spill_up_kind),
    .spill_up_engine  (tile_data[0].spill_up_engine),
    .spill_up_addr    (tile_up_addr[0]),
    .spill_up_len     (tile_data[0].spill_up_len),
    .spill_up_data    (tile_up_data[0]),
    .spill_up_last    (),
    .spill_up_credit  (tile_forward[0].spill_up_credit),
    .spill_down_valid (tile_forward[0].spill_down_valid),
    .spill_down_kind  (column_data[0].down_kind),
    .spill_down_engine(column_data[0].down_engine),
    .spill_down_data  (column_data[0].down_data),
    .spill_down_last  (column_data[0].down_last),
    .spill_down_resp  (column_data[0].down_resp),
    .spill_drop_rows  (tile_control[0].drop_rows),
    .spill_overflow   (tile_control[0].overflow),
    .bist_start       (column_beat[0].bist_start),
    .bist_mode        (column_data[0].bist_mode),
    .bist_done        (tile_control[0].bist_done),
    .bist_pass        (tile_data[0].bist_pass),
    .bist_fail_macro  (tile_data[0].bist_fail_macro),
    .bist_fail_addr   (tile_data[0].bist_fail_addr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS])
  );

  wru_tile u_tile_n1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .dist_valid       (column_beat[1].valid),
    .dist_lane_valid  (column_beat[1].lane_valid),
    .dist_start       (column_data[1].start),
    .dist_last        (column_data[1].last),
    .dist_engine      (column_data[1].engine),
    .dist_id          (column_data[1].id),
    .dist_key         (column_data[1].key),
    .dist_payload     (column_data[1].payload),
    .dist_mark_valid  (column_beat[1].mark_valid),
    .dist_mark_spill  (column_data[1].mark_spill),
    .dist_mark_engine (column_data[1].mark_engine),
    .dist_credit      (tile_control[1].credit),
    .dist_group_done  (tile_control[1].group_done),
    .dist_idle        (tile_control[1].idle),
    .cfg_tile         (TILE_W'(1)),
    .cfg_query        (column_data[1].query),
    .cfg_spill_base   (column_data[1].spill_base),
    .cfg_spill_shift  (column_data[1].spill_shift),
    .merge_valid      (tile_control[1].merge_valid),
    .merge_data       (tile_data[1].merge_data),
    .merge_credit     (tile_forward[1].merge_credit),
    .spill_up_valid   (tile_control[1].spill_up_valid),
    .spill_up_kind    (tile_data[1].spill_up_kind),
    .spill_up_engine  (tile_data[1].spill_up_engine),
    .spill_up_addr    (tile_up_addr[1]),
    .spill_up_len     (tile_data[1].spill_up_len),
    .spill_up_data    (tile_up_data[1]),
    .spill_up_last    (),
    .spill_up_credit  (tile_forward[1].spill_up_credit),
    .spill_down_valid (tile_forward[1].spill_down_valid),
    .spill_down_kind  (column_data[1].down_kind),
    .spill_down_engine(column_data[1].down_engine),
    .spill_down_data  (column_data[1].down_data),
    .spill_down_last  (column_data[1].down_last),
    .spill_down_resp  (column_data[1].down_resp),
    .spill_drop_rows  (tile_control[1].drop_rows),
    .spill_overflow   (tile_control[1].overflow),
    .bist_start       (column_beat[1].bist_start),
    .bist_mode        (column_data[1].bist_mode),
    .bist_done        (tile_control[1].bist_done),
    .bist_pass        (tile_data[1].bist_pass),
    .bist_fail_macro  (tile_data[1].bist_fail_macro),
    .bist_fail_addr   (tile_data[1].bist_fail_addr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS])
  );

  wru_tile u_tile_n2 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .dist_valid       (column_beat[2].valid),
    .dist_lane_valid  (column_beat[2].lane_valid),
    .dist_start       (column_data[2].start),
    .dist_last        (column_data[2].last),
    .dist_engine      (column_data[2].engine),
    .dist_id          (column_data[2].id),
    .dist_key         (column_data[2].key),
    .dist_payload     (column_data[2].payload),
    .dist_mark_valid  (column_beat[2].mark_valid),
    .dist_mark_spill  (column_data[2].mark_spill),
    .dist_mark_engine (column_data[2].mark_engine),
    .dist_credit      (tile_control[2].credit),
    .dist_group_done  (tile_control[2].group_done),
    .dist_idle        (tile_control[2].idle),
    .cfg_tile         (TILE_W'(2)),
    .cfg_query        (column_data[2].query),
    .cfg_spill_base   (column_data[2].spill_base),
    .cfg_spill_shift  (column_data[2].spill_shift),
    .merge_valid      (tile_control[2].merge_valid),
    .merge_data       (tile_data[2].merge_data),
    .merge_credit     (tile_forward[2].merge_credit),
    .spill_up_valid   (tile_control[2].spill_up_valid),
    .spill_up_kind    (tile_data[2].spill_up_kind),
    .spill_up_engine  (tile_data[2].spill_up_engine),
    .spill_up_addr    (tile_up_addr[2]),
    .spill_up_len     (tile_data[2].spill_up_len),
    .spill_up_data    (tile_up_data[2]),
    .spill_up_last    (),
    .spill_up_credit  (tile_forward[2].spill_up_credit),
    .spill_down_valid (tile_forward[2].spill_down_valid),
    .spill_down_kind  (column_data[2].down_kind),
    .spill_down_engine(column_data[2].down_engine),
    .spill_down_data  (column_data[2].down_data),
    .spill_down_last  (column_data[2].down_last),
    .spill_down_resp  (column_data[2].down_resp),
    .spill_drop_rows  (tile_control[2].drop_rows),
    .spill_overflow   (tile_control[2].overflow),
    .bist_start       (column_beat[2].bist_start),
    .bist_mode        (column_data[2].bist_mode),
    .bist_done        (tile_control[2].bist_done),
    .bist_pass        (tile_data[2].bist_pass),
    .bist_fail_macro  (tile_data[2].bist_fail_macro),
    .bist_fail_addr   (tile_data[2].bist_fail_addr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS])
  );

  wru_tile u_tile_s0 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .dist_valid       (column_beat[0].valid),
    .dist_lane_valid  (column_beat[0].lane_valid),
    .dist_start       (column_data[0].start),
    .dist_last        (column_data[0].last),
    .dist_engine      (column_data[0].engine),
    .dist_id          (column_data[0].id),
    .dist_key         (column_data[0].key),
    .dist_payload     (column_data[0].payload),
    .dist_mark_valid  (column_beat[0].mark_valid),
    .dist_mark_spill  (column_data[0].mark_spill),
    .dist_mark_engine (column_data[0].mark_engine),
    .dist_credit      (tile_control[3].credit),
    .dist_group_done  (tile_control[3].group_done),
    .dist_idle        (tile_control[3].idle),
    .cfg_tile         (TILE_W'(3)),
    .cfg_query        (column_data[0].query),
    .cfg_spill_base   (column_data[0].spill_base),
    .cfg_spill_shift  (column_data[0].spill_shift),
    .merge_valid      (tile_control[3].merge_valid),
    .merge_data       (tile_data[3].merge_data),
    .merge_credit     (tile_forward[3].merge_credit),
    .spill_up_valid   (tile_control[3].spill_up_valid),
    .spill_up_kind    (tile_data[3].spill_up_kind),
    .spill_up_engine  (tile_data[3].spill_up_engine),
    .spill_up_addr    (tile_up_addr[3]),
    .spill_up_len     (tile_data[3].spill_up_len),
    .spill_up_data    (tile_up_data[3]),
    .spill_up_last    (),
    .spill_up_credit  (tile_forward[3].spill_up_credit),
    .spill_down_valid (tile_forward[3].spill_down_valid),
    .spill_down_kind  (column_data[0].down_kind),
    .spill_down_engine(column_data[0].down_engine),
    .spill_down_data  (column_data[0].down_data),
    .spill_down_last  (column_data[0].down_last),
    .spill_down_resp  (column_data[0].down_resp),
    .spill_drop_rows  (tile_control[3].drop_rows),
    .spill_overflow   (tile_control[3].overflow),
    .bist_start       (column_beat[0].bist_start),
    .bist_mode        (column_data[0].bist_mode),
    .bist_done        (tile_control[3].bist_done),
    .bist_pass        (tile_data[3].bist_pass),
    .bist_fail_macro  (tile_data[3].bist_fail_macro),
    .bist_fail_addr   (tile_data[3].bist_fail_addr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS])
  );

  wru_tile u_tile_s1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .dist_valid       (column_beat[1].valid),
    .dist_lane_valid  (column_beat[1].lane_valid),
    .dist_start       (column_data[1].start),
    .dist_last        (column_data[1].last),
    .dist_engine      (column_data[1].engine),
    .dist_id          (column_data[1].id),
    .dist_key         (column_data[1].key),
    .dist_payload     (column_data[1].payload),
    .dist_mark_valid  (column_beat[1].mark_valid),
    .dist_mark_spill  (column_data[1].mark_spill),
    .dist_mark_engine (column_data[1].mark_engine),
    .dist_credit      (tile_control[4].credit),
    .dist_group_done  (tile_control[4].group_done),
    .dist_idle        (tile_control[4].idle),
    .cfg_tile         (TILE_W'(4)),
    .cfg_query        (column_data[1].query),
    .cfg_spill_base   (column_data[1].spill_base),
    .cfg_spill_shift  (column_data[1].spill_shift),
    .merge_valid      (tile_control[4].merge_valid),
    .merge_data       (tile_data[4].merge_data),
    .merge_credit     (tile_forward[4].merge_credit),
    .spill_up_valid   (tile_control[4].spill_up_valid),
    .spill_up_kind    (tile_data[4].spill_up_kind),
    .spill_up_engine  (tile_data[4].spill_up_engine),
    .spill_up_addr    (tile_up_addr[4]),
    .spill_up_len     (tile_data[4].spill_up_len),
    .spill_up_data    (tile_up_data[4]),
    .spill_up_last    (),
    .spill_up_credit  (tile_forward[4].spill_up_credit),
    .spill_down_valid (tile_forward[4].spill_down_valid),
    .spill_down_kind  (column_data[1].down_kind),
    .spill_down_engine(column_data[1].down_engine),
    .spill_down_data  (column_data[1].down_data),
    .spill_down_last  (column_data[1].down_last),
    .spill_down_resp  (column_data[1].down_resp),
    .spill_drop_rows  (tile_control[4].drop_rows),
    .spill_overflow   (tile_control[4].overflow),
    .bist_start       (column_beat[1].bist_start),
    .bist_mode        (column_data[1].bist_mode),
    .bist_done        (tile_control[4].bist_done),
    .bist_pass        (tile_data[4].bist_pass),
    .bist_fail_macro  (tile_data[4].bist_fail_macro),
    .bist_fail_addr   (tile_data[4].bist_fail_addr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS])
  );

  wru_tile u_tile_s2 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .dist_valid       (column_beat[2].valid),
    .dist_lane_valid  (column_beat[2].lane_valid),
    .dist_start       (column_data[2].start),
    .dist_last        (column_data[2].last),
    .dist_engine      (column_data[2].engine),
    .dist_id          (column_data[2].id),
    .dist_key         (column_data[2].key),
    .dist_payload     (column_data[2].payload),
    .dist_mark_valid  (column_beat[2].mark_valid),
    .dist_mark_spill  (column_data[2].mark_spill),
    .dist_mark_engine (column_data[2].mark_engine),
    .dist_credit      (tile_control[5].credit),
    .dist_group_done  (tile_control[5].group_done),
    .dist_idle        (tile_control[5].idle),
    .cfg_tile         (TILE_W'(5)),
    .cfg_query        (column_data[2].query),
    .cfg_spill_base   (column_data[2].spill_base),
    .cfg_spill_shift  (column_data[2].spill_shift),
    .merge_valid      (tile_control[5].merge_valid),
    .merge_data       (tile_data[5].merge_data),
    .merge_credit     (tile_forward[5].merge_credit),
    .spill_up_valid   (tile_control[5].spill_up_valid),
    .spill_up_kind    (tile_data[5].spill_up_kind),
    .spill_up_engine  (tile_data[5].spill_up_engine),
    .spill_up_addr    (tile_up_addr[5]),
    .spill_up_len     (tile_data[5].spill_up_len),
    .spill_up_data    (tile_up_data[5]),
    .spill_up_last    (),
    .spill_up_credit  (tile_forward[5].spill_up_credit),
    .spill_down_valid (tile_forward[5].spill_down_valid),
    .spill_down_kind  (column_data[2].down_kind),
    .spill_down_engine(column_data[2].down_engine),
    .spill_down_data  (column_data[2].down_data),
    .spill_down_last  (column_data[2].down_last),
    .spill_down_resp  (column_data[2].down_resp),
    .spill_drop_rows  (tile_control[5].drop_rows),
    .spill_overflow   (tile_control[5].overflow),
    .bist_start       (column_beat[2].bist_start),
    .bist_mode        (column_data[2].bist_mode),
    .bist_done        (tile_control[5].bist_done),
    .bist_pass        (tile_data[5].bist_pass),
    .bist_fail_macro  (tile_data[5].bist_fail_macro),
    .bist_fail_addr   (tile_data[5].bist_fail_addr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS])
  );

  // the top's own chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

endmodule
