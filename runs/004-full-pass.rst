Run 4: both levels to GDS on the frozen RTL, and the sign-off runs
=================================================================

This run took the RTL of commit da8b8a1 through ``make flow`` at both levels
(tile on 6 threads, top on 8) and ran the sign-off command on both: in full on
the tile (``signoff run signoff/wru_tile.toml -D build=build/flow3 -j 6``) and
on every group but the DRC deck at the top (``--only
function,logic,timing,layout,project,lvs -j 4``). The DRC deck was left out at
the top because its detailed route does not close and the deck is most of a
top's run time; it ran on the tile.

RTL changes in this pass
------------------------

Each came from a report or a failing test:

- The engine read the banks one row at a time and its serial divider gave
  0.375 quotients a cycle, so an engine emitted 0.35 to 0.67 rows a cycle on
  long groups. Whole-chunk pipelined reads and a radix-4 divider raise that to
  0.88 to 1.0 (0.67 where every row needs a quotient), checked by the engine
  bench's new long test.
- The placed top missed setup by 200 to 260 ps on the spill port's ready
  inputs and the summed counts. Register slices on the AXI4 inputs, a
  distributor whose checks are registered a cycle ahead and registered counts
  brought the placed top to -35 to -96 ps over several runs.
- The registered distributor cost one-row groups a quarter of their slots
  (3,000 rows per 1,000 cycles); its eligibility now comes from the next
  cycle's counts, and one-row groups are back at 4,000.
- The result loop took 8 cycles for 6 credits; the merger now pops on arrival
  and the tile grants on the returning credit, so a tile sends one result a
  cycle (workload 2,984 to 3,237).
- The rank stage's packing loop came out of Yosys with a negative part-select
  offset that Verilator computes wrongly, which broke every mutant run; it now
  uses constant slot indices.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wru_tile``
     - ``wru``
   * - Synthesized cells / registers
     - 97,363 / 23,335
     - 93,883 / 30,008
   * - Placed setup (ps)
     - +13.5
     - -141.4
   * - Routed setup / hold after extraction (ps)
     - +13.4 / +4.4
     - -469.2 / +0.7
   * - Router violations
     - 0
     - 44,081
   * - Cells after routing, SLVT share
     - 123,315, 15.2%
     - 213,807, 19.3%
   * - Outline
     - 295.5 x 157.7 um
     - 988.2 x 658.8 um, spine 333 um

The tile's SRAM clock pins lead its registers by 113 ps at the slow corner
and 54 ps at the fast corner at the least. At the top the core tree reaches
about 1 ns at the slow corner and ``reg_clk`` took 29 balance stages; the hold
repair then added about 56,000 buffers over the clock tree and global route
stages, on input ports (row bus into the distributor, spill read data), on
cross-domain paths and on scan links. The top's route still fails along the
tile pin edges:

.. code-block:: text

   Violations left: 15630 Short on M6, 12616 Lef58EolKeepOut on M6, 7608 Metal Spacing on M6,
   4203 Cut Spacing on V6, 3130 Lef58SpacingEndOfLine on M6, 687 Short on M5, 72 DeadEnd
     99 at ( 241.91 164.10 ) - ( 243.40 164.13 ): more nets than tracks

Keeping the top's straps 5 um from the tiles took the M5 shorts from 9,846 to
687; the M6 and V6 faults along the pin edges were not cured.

Sign-off, tile
--------------

.. code-block:: text

   PASS  placement, size, structure, grid, design, crossings, equiv, lvs, macros,
         parasitics, corners, rtl
   PASS  slack        54 of 54 (setup and hold, func, shift and mbist, slow and fast)
   FAIL  electrical   port_buffers: 10 ports meet logic with no buffer or pad between
   OPEN  bench        run/test=workload: 3237 rows per 1,000 cycles, below 4,000
   ERROR coverage     run test=workload of wru_tb does not pass
   ERROR mutants      with no mutant on, run test=workload ... 3237 rows per 1,000 cycles

These are the lines printed before the session ended. The remaining checks
(the timing audits of the SDC and clocks, gate-level runs, power, drop and the
DRC deck) were still running after 2 h 20 min, in two audit sessions of over
90 CPU minutes each, and have no verdict from this run. The first routed pass
(run 3) had reached the same point in the same time. An ``--early`` run on
each placed DEF was also started and had passed lock and placement when the
session ended.

Sign-off, top
-------------

.. code-block:: text

   PASS  lock, design, equiv, rtl, placement
   FAIL  size         93635 cells (at most 90000), buffers and ties aside
   FAIL  structure    constant spill_ar/awburst and size fields, unread csr address bits [1:0]
   OPEN  bench        run/test=workload: 3237 rows per 1,000 cycles, below 4,000
   FAIL  gatesim      wru_tile_ports.sv:428 credit assertion from every start
   ERROR power, ir    the workload test=workload fails on the final netlist (3237 rows per 1,000 cycles)
   ERROR coverage, mutants   the workload run does not pass

The timing, routing, LVS, electrical and levels checks had not printed when
the session ended; the project's own reports give the top's timing and
routing (see Layout and Own checks). The structure items are listed under ``[[allow]]`` with their reasons since
this run. The credit assertion in the tile port checks the counters whenever
the tile's reset input is high, which a random start of the top's reset
pipeline satisfies before any reset has acted; it is left as found here and
listed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-routed``
     - tile PASS (0 violations, +13.41 / +4.36 ps); top FAIL (44,081, -469.16 ps)
   * - ``check-floorplan``
     - every item passes but the chain lengths (tile 2,917, top 1,876)
   * - ``check-scan``
     - PASS: 8 tile chains and all 64 chains of the top with the tile netlists in it
   * - ``check-x``
     - PASS on the RTL and the routed netlists of both levels
   * - ``check-levels``
     - SLVT share PASS (tile 15.2%, top 19.3%, unit 16.1%); flat timing FAIL
       (func setup -522.9 ps at 4,413 ends, shift hold -4,197 ps at 461 ends,
       all inside the top); clock levels FAIL (tile means 32 to 52 ps after
       the top's against 30, cross-edge skew up to 84 ps against 60)
   * - bad-input cases
     - each fails as it must (rewired scan link, dropped BIST reset, router
       violations and negative hold, turned macro)

RTL freeze
----------

The RTL is frozen at da8b8a1. From here an RTL change needs a reason from a
report, a review or a failing test, and goes through the same flow and
sign-off. The outlines at freeze:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
   * - ``wru`` (die, 3:2)
     - 988.200 x 658.800 um
     - 0.651 mm2
   * - ``wru_tile``
     - 295.488 x 157.680 um
     - 0.0466 mm2

The first change waiting under this rule is on the branch
``next/workload-rate``: a distributor that prefers engines with room and a
tile result lane that follows the open group, for the failing workload run
(3,955 rows per 1,000 cycles in its trial). It changes the tile, so it needs a
new layout and sign-off pass.
