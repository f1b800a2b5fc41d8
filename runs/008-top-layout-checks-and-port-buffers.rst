Run 8: the top's layout checks, port buffers, the top's drop
=============================================================

This pass judged the checks of the top that run 7 had left without a verdict,
on run 7's layout, and made a new layout of both levels with the port fixes
that run 7 called for. The RTL is that of commit 43c1f74, unchanged since
run 5. Layouts ran on 6 threads for the tile and 8 for the top. Build
folders quoted below:

- ``build/flow10``: run 7's layout (flow of c83d1f7). The tile's full
  sign-off run of run 7 (SIGNOFF PASS) is on this tile.
- ``build/flow12``: a trial with the input port nets held, the clock port
  buffers, no path swap in the ECO stage, and a denser top grid (M5 every
  2.7 um, M8 and M9 every 5.2 um, M7 over the tiles every 5.4 um).
- ``build/flow13``: the flow of commit f78a199 (the held port buffers, the
  clock port buffers, no path swap, run 7's grid). Its layout inputs equal
  that commit's but for one comment line in ``flow/place_detail.tcl``.
- ``build/flow14``: a trial of flow13's flow with the dense M8 and M9 mesh of
  flow12 and M5 at its old pitch.

Sign-off of the top on run 7's layout
-------------------------------------

Run 7 had judged the top in groups, and the group with the layout checks had
been ended twice by the kernel when sign-off's own process grew past the
machine's 47 GB in the routing check. For this pass a 56 GB swap file was
added to the machine. The group ``--only
macros,grid,routing,antenna,power,ir,lvs,levels -j 2`` then finished in
2 h 44 min. Its process peaked at 46.3 GB resident (07:55, in the routing
check), with 11 GB of swap in use at the most; the machine's memory log
shows only short drop estimates (below) of up to 3.7 GB beside it then.

.. code-block:: text

   signoff run signoff/wru.toml -D build=build/flow10 --only macros,grid,routing,antenna,power,ir,lvs,levels -j 2
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 1544 s
   PASS  macros       7 of 7 items passed, 2408 s
   PASS  power        4 of 4 items passed, 2671 s
   PASS  lvs          7 of 7 items passed, 3613 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: wru_tile
   OPEN  ir           0 of 2 items passed, 5300 s
           fail drop/VDD: 8.8244 % (at most 1.5), 61.8 mV at u_tile_n2 (799.2, 574.336)
           fail drop/VSS: 11.684 % (at most 1.5), 81.8 mV at u_tile_s1 (493.776, 84.08)
           note: static, with ideal supplies: VDD at the 130 points of power.sources; VSS at the 117 points of power.sources
   PASS  routing      6 of 6 items passed, 9847 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   figures: wire_length_um=4.6323e+06 power_mw=958.28

Routing, LVS, macros, grid and levels now pass at the top, so the ``tool:``
row for the routing check's memory is removed; the swap file is what let it
finish, and a machine without one would again end it. The drop fails on both
rails (below).

A run of the four timing audits and the project checks (``--only
clocks,sdc,constrained,exceptions,lock,rebuilt,frozen,goals,faults,record
-j 4``) was ended when the machine's disk filled (the swap file had taken 57
GB of it); sign-off printed a traceback from its audit sessions, and no
verdict. The files of finished runs were cleared and the audits started
again (see the end of this record).

DRC was not run on the top in this pass. Its deck takes 1,307 windows of
about 2.5 minutes each, four to five hours of the whole machine, which did
not fit beside the other runs within the pass.

Port buffers and clock port buffers
-----------------------------------

Run 7's ``electrical`` check failed on 196 ports: ``clk`` and ``reg_clk`` went
straight into their test-clock multiplexers, and 194 data inputs had lost
their buffer in the placement repair. Two changes:

