module wru_tile_bist_tb;
  import wru_pkg::*;

  localparam int TIMEOUT_CYCLES = 20000;

  // start and done each pass a port register, so the last result stays
  // visible for three cycles after the start pulse
  localparam int START_TO_CLEAR = 3;

  realtime period_ns = 0.7407;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;

  logic                                    bist_start = 1'b0;
  logic                                    bist_mode = 1'b0;
  logic                                    bist_done;
  logic                                    bist_pass;
  logic [MACRO_INDEX_W-1:0]                bist_fail_macro;
  logic [BIST_ADDR_W-1:0]                  bist_fail_addr;

  logic [ENGINES_PER_TILE*CREDIT_W-1:0]    dist_credit;
  logic [ENGINES_PER_TILE-1:0]             dist_group_done;
  logic                                    dist_idle;
  logic                                    merge_valid;
  logic [RESULT_W-1:0]                     merge_data;
  logic                                    spill_up_valid;
  logic [1:0]                              spill_up_kind;
  logic [ENGINE_W-1:0]                     spill_up_engine;
  logic [SPILL_ADDR_W-1:0]                 spill_up_addr;
  logic [SPILL_LEN_W-1:0]                  spill_up_len;
  logic [SPILL_DATA_W-1:0]                 spill_up_data;
  logic                                    spill_up_last;
  logic [ENGINES_PER_TILE*CREDIT_W-1:0]    spill_drop_rows;
  logic [ENGINES_PER_TILE-1:0]             spill_overflow;
  logic [TILE_SCAN_CHAINS-1:0]             scan_out;

  wru_tile dut (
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
    .cfg_tile          (3'd2),
    .cfg_query         ('0),
    .cfg_spill_base    ('0),
    .cfg_spill_shift   (5'd20),
    .merge_valid       (merge_valid),
    .merge_data        (merge_data),
    .merge_credit      (1'b0),
    .spill_up_valid    (spill_up_valid),
    .spill_up_kind     (spill_up_kind),
    .spill_up_engine   (spill_up_engine),
    .spill_up_addr     (spill_up_addr),
    .spill_up_len      (spill_up_len),
    .spill_up_data     (spill_up_data),
    .spill_up_last     (spill_up_last),
    .spill_up_credit   (1'b0),
    .spill_down_valid  (1'b0),
    .spill_down_kind   (1'b0),
    .spill_down_engine ('0),
    .spill_down_data   ('0),
    .spill_down_last   (1'b0),
    .spill_down_resp   ('0),
    .spill_drop_rows   (spill_drop_rows),
    .spill_overflow    (spill_overflow),
    .bist_start        (bist_start),
    .bist_mode         (bist_mode),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail_macro   (bist_fail_macro),
    .bist_fail_addr    (bist_fail_addr),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s", what);
    end
  endtask

  // one test from the start pulse to done; gives the cycles in between
  task automatic run_test(input bit mode, output int cycles);
    @(negedge clk);
    bist_start <= 1'b1;
    bist_mode <= mode;
    @(negedge clk);
    bist_start <= 1'b0;
    cycles = 1;
    repeat (START_TO_CLEAR) @(negedge clk);
    cycles += START_TO_CLEAR;
    check(bist_done === 1'b0, "done not cleared by start");
    while (bist_done !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    check(bist_done === 1'b1, $sformatf("no done in mode %0d", mode));
  endtask

  task automatic expect_pass(input bit mode, input int limit);
    int cycles;
    run_test(mode, cycles);
    $display("mode %0d: %0d cycles, pass %b", mode, cycles, bist_pass);
    check(bist_pass === 1'b1, $sformatf("mode %0d failed on a clean array", mode));
    check(bist_fail_macro === '0 && bist_fail_addr === '0, "failure fields not cleared");
    check(cycles <= limit, $sformatf("mode %0d took %0d cycles", mode, cycles));
  endtask

  task automatic expect_fault(input bit mode, input string first, input int unsigned address,
                              input int unsigned bit_index, input bit stuck_value,
                              input int macro, input int fail_address);
    int cycles;
    wru_sim_fault::enable = 1'b1;
    wru_sim_fault::path_part_first = first;
    wru_sim_fault::path_part_second = "u_macro";
    wru_sim_fault::address = address;
    wru_sim_fault::bit_index = bit_index;
    wru_sim_fault::stuck_value = stuck_value;
    run_test(mode, cycles);
    wru_sim_fault::enable = 1'b0;
    $display("mode %0d, %s word %0d bit %0d stuck at %0d: pass %b, macro %0d, address %0d",
             mode, first, address, bit_index, stuck_value, bist_pass, bist_fail_macro, bist_fail_addr);
    check(bist_pass === 1'b0, "fault not detected");
    check(bist_fail_macro === MACRO_INDEX_W'(macro), $sformatf("failing macro %0d, expected %0d", bist_fail_macro, macro));
    check(bist_fail_addr === BIST_ADDR_W'(fail_address), $sformatf("failing address %0d, expected %0d", bist_fail_addr, fail_address));
  endtask

  initial begin
    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);
    check(bist_done === 1'b0 && bist_pass === 1'b0, "memory test status not cleared by reset");

    // clean arrays, both session modes
    expect_pass(1'b0, 2700);
    expect_pass(1'b1, 10500);

    // stuck-at-1 found by the first r0, in a ring bank and in a peer-end bank
    expect_fault(1'b0, "u_collar_5.", 58, 7, 1'b1, 5, 58);
    expect_fault(1'b1, "u_collar_13.", 200, 31, 1'b1, 13, 200);
    expect_fault(1'b1, "u_collar_2.", 255, 127, 1'b1, 2, 255);

    // stuck-at-0 found by the first r1; collars 1 and 10 to 15 fail in the
    // same cycle in mode 0, and the lowest is reported
    expect_fault(1'b0, "u_collar_1", 17, 3, 1'b0, 1, 17);
    expect_fault(1'b1, "u_collar_1", 17, 3, 1'b0, 1, 17);

    // status is cleared by the next start
    expect_pass(1'b0, 2700);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(period_ns * 100000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
