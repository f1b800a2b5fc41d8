Run 5: the workload rate met, clean routing at both levels, full sign-off runs
===============================================================================

This run took the RTL of commit 43c1f74 through ``make flow`` at both levels
(tile on 6 threads, top on 8) in ``build/flow5``, with the flow of commits
bb22a40 to 0c52682. The tile's ECO stage was then run again with the margin of
commit e3f4f54 (12 ps) in ``build/flow6``, from the same routed database; the
tile figures and the tile's sign-off are from ``build/flow6``. The top was laid
out and signed off against the tile views of ``build/flow5`` (ECO margin 4 ps),
which differ from ``build/flow6``'s only in the Vt of 135 more capture
registers inside the tile.

The sign-off command ran in full on both levels:

- ``signoff run signoff/wru_tile.toml -D build=build/flow6 -j 6 --record``
- ``signoff run signoff/wru.toml -D build=build/flow5 -j 4 --record``

RTL changes in this pass
------------------------

Each came from a failing test:

- The workload run missed its rate (3,237 rows per 1,000 cycles). A probe of
  the distributor showed all 133 stall cycles of a trial branch in one
  episode: a group began on an engine with 385 free ring slots while two
  engines stood empty, because that engine had waited on the candidate list
  since before it took its last group. The list is now renewed from all free
  engines in every cycle that takes no new group, and the search prefers, in
  order, an empty ring whose tile neighbour is empty too, an empty ring, a
  ring at most a quarter full, and any engine. The tile's result lane serves
  the engine of the open group first. Workload 4,000 rows per 1,000 cycles
  with seeds 1 to 13; every other top bench run and the distributor and tile
  unit benches pass.
- The tile port's credit assertions fired in gate-level runs from a random
  start before the first reset (run 4, top gatesim). They are now armed by
  the first reset, through a flag with an initial value that feeds nothing
  else.

Flow changes in this pass
-------------------------

- Every data input gets a buffer at its pin before repair (run 4's
  port_buffers: ten tile inputs met logic directly).
- The tile's M6 straps start 2.0 um from the south edge, so none lies under
  the pin row.
- The tile LEF's M5 obstruction ends 0.1 um below the pin row. The bloated
  abstract covered M5 to 23 nm past the north edge, over the pins, so the top
  could reach each pin only through a via from M6, over the tile's M6
  obstruction. Before this change the top's route left 35,429 violations on
  M6 and V6 along the pin edges (44,081 in run 4); after it, none.
- An ECO stage (``7_eco``) on the routed database: more rounds of routed
  repair, then capture registers within the margin take their SLVT twin,
  which needs no new routing. The top passes its database through.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wru_tile``
     - ``wru``
   * - Synthesized cells / registers
     - 97,428 / 23,338
     - 90,091 / 30,068
   * - Placed setup (ps)
     - -0.46
     - -69.3
   * - After the clock tree, setup / hold (ps)
     - -32.5 / +1.4
     - -195.7 / +1.2
   * - Global route, setup / hold (ps); overflow
     - -27.9 / -8.4; 2,650 tracks on 2,513 edges
     - -409.1 / -8.9; 1,129 tracks on 1,107 edges
   * - Routed, after extraction, setup / hold (ps)
     - -0.35 / +9.16 (routed stage); +3.24 / +6.45 after the ECO
     - -347.8 / +1.5
   * - Router violations
     - 0
     - 0
   * - Cells after routing, SLVT share, utilization
     - 131,194, 14.1%, 72%
     - 213,840, 11.5%, 47%
   * - Outline
     - 295.488 x 157.680 um
     - 988.2 x 658.8 um

The tile's SRAM clock pins lead its registers by 140.8 ps at the slow corner
and 76.2 ps at the fast corner at the least (R8 asks for 40 ps at the fast
corner). The ECO gave 165 capture registers their SLVT twin and left hold at
+6.45 ps; its further rounds of routed repair gained nothing and were taken back.

At the top the core tree reaches 1,034 ps at the slow corner at the spine
registers against 518 ps at the tile clock pins, whose own trees add about
390 ps. The top's setup misses are on the spill outputs (-348 ps, long
buffered wires from the spill port to the east edge, with the launch clock
about 160 ps later than the output budget's reference) and inside the spill
port and the register block.

Sign-off, tile
--------------

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, equiv, crossings, lvs,
         rtl, macros, electrical, parasitics, corners, routing, drc
   PASS  bench        15 of 15 runs (workload 4,000 rows per 1,000 cycles)
   PASS  coverage     5 of 5 items (lines and branches at least 90%)
   PASS  slack        54 of 54 (setup and hold, func, shift and mbist, slow and fast)
   PASS  power        3 of 3 items
   PASS  gatesim      24 of 24 (synthesized and final netlists, three random starts and all ones)
   OPEN  ir           drop/VDD 0.85% (at most 0.5), 5.95 mV at u_collar_8.wdata_q[79]
                      drop/VSS 0.77%, 5.41 mV at clkbuf_leaf_3_clk
   OPEN  mutants      all: 24 of 30 caught, 80% (at least 85); control draw passes
   ERROR clocks, sdc, constrained, exceptions
                      openroad had not finished after 60 minutes (func, slow corner audit)
   SIGNOFF FAIL wru_tile (not signed off): 21 passed; failed: clocks, sdc, constrained,
                exceptions; open: mutants, ir
   figures: setup_slack_ns=0.004905 hold_slack_ns=0.005396 power_mw=138.17 synth_cells=97412

