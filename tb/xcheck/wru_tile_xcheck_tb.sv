`timescale 1ns / 1ps

module wru_tile_xcheck_tb;
  import wru_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 48;
  localparam int OUTPUTS = 11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [ENGINES_PER_TILE*CREDIT_W-1:0] dist_credit;
  logic [ENGINES_PER_TILE-1:0]          dist_group_done;
  logic                                 dist_idle;
  logic                                 merge_valid;
  logic                                 spill_up_valid;
  logic [ENGINES_PER_TILE*CREDIT_W-1:0] spill_drop_rows;
  logic [ENGINES_PER_TILE-1:0]          spill_overflow;
  logic                                 bist_done;
  logic                                 bist_pass;
  logic [MACRO_INDEX_W-1:0]             bist_fail_macro;
  logic [BIST_ADDR_W-1:0]               bist_fail_addr;

  always #5 clk = ~clk;

  // idle inputs at fixed values
  wru_tile u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .dist_credit       (dist_credit),
    .dist_group_done   (dist_group_done),
    .dist_idle         (dist_idle),
    .cfg_tile          ('0),
    .cfg_query         ('0),
    .cfg_spill_base    ('0),
    .cfg_spill_shift   ('0),
    .merge_valid       (merge_valid),
    .merge_data        (),
    .merge_credit      (1'b0),
    .spill_up_valid    (spill_up_valid),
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
    .spill_drop_rows   (spill_drop_rows),
    .spill_overflow    (spill_overflow),
    .bist_start        (1'b0),
    .bist_mode         (1'b0),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail_macro   (bist_fail_macro),
    .bist_fail_addr    (bist_fail_addr),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          ()
  );

  string names[OUTPUTS] = '{"dist_credit", "dist_group_done", "dist_idle", "merge_valid", "spill_up_valid",
                            "spill_drop_rows", "spill_overflow", "bist_done", "bist_pass", "bist_fail_macro",
                            "bist_fail_addr"};
  int unknown[OUTPUTS];
  int first_unknown[OUTPUTS];

  function automatic logic [OUTPUTS-1:0] unknown_now();
    return {$isunknown(bist_fail_addr), $isunknown(bist_fail_macro), $isunknown(bist_pass), $isunknown(bist_done),
            $isunknown(spill_overflow), $isunknown(spill_drop_rows), $isunknown(spill_up_valid),
            $isunknown(merge_valid), $isunknown(dist_idle), $isunknown(dist_group_done), $isunknown(dist_credit)};
  endfunction

  initial begin
    int failed;
    int unknown_at_start;
    failed = 0;

    // from an all-X start, so every register output should be unknown
    // before the first edge
    #1;
    unknown_at_start = $countones(unknown_now());
    $display("%0d of %0d control outputs unknown before the reset takes effect", unknown_at_start, OUTPUTS);
    if (unknown_at_start == 0) begin
      $display("the start state is not unknown: FAIL");
      failed++;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      logic [OUTPUTS-1:0] now;
      @(negedge clk);
      now = unknown_now();
      for (int index = 0; index < OUTPUTS; index++) begin
        if (now[index]) begin
          if (unknown[index] == 0) first_unknown[index] = cycle;
          unknown[index]++;
        end
      end
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("%s known in all %0d cycles after reset: ok", names[index], RUN_CYCLES);
      end else begin
        $display("%s X or Z in %0d of %0d cycles after reset, first in cycle %0d: FAIL", names[index],
                 unknown[index], RUN_CYCLES, first_unknown[index]);
        failed++;
      end
    end
    if (failed == 0) $display("x check: %0d control outputs known after reset", OUTPUTS);
    else $error("x check: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    $finish;
  end

endmodule
