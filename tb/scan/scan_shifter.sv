module scan_shifter #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // room between the phases, long enough that no two walking bits of the
  // chains share a cycle
  localparam int GAP = CHAINS + 16;
  localparam int RANDOM_CYCLES = 256;

  int port[CHAINS];
  int length[CHAINS];
  logic inversion[CHAINS];
  int trace[CHAINS];
  int longest;

  // expected chains
  initial begin
    string path;
    int file;
    int fields;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      fields = $fscanf(file, "%d %d %d %d\n", port[chain], length[chain], inverted, trace[chain]);
      if (fields != 4) $fatal(1, "%s: no line for chain %0d", path, chain);
      inversion[chain] = inverted[0];
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(file);
  end

  // stimulus and capture
  logic stimulus[CHAINS][$];
  logic seen[CHAINS][$];
  int flush;
  int walking_one;
  int walking_zero;
  int cycles;

  function automatic logic input_bit(int chain, int cycle);
    if (cycle < walking_one + GAP) return cycle == walking_one + chain;
    if (cycle < walking_zero + GAP) return cycle != walking_zero + chain;
    if (cycle < walking_zero + GAP + RANDOM_CYCLES) return 1'($urandom);
    return 1'b0;
  endfunction

  initial begin
    scan_in = '0;
    #1;
    flush = longest + 8;
    walking_one = flush;
    walking_zero = walking_one + GAP + flush;
    cycles = walking_zero + GAP + RANDOM_CYCLES + flush;
    void'($urandom(32'h5ca9_0001));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[chain].push_back(input_bit(chain, cycle));
        scan_in[chain] = stimulus[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
    end
    report();
    $finish;
  end

  // a bit shifted in at cycle t is seen after the edge of cycle t + length - 1,
  // so a walking bit is seen where the output first leaves its flush value
  function automatic int delay(int chain, int inject);
    for (int cycle = inject; cycle < cycles; cycle++) begin
      if (!$isunknown(seen[chain][cycle]) && seen[chain][cycle] !== seen[chain][inject - 1]) return cycle - inject + 1;
    end
    return -1;
  endfunction

  function automatic string walk(int chain, int inject, int cycles_seen);
    if (cycles_seen < 0) return "never seen";
    return $sformatf("after %0d%s", cycles_seen,
                     seen[chain][inject + cycles_seen - 1] !== stimulus[chain][inject] ? " inverted" : "");
  endfunction

  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int one_delay = delay(chain, walking_one + chain);
      int zero_delay = delay(chain, walking_zero + chain);
      logic one_inverted = one_delay > 0 && seen[chain][walking_one + chain + one_delay - 1] !== 1'b1;
      logic zero_inverted = zero_delay > 0 && seen[chain][walking_zero + chain + zero_delay - 1] !== 1'b0;
      int wrong = 0;
      int compared = 0;
      string trace_text;
      bit ok;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        compared++;
        if (seen[chain][cycle] !== (stimulus[chain][cycle - length[chain] + 1] ^ inversion[chain])) wrong++;
      end
      if (trace[chain] == 0) trace_text = "trace ok";
      else if (trace[chain] < 0) trace_text = "trace broken";
      else trace_text = $sformatf("trace differs at flop %0d", trace[chain]);
      ok = trace[chain] == 0 && one_delay == length[chain] && zero_delay == length[chain]
        && one_inverted == inversion[chain] && zero_inverted == inversion[chain] && wrong == 0;
      $display("chain %0d: %0d flops, %s, %s, walking one %s, walking zero %s, %0d of %0d bits wrong: %s",
               port[chain], length[chain], inversion[chain] ? "inverting" : "not inverting", trace_text,
               walk(chain, walking_one + chain, one_delay), walk(chain, walking_zero + chain, zero_delay),
               wrong, compared, ok ? "ok" : "FAIL");
      if (!ok) failed++;
    end
    if (failed == 0) $display("scan shift: %0d chains pass", CHAINS);
    else $error("scan shift: %0d of %0d chains fail", failed, CHAINS);
  endtask

endmodule