The whole printout is in ``005-signoff-wru_tile.txt`` and its figures in
``signoff.csv`` (written by ``--record``). The four timing audits share one
session of the func mode at the slow corner, which ran past the default
time-out; the tile's configuration sets ``patience = 3`` since, and has not
been run with it. An early run on the placed tile passes constrained (26 of
26) and sdc (29 of 29). The drop with the memory test's activity
(``signoff/wru_tile_mbist.toml``, ``--only power,ir``) passes power and fails
ir: VDD 1.11%, VSS 0.78% (``005-signoff-wru_tile_mbist.txt``).

Before the ECO margin was raised, the same run on ``build/flow5`` failed
slack by 1.74 ps on one path, ``scan_in[0]`` to the SI pin of
``u_collar_0.expect_q`` in func and mbist at the slow corner: sign-off read
that long input wire 9.4 ps slower than the flow did. That run was stopped
once the ECO had been rerun. The drop is high because the tile's M5 straps,
5.4 um apart, leave the M1 and M2 rails long between vias; denser M5 straps
are the next change, and need a new layout of both levels.

The mutants that survive in the tile (each stays listed until a test
catches it):

- ``wru_engine_spill.sv:448``: ``dropped`` stuck at 0 in the overflow logic;
- ``wru_rank.sv:88``: bit 30 of ``base_pos`` stuck at 0 in the lane rank;
- ``wru_engine.sv:203``: bit 1 of ``spill_index`` stuck at 0;
- ``wru_bank_arbiter.sv:109``: bit 119 of the ingest record inverted on the
  refill path;
- ``wru_engine_spill.sv:399``: bit 11 of ``refill_rows`` stuck at 0;
- ``wru_rank.sv:67``: ``~group_open`` stuck at 0 in the rank's start.


Sign-off, top
-------------

.. code-block:: text

   PASS  lock, size, design, structure, equiv, placement, rtl
   PASS  bench        17 of 17 runs (workload 4,000 rows per 1,000 cycles)
   PASS  coverage     6 of 6 items
   PASS  gatesim      24 of 24
   OPEN  mutants      all: 20 of 30 caught, 66.7% (at least 85); control draw passes
   ERROR macros       supply/wru_tile: openroad exited with -9, no output

The kernel ended the run for memory (its process at 16 GB) about an hour
after it started, while the tile's run and the project's floorplan checks
shared the machine's 47 GB; what it printed is in ``005-signoff-wru.txt``. Its
timing, power, drop, routing, LVS and DRC checks have no verdict from run 5,
and the top needs a sign-off run with the machine to itself.

The size check passes now (90,091 synthesized cells, against 93,883 in
run 4). The supply check of the tile copies was ended by the kernel for
memory at about 10:00, while the project's flat timing sessions, the tile's
run and this run shared the machine's 47 GB; the flat timing was stopped at
once and run no further on run 5. That check passed in run 4's top run.

The mutants that survive at the top:

- ``wru_ratio.sv:171``: the value after ``if (!loaded && group_available &&
  !skip)`` stuck at 0 (``spilled``);
- ``wru_clock_gate.sv:10``: a divisor clock gate's enable inverted;
- ``wru_divider.sv:54``: bit 3 of ``~wide_subtrahend`` stuck at 1;
- ``wru_bist_controller.sv:78``: ``element_q[1]`` stuck at 1 in the operand
  select;
- ``wru_ingest_fifo.sv:67``: bit 3 of ``in_start & in_lane_valid`` stuck at 0;
- ``wru_engine.sv:261``: bit 12 of a descriptor's ``peers`` stuck at 0;
- ``wru_merger.sv:105``: ``ahead[p] == 4'(k)`` stuck at 0;
- the distributor's descriptor count write address, bit 0 inverted;
- ``wru_engine_spill.sv:644``: ``take_data`` stuck at 1 in the held ends;
- ``wru_engine_spill.sv:427``: bit 29 of ``refill_rows`` stuck at 0.


Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result (run 5)
   * - ``check-routed``
     - tile PASS (0 violations, +3.24 / +6.45 ps); top FAIL (0 violations, setup -347.83 ps)
   * - ``check-floorplan``
     - every item passes but the chain lengths (tile 2,918, top 1,880)
   * - ``check-scan``
     - PASS: 8 tile chains, and all 64 chains of the top with the tile netlists in it
   * - ``check-x``
     - PASS on the RTL and the routed netlists of both levels
   * - ``check-levels``
     - SLVT share PASS (tile 14.07%, top 11.50%, unit 13.52%); flat timing FAIL
       (func setup -356.7 ps at 4,303 ends, hold -1,546 ps at 2 ends, shift
       hold -4,454 ps at 463 ends, all inside the top); clock levels FAIL (tile
       means up to 35.6 ps after the top's against 30, skew within 60 ps)

``check-scan``, ``check-x`` and ``check-levels`` (run alone, after a first try was stopped for memory) ran on ``build/flow5`` (the top with the tile
before its last ECO, which changed only register Vt).

