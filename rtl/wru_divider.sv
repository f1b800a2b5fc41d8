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

  // Twelve serial units, each taking two quotient bits a cycle for 16
  // cycles, are issued and read in turn, so quotients leave in issue order.
  // Twelve units give three quotients in four cycles, enough for a long group
  // whose rows are mostly distinct to leave at close to one row a cycle.
  localparam int UNITS = 12;
  localparam int UNIT_W = $clog2(UNITS);

  // A group longer than a spill half (2^24 rows at most) is dropped before it
  // reaches the divider, so every divisor fits in 25 bits and every remainder
  // in 24.
  localparam int DIVISOR_W = SPILL_SHIFT_MAX - 5;
  localparam int REMAINDER_W = DIVISOR_W - 1;
  localparam int TRIAL_W = DIVISOR_W + 1;
  localparam int BLOCK_W = 4;
  localparam int BLOCKS = (TRIAL_W + BLOCK_W - 1) / BLOCK_W;
  localparam int WIDE_W = BLOCKS * BLOCK_W;

  // trial subtraction in carry-select blocks to keep the borrow chain short;
  // the top bit is the borrow
  function automatic logic [WIDE_W:0] difference(input logic [TRIAL_W-1:0] minuend,
                                                 input logic [TRIAL_W-1:0] subtrahend);
    logic [WIDE_W-1:0]         wide_minuend;
    logic [WIDE_W-1:0]         wide_subtrahend;
    logic [WIDE_W-1:0]         result;
    logic [BLOCK_W:0]          plain;
    logic [BLOCK_W:0]          borrowed;
    logic [BLOCK_W:0]          block;
    logic                      borrow;
    wide_minuend = WIDE_W'(minuend);
    wide_subtrahend = WIDE_W'(subtrahend);
    borrow = 1'b0;
    for (int k = 0; k < BLOCKS; k++) begin
      plain = {1'b0, wide_minuend[k*BLOCK_W +: BLOCK_W]} - {1'b0, wide_subtrahend[k*BLOCK_W +: BLOCK_W]};
      borrowed = {1'b0, wide_minuend[k*BLOCK_W +: BLOCK_W]} + {1'b1, ~wide_subtrahend[k*BLOCK_W +: BLOCK_W]};
      block = borrow ? borrowed : plain;
      result[k*BLOCK_W +: BLOCK_W] = block[BLOCK_W-1:0];
      borrow = block[BLOCK_W];
    end
    return {borrow, result};
  endfunction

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
    logic [3:0]              count;
    logic [DIVISOR_W-1:0]    divisor;
    logic [TRIAL_W-1:0]      divisor_triple;
    logic [REMAINDER_W-1:0]  partial;
    logic [31:0]             shift;
    logic [TRIAL_W-1:0]      trial;
    logic [WIDE_W:0]         less_one;
    logic [WIDE_W:0]         less_two;
    logic [WIDE_W:0]         less_three;
    logic                    choose_three;
    logic                    choose_two;
    logic                    choose_one;
    logic                    choose_none;
    logic [1:0]              digit;
    logic [REMAINDER_W-1:0]  rest;

    assign load = issue & (issue_unit == UNIT_W'(u));
    assign finishing[u] = running[u] & (count == 4'd0);

    // radix-4 restoring step against one, two and three times the divisor;
    // the partial remainder stays below the divisor, so the trial is below
    // four times it, and a divisor of at most 2^24 keeps both in 26 bits
    assign trial = TRIAL_W'({partial, shift[31:30]});
    assign less_one = difference(trial, TRIAL_W'(divisor));
    assign less_two = difference(trial, TRIAL_W'({divisor, 1'b0}));
    assign less_three = difference(trial, divisor_triple);

    // The borrows are ordered (a trial below two divisors is below three),
    // so each choice needs only two of them.
    assign choose_three = ~less_three[WIDE_W];
    assign choose_two = less_three[WIDE_W] & ~less_two[WIDE_W];
    assign choose_one = less_two[WIDE_W] & ~less_one[WIDE_W];
    assign choose_none = less_one[WIDE_W];
    assign digit = {~less_two[WIDE_W], choose_three | choose_one};
    assign rest = ({REMAINDER_W{choose_three}} & less_three[REMAINDER_W-1:0])
                | ({REMAINDER_W{choose_two}} & less_two[REMAINDER_W-1:0])
                | ({REMAINDER_W{choose_one}} & less_one[REMAINDER_W-1:0])
                | ({REMAINDER_W{choose_none}} & trial[REMAINDER_W-1:0]);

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
      divisor_triple <= TRIAL_W'(issue_divisor[DIVISOR_W-1:0]) + TRIAL_W'({issue_divisor[DIVISOR_W-1:0], 1'b0});
    end

    // The step clock runs only for a load or a step, so the running flag
    // tells them apart and the issue decision stays off the data inputs.
    always_ff @(posedge step_clk) begin
      if (!running[u]) begin
        count <= 4'd15;
        partial <= issue_remainder[REMAINDER_W-1:0];
        shift <= issue_dividend;
      end else begin
        count <= count - 4'd1;
        shift <= {shift[29:0], digit};
        partial <= rest;
      end
    end

    assign unit_remainder[u] = partial;
    assign unit_shift[u] = shift;
  end

endmodule
