module wru_divider
  import wru_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  output logic                issue_ready,
  input  logic                issue,
  input  logic [31:0]         issue_remainder,
  input  logic [31:0]         issue_dividend,
  input  logic [31:0]         issue_divisor,

  output logic                done,
  output logic [31:0]         quotient,
  output logic [NTILE_W-1:0]  remainder,
  input  logic                pop,
  output logic                busy
);

  // Twelve serial units, each taking one quotient bit a cycle for 32 cycles,
  // are issued and read in turn, so quotients leave in issue order. Twelve
  // units give one quotient in about three cycles, the rate of a group whose
  // rows all differ.
  localparam int UNITS = 12;
  localparam int UNIT_W = $clog2(UNITS);

  // A group longer than a spill half (2^24 rows at most) is dropped before it
  // reaches the divider, so every divisor fits in 25 bits and every remainder
  // in 24.
  localparam int DIVISOR_W = SPILL_SHIFT_MAX - 5;
  localparam int REMAINDER_W = DIVISOR_W - 1;
  localparam int LOW_W = 9;
  localparam int MID_W = 8;
  localparam int HIGH_W = DIVISOR_W - LOW_W - MID_W;

  logic [UNIT_W-1:0]       issue_unit;
  logic [UNIT_W-1:0]       pop_unit;
  logic [UNITS-1:0]        running;
  logic [UNITS-1:0]        holding;
  logic [UNITS-1:0]        finishing;
  logic [REMAINDER_W-1:0]  unit_remainder [UNITS];
  logic [31:0]             unit_shift [UNITS];

  // units are issued and freed in the same order, so a count of those in
  // use tells whether the next one is free
  logic [UNIT_W:0] in_use;

  assign issue_ready = in_use != (UNIT_W+1)'(UNITS);
  assign done = holding[pop_unit];
  assign quotient = unit_shift[pop_unit];
  assign remainder = unit_remainder[pop_unit][NTILE_W-1:0];
  assign busy = (|running) | (|holding);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_unit <= '0;
      pop_unit <= '0;
      in_use <= '0;
      running <= '0;
      holding <= '0;
    end else begin
      in_use <= in_use + (UNIT_W+1)'(issue) - (UNIT_W+1)'(pop);
      running <= running & ~finishing;
      holding <= holding | finishing;
      if (issue) begin
        running[issue_unit] <= 1'b1;
        issue_unit <= (issue_unit == UNIT_W'(UNITS - 1)) ? '0 : issue_unit + 1'b1;
      end
      if (pop) begin
        holding[pop_unit] <= 1'b0;
        pop_unit <= (pop_unit == UNIT_W'(UNITS - 1)) ? '0 : pop_unit + 1'b1;
      end
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : unit
    logic                    load;
    logic                    step_clk;
    logic                    divisor_clk;
    logic [4:0]              count;
    logic [DIVISOR_W-1:0]    divisor;
    logic [REMAINDER_W-1:0]  partial;
    logic [31:0]             shift;
    logic [DIVISOR_W-1:0]    trial;
    logic [LOW_W:0]          low;
    logic [MID_W:0]          mid_plain;
    logic [MID_W:0]          mid_borrow;
    logic [HIGH_W:0]         high_plain;
    logic [HIGH_W:0]         high_borrow;
    logic [MID_W:0]          mid;
    logic [HIGH_W:0]         high;

    assign load = issue & (issue_unit == UNIT_W'(u));
    assign finishing[u] = running[u] & (count == 5'd0);

    // restoring step, with the trial subtraction split in three carry-select
    // blocks to keep the borrow chain short
    assign trial = {partial, shift[31]};
    assign low = {1'b0, trial[LOW_W-1:0]} - {1'b0, divisor[LOW_W-1:0]};
    assign mid_plain = {1'b0, trial[LOW_W +: MID_W]} - {1'b0, divisor[LOW_W +: MID_W]};
    assign mid_borrow = {1'b0, trial[LOW_W +: MID_W]} + {1'b1, ~divisor[LOW_W +: MID_W]};
    assign high_plain = {1'b0, trial[DIVISOR_W-1 -: HIGH_W]} - {1'b0, divisor[DIVISOR_W-1 -: HIGH_W]};
    assign high_borrow = {1'b0, trial[DIVISOR_W-1 -: HIGH_W]} + {1'b1, ~divisor[DIVISOR_W-1 -: HIGH_W]};
    assign mid = low[LOW_W] ? mid_borrow : mid_plain;
    assign high = mid[MID_W] ? high_borrow : high_plain;

    wru_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (load | running[u] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (step_clk)
    );

    wru_clock_gate u_divisor_gate (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .gclk        (divisor_clk)
    );

    always_ff @(posedge divisor_clk) begin
      divisor <= issue_divisor[DIVISOR_W-1:0];
    end

    always_ff @(posedge step_clk) begin
      if (load) begin
        count <= 5'd31;
        partial <= issue_remainder[REMAINDER_W-1:0];
        shift <= issue_dividend;
      end else begin
        count <= count - 5'd1;
        shift <= {shift[30:0], ~high[HIGH_W]};
        if (!high[HIGH_W]) begin
          partial <= {high[HIGH_W-2:0], mid[MID_W-1:0], low[LOW_W-1:0]};
        end else begin
          partial <= trial[REMAINDER_W-1:0];
        end
      end
    end

    assign unit_remainder[u] = partial;
    assign unit_shift[u] = shift;
  end

endmodule
