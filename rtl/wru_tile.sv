module wru_tile
  import wru_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // rows from the distributor
  input  logic                            dist_valid,
  input  logic [LANES-1:0]                dist_lane_valid,
  input  logic [LANES-1:0]                dist_start,
  input  logic [LANES-1:0]                dist_last,
  input  logic [LANES*ENGINE_W-1:0]       dist_engine,
  input  logic [LANES*ID_W-1:0]           dist_id,
  input  logic [LANES*KEY_W-1:0]          dist_key,
  input  logic [LANES*PAYLOAD_W-1:0]      dist_payload,
  input  logic                            dist_mark_valid,
  input  logic                            dist_mark_spill,
  input  logic [ENGINE_W-1:0]             dist_mark_engine,
  output logic [ENGINES_PER_TILE*CREDIT_W-1:0] dist_credit,
  output logic [ENGINES_PER_TILE-1:0]     dist_group_done,
  output logic                            dist_idle,

  // configuration
  input  logic [TILE_W-1:0]               cfg_tile,
  input  logic [CFG_W-1:0]                cfg_query,
  input  logic [SPILL_ADDR_W-1:0]         cfg_spill_base,
  input  logic [SPILL_SHIFT_W-1:0]        cfg_spill_shift,

  // results to the merger
  output logic                            merge_valid,
  output logic [RESULT_W-1:0]             merge_data,
  input  logic                            merge_credit,

  // spill channel
  output logic                            spill_up_valid,
  output logic [1:0]                      spill_up_kind,
  output logic [ENGINE_W-1:0]             spill_up_engine,
  output logic [SPILL_ADDR_W-1:0]         spill_up_addr,
  output logic [SPILL_LEN_W-1:0]          spill_up_len,
  output logic [SPILL_DATA_W-1:0]         spill_up_data,
  output logic                            spill_up_last,
  input  logic                            spill_up_credit,
  input  logic                            spill_down_valid,
  input  logic                            spill_down_kind,
  input  logic [ENGINE_W-1:0]             spill_down_engine,
  input  logic [SPILL_DATA_W-1:0]         spill_down_data,
  input  logic                            spill_down_last,
  input  logic [1:0]                      spill_down_resp,
  output logic [ENGINES_PER_TILE*CREDIT_W-1:0] spill_drop_rows,
  output logic [ENGINES_PER_TILE-1:0]     spill_overflow,

  // memory test
  input  logic                            bist_start,
  input  logic                            bist_mode,
  output logic                            bist_done,
  output logic                            bist_pass,
  output logic [MACRO_INDEX_W-1:0]        bist_fail_macro,
  output logic [BIST_ADDR_W-1:0]          bist_fail_addr,

  // test
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]     scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]     scan_out
);

  // reset
  logic rst_n_port_q;
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_port_q <= rst_n;
    rst_n_q <= rst_n_port_q;
  end

  // port registers
  logic [ENGINES_PER_TILE-1:0][ENGINE_W-1:0]     engine_id;
  logic [ENGINES_PER_TILE-1:0][LANES-1:0]        engine_lane_valid;
  logic [LANES-1:0]                              engine_start;
  logic [LANES-1:0]                              engine_last;
  logic [LANES*ID_W-1:0]                         engine_row_id;
  logic [LANES*KEY_W-1:0]                        engine_key;
  logic [LANES*PAYLOAD_W-1:0]                    engine_payload;
  logic [ENGINES_PER_TILE-1:0]                   engine_mark_valid;
  logic                                          engine_mark_spill;
  logic [CFG_W-1:0]                              engine_cfg;
  logic [SPILL_ADDR_W-1:0]                       engine_spill_base;
  logic [SPILL_SHIFT_W-1:0]                      engine_spill_shift;
  logic [ENGINES_PER_TILE-1:0][CREDIT_W-1:0]     engine_credit;
  logic [ENGINES_PER_TILE-1:0]                   engine_group_done;
  logic [ENGINES_PER_TILE-1:0]                   engine_idle;
  logic [ENGINES_PER_TILE-1:0][CREDIT_W-1:0]     engine_drop_rows;
  logic [ENGINES_PER_TILE-1:0]                   engine_overflow;
  logic [ENGINES_PER_TILE-1:0]                   engine_res_valid;
  logic [ENGINES_PER_TILE-1:0]                   engine_res_ready;
  logic [ENGINES_PER_TILE-1:0][RESULT_W-1:0]     engine_res_data;
  logic [ENGINES_PER_TILE-1:0]                   engine_up_valid;
  logic [ENGINES_PER_TILE-1:0]                   engine_up_ready;
  logic [ENGINES_PER_TILE-1:0][1:0]              engine_up_kind;
  logic [ENGINES_PER_TILE-1:0][SPILL_ADDR_W-1:0] engine_up_addr;
  logic [ENGINES_PER_TILE-1:0][SPILL_LEN_W-1:0]  engine_up_len;
  logic [ENGINES_PER_TILE-1:0][SPILL_DATA_W-1:0] engine_up_data;
  logic [ENGINES_PER_TILE-1:0]                   engine_up_last;
  logic [ENGINES_PER_TILE-1:0]                   engine_down_valid;
  logic                                          engine_down_kind;
  logic [SPILL_DATA_W-1:0]                       engine_down_data;
  logic                                          engine_down_last;
  logic [1:0]                                    engine_down_resp;
  logic                                          controller_start;
  logic                                          controller_mode;
  logic                                          controller_done;
  logic                                          controller_pass;
  logic [MACRO_INDEX_W-1:0]                      controller_fail_macro;
  logic [BIST_ADDR_W-1:0]                        controller_fail_addr;

  wru_tile_ports u_ports (
    .clk                   (clk),
    .rst_n                 (rst_n_q),
    .dist_valid            (dist_valid),
    .dist_lane_valid       (dist_lane_valid),
    .dist_start            (dist_start),
    .dist_last             (dist_last),
    .dist_engine           (dist_engine),
    .dist_id               (dist_id),
    .dist_key              (dist_key),
    .dist_payload          (dist_payload),
    .dist_mark_valid       (dist_mark_valid),
    .dist_mark_spill       (dist_mark_spill),
    .dist_mark_engine      (dist_mark_engine),
    .dist_credit           (dist_credit),
    .dist_group_done       (dist_group_done),
    .dist_idle             (dist_idle),
    .cfg_tile              (cfg_tile),
    .cfg_query             (cfg_query),
    .cfg_spill_base        (cfg_spill_base),
    .cfg_spill_shift       (cfg_spill_shift),
    .merge_valid           (merge_valid),
    .merge_data            (merge_data),
    .merge_credit          (merge_credit),
    .spill_up_valid        (spill_up_valid),
    .spill_up_kind         (spill_up_kind),
    .spill_up_engine       (spill_up_engine),
    .spill_up_addr         (spill_up_addr),
    .spill_up_len          (spill_up_len),
    .spill_up_data         (spill_up_data),
    .spill_up_last         (spill_up_last),
    .spill_up_credit       (spill_up_credit),
    .spill_down_valid      (spill_down_valid),
    .spill_down_kind       (spill_down_kind),
    .spill_down_engine     (spill_down_engine),
    .spill_down_data       (spill_down_data),
    .spill_down_last       (spill_down_last),
    .spill_down_resp       (spill_down_resp),
    .spill_drop_rows       (spill_drop_rows),
    .spill_overflow        (spill_overflow),
    .bist_start            (bist_start),
    .bist_mode             (bist_mode),
    .bist_done             (bist_done),
    .bist_pass             (bist_pass),
    .bist_fail_macro       (bist_fail_macro),
    .bist_fail_addr        (bist_fail_addr),
    .engine_id             (engine_id),
    .engine_lane_valid     (engine_lane_valid),
    .engine_start          (engine_start),
    .engine_last           (engine_last),
    .engine_row_id         (engine_row_id),
    .engine_key            (engine_key),
    .engine_payload        (engine_payload),
    .engine_mark_valid     (engine_mark_valid),
    .engine_mark_spill     (engine_mark_spill),
    .engine_cfg            (engine_cfg),
    .engine_spill_base     (engine_spill_base),
    .engine_spill_shift    (engine_spill_shift),
    .engine_credit         (engine_credit),
    .engine_group_done     (engine_group_done),
    .engine_idle           (engine_idle),
    .engine_drop_rows      (engine_drop_rows),
    .engine_overflow       (engine_overflow),
    .engine_res_valid      (engine_res_valid),
    .engine_res_ready      (engine_res_ready),
    .engine_res_data       (engine_res_data),
    .engine_up_valid       (engine_up_valid),
    .engine_up_ready       (engine_up_ready),
    .engine_up_kind        (engine_up_kind),
    .engine_up_addr        (engine_up_addr),
    .engine_up_len         (engine_up_len),
    .engine_up_data        (engine_up_data),
    .engine_up_last        (engine_up_last),
    .engine_down_valid     (engine_down_valid),
    .engine_down_kind      (engine_down_kind),
    .engine_down_data      (engine_down_data),
    .engine_down_last      (engine_down_last),
    .engine_down_resp      (engine_down_resp),
    .controller_start      (controller_start),
    .controller_mode       (controller_mode),
    .controller_done       (controller_done),
    .controller_pass       (controller_pass),
    .controller_fail_macro (controller_fail_macro),
    .controller_fail_addr  (controller_fail_addr)
  );

  // ring and peer-end banks
  logic [ENGINES_PER_TILE-1:0][BANKS-1:0]              ring_ce;
  logic [ENGINES_PER_TILE-1:0][BANKS-1:0]              ring_we;
  logic [ENGINES_PER_TILE-1:0][BANKS*BANK_ADDR_W-1:0]  ring_addr;
  logic [ENGINES_PER_TILE-1:0][BANKS*RECORD_W-1:0]     ring_wdata;
  logic [ENGINES_PER_TILE-1:0][BANKS*RECORD_W-1:0]     ring_rdata;
  logic [ENGINES_PER_TILE-1:0][BANKS*RECORD_W-1:0]     ring_bypass;
  logic [ENGINES_PER_TILE-1:0][BANKS-1:0]              peer_ce;
  logic [ENGINES_PER_TILE-1:0][BANKS-1:0]              peer_we;
  logic [ENGINES_PER_TILE-1:0][BANKS*BANK_ADDR_W-1:0]  peer_addr;
  logic [ENGINES_PER_TILE-1:0][BANKS*PEER_W-1:0]       peer_wdata;
  logic [ENGINES_PER_TILE-1:0][BANKS*PEER_W-1:0]       peer_rdata;
  logic [ENGINES_PER_TILE-1:0][BANKS*PEER_W-1:0]       peer_bypass;

  // engines
  wru_engine u_engine_0 (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .engine_id        (engine_id[0]),
    .in_lane_valid    (engine_lane_valid[0]),
    .in_start         (engine_start),
    .in_last          (engine_last),
    .in_id            (engine_row_id),
    .in_key           (engine_key),
    .in_payload       (engine_payload),
    .in_mark_valid    (engine_mark_valid[0]),
    .in_mark_spill    (engine_mark_spill),
    .in_cfg           (engine_cfg),
    .spill_base       (engine_spill_base),
    .spill_shift      (engine_spill_shift),
    .credit           (engine_credit[0]),
    .group_done       (engine_group_done[0]),
    .idle             (engine_idle[0]),
    .drop_rows        (engine_drop_rows[0]),
    .overflow         (engine_overflow[0]),
    .res_valid        (engine_res_valid[0]),
    .res_ready        (engine_res_ready[0]),
    .res_data         (engine_res_data[0]),
    .spill_up_valid   (engine_up_valid[0]),
    .spill_up_ready   (engine_up_ready[0]),
    .spill_up_kind    (engine_up_kind[0]),
    .spill_up_addr    (engine_up_addr[0]),
    .spill_up_len     (engine_up_len[0]),
    .spill_up_data    (engine_up_data[0]),
    .spill_up_last    (engine_up_last[0]),
    .spill_down_valid (engine_down_valid[0]),
    .spill_down_kind  (engine_down_kind),
    .spill_down_data  (engine_down_data),
    .spill_down_last  (engine_down_last),
    .spill_down_resp  (engine_down_resp),
    .ring_ce          (ring_ce[0]),
    .ring_we          (ring_we[0]),
    .ring_addr        (ring_addr[0]),
    .ring_wdata       (ring_wdata[0]),
    .ring_rdata       (ring_rdata[0]),
    .ring_bypass      (ring_bypass[0]),
    .peer_ce          (peer_ce[0]),
    .peer_we          (peer_we[0]),
    .peer_addr        (peer_addr[0]),
    .peer_wdata       (peer_wdata[0]),
    .peer_rdata       (peer_rdata[0]),
    .peer_bypass      (peer_bypass[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en)
  );

  wru_engine u_engine_1 (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .engine_id        (engine_id[1]),
    .in_lane_valid    (engine_lane_valid[1]),
    .in_start         (engine_start),
    .in_last          (engine_last),
    .in_id            (engine_row_id),
    .in_key           (engine_key),
    .in_payload       (engine_payload),
    .in_mark_valid    (engine_mark_valid[1]),
    .in_mark_spill    (engine_mark_spill),
    .in_cfg           (engine_cfg),
    .spill_base       (engine_spill_base),
    .spill_shift      (engine_spill_shift),
    .credit           (engine_credit[1]),
    .group_done       (engine_group_done[1]),
    .idle             (engine_idle[1]),
    .drop_rows        (engine_drop_rows[1]),
    .overflow         (engine_overflow[1]),
    .res_valid        (engine_res_valid[1]),
    .res_ready        (engine_res_ready[1]),
    .res_data         (engine_res_data[1]),
    .spill_up_valid   (engine_up_valid[1]),
    .spill_up_ready   (engine_up_ready[1]),
    .spill_up_kind    (engine_up_kind[1]),
    .spill_up_addr    (engine_up_addr[1]),
    .spill_up_len     (engine_up_len[1]),
    .spill_up_data    (engine_up_data[1]),
    .spill_up_last    (engine_up_last[1]),
    .spill_down_valid (engine_down_valid[1]),
    .spill_down_kind  (engine_down_kind),
    .spill_down_data  (engine_down_data),
    .spill_down_last  (engine_down_last),
    .spill_down_resp  (engine_down_resp),
    .ring_ce          (ring_ce[1]),
    .ring_we          (ring_we[1]),
    .ring_addr        (ring_addr[1]),
    .ring_wdata       (ring_wdata[1]),
    .ring_rdata       (ring_rdata[1]),
    .ring_bypass      (ring_bypass[1]),
    .peer_ce          (peer_ce[1]),
    .peer_we          (peer_we[1]),
    .peer_addr        (peer_addr[1]),
    .peer_wdata       (peer_wdata[1]),
    .peer_rdata       (peer_rdata[1]),
    .peer_bypass      (peer_bypass[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en)
  );

  // memory test
  logic                        collar_select;
  logic [MACROS_PER_TILE-1:0]  collar_ce;
  logic                        collar_we;
  logic [BANK_ADDR_W-1:0]      collar_addr;
  logic                        collar_value;
  logic [MACROS_PER_TILE-1:0]  collar_fail;

  wru_bist_controller u_bist (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .start         (controller_start),
    .mode          (controller_mode),
    .collar_select (collar_select),
    .collar_ce     (collar_ce),
    .collar_we     (collar_we),
    .collar_addr   (collar_addr),
    .collar_value  (collar_value),
    .collar_fail   (collar_fail),
    .done          (controller_done),
    .pass          (controller_pass),
    .fail_macro    (controller_fail_macro),
    .fail_addr     (controller_fail_addr)
  );

  // collars, numbered engine * 8 + bank, peer-end banks from 4
  wru_collar #(.WIDTH(RECORD_W)) u_collar_0 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (ring_ce[0][0]),
    .func_we     (ring_we[0][0]),
    .func_addr   (ring_addr[0][0*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (ring_wdata[0][0*RECORD_W +: RECORD_W]),
    .rdata       (ring_rdata[0][0*RECORD_W +: RECORD_W]),
    .bypass      (ring_bypass[0][0*RECORD_W +: RECORD_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[0]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[0])
  );

  wru_collar #(.WIDTH(RECORD_W)) u_collar_1 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (ring_ce[0][1]),
    .func_we     (ring_we[0][1]),
    .func_addr   (ring_addr[0][1*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (ring_wdata[0][1*RECORD_W +: RECORD_W]),
    .rdata       (ring_rdata[0][1*RECORD_W +: RECORD_W]),
    .bypass      (ring_bypass[0][1*RECORD_W +: RECORD_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[1]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[1])
  );

  wru_collar #(.WIDTH(RECORD_W)) u_collar_2 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (ring_ce[0][2]),
    .func_we     (ring_we[0][2]),
    .func_addr   (ring_addr[0][2*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (ring_wdata[0][2*RECORD_W +: RECORD_W]),
    .rdata       (ring_rdata[0][2*RECORD_W +: RECORD_W]),
    .bypass      (ring_bypass[0][2*RECORD_W +: RECORD_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[2]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[2])
  );

  wru_collar #(.WIDTH(RECORD_W)) u_collar_3 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (ring_ce[0][3]),
    .func_we     (ring_we[0][3]),
    .func_addr   (ring_addr[0][3*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (ring_wdata[0][3*RECORD_W +: RECORD_W]),
    .rdata       (ring_rdata[0][3*RECORD_W +: RECORD_W]),
    .bypass      (ring_bypass[0][3*RECORD_W +: RECORD_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[3]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[3])
  );

  wru_collar #(.WIDTH(PEER_W)) u_collar_4 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (peer_ce[0][0]),
    .func_we     (peer_we[0][0]),
    .func_addr   (peer_addr[0][0*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (peer_wdata[0][0*PEER_W +: PEER_W]),
    .rdata       (peer_rdata[0][0*PEER_W +: PEER_W]),
    .bypass      (peer_bypass[0][0*PEER_W +: PEER_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[4]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[4])
  );

  wru_collar #(.WIDTH(PEER_W)) u_collar_5 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (peer_ce[0][1]),
    .func_we     (peer_we[0][1]),
    .func_addr   (peer_addr[0][1*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (peer_wdata[0][1*PEER_W +: PEER_W]),
    .rdata       (peer_rdata[0][1*PEER_W +: PEER_W]),
    .bypass      (peer_bypass[0][1*PEER_W +: PEER_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[5]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[5])
  );

  wru_collar #(.WIDTH(PEER_W)) u_collar_6 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (peer_ce[0][2]),
    .func_we     (peer_we[0][2]),
    .func_addr   (peer_addr[0][2*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (peer_wdata[0][2*PEER_W +: PEER_W]),
    .rdata       (peer_rdata[0][2*PEER_W +: PEER_W]),
    .bypass      (peer_bypass[0][2*PEER_W +: PEER_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[6]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[6])
  );

  wru_collar #(.WIDTH(PEER_W)) u_collar_7 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (peer_ce[0][3]),
    .func_we     (peer_we[0][3]),
    .func_addr   (peer_addr[0][3*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (peer_wdata[0][3*PEER_W +: PEER_W]),
    .rdata       (peer_rdata[0][3*PEER_W +: PEER_W]),
    .bypass      (peer_bypass[0][3*PEER_W +: PEER_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[7]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[7])
  );

  wru_collar #(.WIDTH(RECORD_W)) u_collar_8 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (ring_ce[1][0]),
    .func_we     (ring_we[1][0]),
    .func_addr   (ring_addr[1][0*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (ring_wdata[1][0*RECORD_W +: RECORD_W]),
    .rdata       (ring_rdata[1][0*RECORD_W +: RECORD_W]),
    .bypass      (ring_bypass[1][0*RECORD_W +: RECORD_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[8]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[8])
  );

  wru_collar #(.WIDTH(RECORD_W)) u_collar_9 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (ring_ce[1][1]),
    .func_we     (ring_we[1][1]),
    .func_addr   (ring_addr[1][1*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (ring_wdata[1][1*RECORD_W +: RECORD_W]),
    .rdata       (ring_rdata[1][1*RECORD_W +: RECORD_W]),
    .bypass      (ring_bypass[1][1*RECORD_W +: RECORD_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[9]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[9])
  );

  wru_collar #(.WIDTH(RECORD_W)) u_collar_10 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (ring_ce[1][2]),
    .func_we     (ring_we[1][2]),
    .func_addr   (ring_addr[1][2*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (ring_wdata[1][2*RECORD_W +: RECORD_W]),
    .rdata       (ring_rdata[1][2*RECORD_W +: RECORD_W]),
    .bypass      (ring_bypass[1][2*RECORD_W +: RECORD_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[10]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[10])
  );

  wru_collar #(.WIDTH(RECORD_W)) u_collar_11 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (ring_ce[1][3]),
    .func_we     (ring_we[1][3]),
    .func_addr   (ring_addr[1][3*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (ring_wdata[1][3*RECORD_W +: RECORD_W]),
    .rdata       (ring_rdata[1][3*RECORD_W +: RECORD_W]),
    .bypass      (ring_bypass[1][3*RECORD_W +: RECORD_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[11]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[11])
  );

  wru_collar #(.WIDTH(PEER_W)) u_collar_12 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (peer_ce[1][0]),
    .func_we     (peer_we[1][0]),
    .func_addr   (peer_addr[1][0*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (peer_wdata[1][0*PEER_W +: PEER_W]),
    .rdata       (peer_rdata[1][0*PEER_W +: PEER_W]),
    .bypass      (peer_bypass[1][0*PEER_W +: PEER_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[12]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[12])
  );

  wru_collar #(.WIDTH(PEER_W)) u_collar_13 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (peer_ce[1][1]),
    .func_we     (peer_we[1][1]),
    .func_addr   (peer_addr[1][1*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (peer_wdata[1][1*PEER_W +: PEER_W]),
    .rdata       (peer_rdata[1][1*PEER_W +: PEER_W]),
    .bypass      (peer_bypass[1][1*PEER_W +: PEER_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[13]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[13])
  );

  wru_collar #(.WIDTH(PEER_W)) u_collar_14 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (peer_ce[1][2]),
    .func_we     (peer_we[1][2]),
    .func_addr   (peer_addr[1][2*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (peer_wdata[1][2*PEER_W +: PEER_W]),
    .rdata       (peer_rdata[1][2*PEER_W +: PEER_W]),
    .bypass      (peer_bypass[1][2*PEER_W +: PEER_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[14]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[14])
  );

  wru_collar #(.WIDTH(PEER_W)) u_collar_15 (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .func_ce     (peer_ce[1][3]),
    .func_we     (peer_we[1][3]),
    .func_addr   (peer_addr[1][3*BANK_ADDR_W +: BANK_ADDR_W]),
    .func_wdata  (peer_wdata[1][3*PEER_W +: PEER_W]),
    .rdata       (peer_rdata[1][3*PEER_W +: PEER_W]),
    .bypass      (peer_bypass[1][3*PEER_W +: PEER_W]),
    .bist_select (collar_select),
    .bist_ce     (collar_ce[15]),
    .bist_we     (collar_we),
    .bist_addr   (collar_addr),
    .bist_value  (collar_value),
    .bist_fail   (collar_fail[15])
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
