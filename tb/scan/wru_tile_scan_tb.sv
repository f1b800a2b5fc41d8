`timescale 1ns / 1ps

module wru_tile_scan_tb;
  import wru_pkg::*;

  logic clk = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  wru_tile u_dut (
    .clk               (clk),
    .rst_n             (1'b0),
    .dist_valid        (1'b0),
    .dist_lane_valid   ('0),
    .dist_start        ('0),
    .dist_last         ('0),
    .dist_engine       ('0),
    .dist_id           ('0),
    .dist_key          ('0),
    .dist_payload      ('0),
    .dist_mark_valid   (1'b0),
    .dist_mark_spill   (1'b0),
    .dist_mark_engine  ('0),
    .dist_credit       (),
    .dist_group_done   (),
    .dist_idle         (),
    .cfg_tile          ('0),
    .cfg_query         ('0),
    .cfg_spill_base    ('0),
    .cfg_spill_shift   ('0),
    .merge_valid       (),
    .merge_data        (),
    .merge_credit      (1'b0),
    .spill_up_valid    (),
    .spill_up_kind     (),
    .spill_up_engine   (),
    .spill_up_addr     (),
    .spill_up_len      (),
    .spill_up_data     (),
    .spill_up_last     (),
    .spill_up_credit   (1'b0),
    .spill_down_valid  (1'b0),
    .spill_down_kind   (1'b0),
    .spill_down_engine ('0),
    .spill_down_data   ('0),
    .spill_down_last   (1'b0),
    .spill_down_resp   ('0),
    .spill_drop_rows   (),
    .spill_overflow    (),
    .bist_start        (1'b0),
    .bist_mode         (1'b0),
    .bist_done         (),
    .bist_pass         (),
    .bist_fail_macro   (),
    .bist_fail_addr    (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  scan_shifter #(
    .CHAINS (TILE_SCAN_CHAINS)
  ) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