- After ``buffer_ports``, the single buffer on each data input's net is
  held (``set_dont_touch`` on the instance) for the rest of the flow.
  Holding the port's net instead (flow12) kept the buffers too, but the
  repair could then not rebuild what followed them, and the top's worst
  placed path ran through such a net (``row_valid``, -49.1 ps against
  run 7's -23.8 ps).
- The clock tree stage puts a ``BUFx4f`` at each clock port whose net
  reaches other cells than clock buffers (``clk`` and ``reg_clk`` at the
  top; no port of the tile).

The ECO stage also no longer swaps data path cells to SLVT (run 7: +0.18 ps
at the tile, nothing at the top, 2,188 cells).

.. list-table::
   :header-rows: 1

   * - Flow figures, routed and extracted
     - Run 7 (``build/flow10``)
     - ``build/flow13``
   * - Top setup / hold (ps)
     - -107.49 / +4.23
     - -63.61 / +6.23
   * - Top cells, SLVT share
     - 239,703, 15.6%
     - 222,222, 15.4%
   * - Top global route overflow (edges)
     - 692
     - 1,471
   * - Tile setup / hold (ps)
     - +3.80 / +6.70
     - +1.70 / +5.60
   * - Tile cells, SLVT share
     - 131,552, 16.0%
     - 130,581, 16.5%
   * - Router violations, both levels
     - 0
     - 0

Sign-off's timing on ``build/flow13`` (``--only slack,electrical -j 2``):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 4005 s
           fail pending/*: nothing fails under the pending row wru:electrical: remove the row
   OPEN  slack        52 of 54 items passed, 4011 s
           fail setup/func/SS: -0.075524 ns (at least 0), u_tile_n0/spill_up_data[123] to g_column[0].u_spine_backward_2.data_out[136]$_DFF_P_/D; 2242 of 66631 endpoints miss, by 48.93 ns in all
           fail setup/mbist/SS: -0.075524 ns (at least 0), u_tile_n0/spill_up_data[123] to g_column[0].u_spine_backward_2.data_out[136]$_DFF_P_/D; 2242 of 66631 endpoints miss, by 48.93 ns in all
   figures: period_ns=0.7407 setup_slack_ns=-0.075524 hold_slack_ns=0.004872

Every port now has its buffer, and no pin is over its slew or load limit, so
``electrical`` passes but for the pending row, which is removed. Run 7's
output miss on ``spill_wstrb`` is gone. The setup misses keep the same
cause: of the 2,242 failing ends, 1,160 are the merger's registers behind
the ``res_ready`` input and most of the rest lie behind other input ports
(``spill_wready``, ``spill_rdata``, ``row_*``), whose budgets count from the
core clock's mean arrival (0.764 ns at the slow corner, at
``u_spine_backward_1.data_out[2298]``); the worst end is a path from a tile
output into a spine register. Hold meets in every mode (+4.9 ps at worst).

The project's own checks on ``build/flow13``: ``check-routed`` passes the
tile and fails the top (-63.61 ps), ``check-floorplan`` fails only on the
scan chain lengths (tile 2,918 flops, top 1,880), ``check-scan`` shifts all 8
tile chains and 64 top chains, ``check-x`` finds every control output known
after reset at both levels, and ``check-levels`` passes the SLVT share (tile
16.51%, top 15.41%, unit 16.27%) and the clock levels, and fails flat timing
on func and mbist setup (-63.61 ps, 2,517 ends, all inside the top). Flat
hold now passes in every mode (worst +5.60 ps inside a tile; run 7 missed by
2.1 to 5.5 ps at input ports).

The top's drop
--------------

Run 7's grid drops 8.82% on VDD and 11.68% on VSS at sign-off, against 1.5%,
worst at the tile instances (61.8 mV at ``u_tile_n2``), then in the dense
spine at the west end (48 mV) and along the north and south edges. Two
changes were tried.

The supply sources. Run 7 fed the grid at one point a bump. The plan now
gives each bump a 16 um pad over its rail's M9 straps, and the sources are
points every 4 um along each strap under the pad (``make power-sources``).

The grid. Variants were first compared with scratch estimates from the
router's own drop analysis on flow10's routed top, with sign-off's
instance powers (not committed; they read 6.19% where sign-off reads 8.82%,
so they served only to rank the variants). In flow12, M8 and M9 run at their smallest pitch for 1.6 um straps
(5.2 um, against 20), M7 over the tiles every 5.4 um (against 10.8) and M5
every 2.7 um (against 5.4), with 16 cuts a crossing between M8 and M9 so that
the grid's V8 count stays near run 7's. With the pad sources, sign-off's
drop on flow12 was:

.. code-block:: text

   signoff run signoff/wru.toml -D build=build/flow12 --only power,ir -j 2
   PASS  power        4 of 4 items passed, 900 s
   fail drop/VDD: 1.9394 % (at most 1.5), 13.6 mV at u_tile_n1 (493.776, 574.336)
   fail drop/VSS: 1.619 % (at most 1.5), 11.3 mV at u_tile_s2 (799.2, 84.08)
   note: static, with ideal supplies: VDD at the 1950 points of power.sources; VSS at the 1755 points of power.sources
   figures: power_mw=960.78

The drop fell from 8.8% to 1.9%, but the grid's via stacks from M5 to M8,
now at every crossing of the denser straps, took routing room from M6 and
M7 in the spine: global routing overflowed on 4,149 edges against 692, and
the top's routed setup fell to -136.41 ps (hold +1.60). flow14 kept M5 at
5.4 um with the dense M8 and M9: overflow 3,061 edges, placed setup -249.9
ps (estimates led wires round closed layers; the worst placed path had two
cells of 131 and 144 ps on the distributor's input paths), routed -226.94
ps. Neither grid is taken into the flow. A grid that keeps the M5 to M8
stacks at run 7's count and adds the straps above them is the next step.

The flow of f78a199 keeps run 7's grid with the pad sources. Sign-off on
``build/flow13`` (``--only power,ir -j 2``): power passes (4 of 4); drop/VDD
6.3447% (44.4 mV at ``u_tile_s2``), drop/VSS 6.0377% (42.3 mV at
``u_tile_n1``), against 1.5%.

Sign-off of the tile on build/flow13
------------------------------------

``signoff run signoff/wru_tile.toml -D build=build/flow13 -j 6`` ended in
**SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt, levels, goals and
faults not applicable), slack 54 of 54 and record 16 of 16 among them. The
tile of the flow of f78a199 is therefore signed off on this GDS, which
carries no time stamps.

Timing audits and project checks of the top on run 7's layout
-------------------------------------------------------------

``signoff run signoff/wru.toml -D build=build/flow10 --only
clocks,sdc,constrained,exceptions,goals,faults,record -j 3`` (3 h 46 min):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 13536 s
   PASS  clocks       21 of 21 items passed, 13536 s
   PASS  constrained  26 of 26 items passed, 13537 s
   PASS  sdc          31 of 31 items passed, 13539 s
   ERROR goals        0 of 2 items passed, 0 s
           error bench_rows_per_kcycle: this run measured no figure bench_rows_per_kcycle
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wru: run once with --record, and commit it

The four timing audits pass at the top for the first time. goals read the
bench's figures, which this group did not run (bench passed in run 7's own
group); record needs a whole run with ``--record``, which the top has not
had.

What is open
------------

- Top setup in func and mbist at the slow corner: -75.5 ps at sign-off on
  ``build/flow13`` behind the input ports' budgets (1,160 ends behind
  ``res_ready``). A register stage behind those inputs, or a shorter top
  clock tree, is needed; both change the design or its trees and were not
  tried.
- Top drop: see above.
- Top DRC: not run.
- Unit size and scan chain lengths, the top's mutant rate and the project's
  own equivalence proofs, as before.
