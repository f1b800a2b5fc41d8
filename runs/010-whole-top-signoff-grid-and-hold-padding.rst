Run 10: the top's first whole sign-off run, M5 straps, hold padding, bumps
==========================================================================

This pass started the top's first sign-off run in one piece, on run 9's layout
(``build/flow17``), and rebuilt the top with four changes: M5 straps of
0.312 um for the DRC rule M7.W.3, routed and ECO hold repairs that mend
misses only, a 10 ps hold margin in the ECO rounds, and a denser supply bump
grid for the drop at the tile instances. The RTL is that of commit 43c1f74,
unchanged since run 5. The tile is run 8's: its stages did not run again,
and their stamps were carried over with the new checksums of
``flow/routing.mk`` and ``flow/eco.tcl``, whose changes leave the tile's
commands as they were (only ``make power-sources`` reads the bump pitch,
and the tile's ECO began its Vt swaps above the hold margin, where the old
and new rules agree). Layouts ran on 8 threads for the top. Build folders
quoted below:

- ``build/flow17``: run 9's layout (flow of 4497fac).
- ``build/flow18``: the flow of commit c037e90 on an RTL whose spill port
  chose between two precomputed outstanding counts by ``awready`` and
  ``arready`` (a rewrite of the same cycle behaviour, since withdrawn;
  synthesis folded it back into one sum). Run 9's trial folder of that name
  had been removed. Its early stages' files were later overwritten by
  flow20's, so only its final reports and sign-off groups are quoted.
- ``build/flow19``: flow18's flow with the RTL changes described below (not
  landed).
- ``build/flow20``: the flow of commit b1f1802 on the RTL of 43c1f74, the
  layout that the committed files now build.

Sign-off of the top in one piece on build/flow17
------------------------------------------------

``signoff run signoff/wru.toml -D build=build/flow17 --record -j 11``
started at the beginning of the session, from a checkout of commit a0ea6e7
(the configuration of run 9, with its 50 um bumps) and with the tile's
whole run of run 8 beside it for the levels check. Its verdicts, in the
order printed (the full lines are in ``runs/010-signoff-wru.txt``):

.. code-block:: text

   PASS lock, size, design, structure, bench, coverage, equiv, gatesim, rtl
   OPEN mutants       25 of 30 caught (83.3%, at least 85)
   PASS lvs, grid, macros, placement, power
   OPEN drc           M7.W.3, 13,983 markers in 1,307 of 6,534 windows
   PASS parasitics, electrical
   OPEN slack         setup -59.64 ps in func and mbist at the slow corner, 647 of 66,631 ends
   PASS corners
   PASS exceptions, clocks, constrained, sdc   (the timing audits, 17,666 s from the start)

The figures of every check that had run before match those of run 9's
groups on the same layout, and the checks of run 7's groups (bench,
coverage, equivalence, gate-level runs) pass on run 9's layout in this run.

The run had not finished when this record was written (02:40, five hours
in). After its first hour it ran one tool session at a time: each of the
three timing audits (shift, func and mbist at the slow corner) took close
to an hour, and the routing check's strips (about 1.5 minutes each) and the
drop analysis waited behind them; the VDD drop analysis had just started.
Crossings, routing, ir, levels, goals and record had no verdict then, and
``runs/signoff.csv`` had no row for the top; the groups of runs 7 to 9
stand for crossings (run 7), routing (run 7, on ``build/flow10``) and ir
(run 9). The routing check's first three strips, 39 um wide, list 6, 11 and
50 router markers (mostly M2 end-of-line keep-out, and minimum width on M3
and M5, between x = 48 and 165 um), which the router's own check on flow17
did not report.

The hold padding of the routed stages
-------------------------------------

The router's hold repair pads ends that meet the hold margin narrowly, on
top of mending those that miss it. In flow17 the routed stage's repair found
7 failing ends and inserted 20,897 hold buffers, and the ECO stage's found 1
and inserted 17,643; the top held 80,708 hold buffers in all. The padding
lands on input paths too, where it costs setup: a scratch timing session on
flow17's final database put ``spill_rdata[157]`` through nine hold buffers
to ``u_spill_port.r_data[157]``, five of them from the ECO (150 ps at the
slow corner), for -70.9 ps of setup with +34.9 ps of fast-corner hold to
spare.

The top's routed and ECO stages now pass the repair an option that mends
misses only (``wru_HOLD_PADDING = 0`` in the Makefile, read by the hook in
``tools/pnr_hooks.tcl``). The tile keeps the default, so its stages and its
signed-off layout are unchanged. The hold repairs of the clock tree and
global routing stages still pad (30,409 and 11,960 buffers in flow20,
27,093 and 2,724 in flow17), since their scripts are shared with the tile.

M5 straps and M7.W.3
--------------------

With 0.312 um M5 straps the via stack's M7 piece is 0.272 um wide, not an
even multiple of 32 nm. The full deck takes close to two hours on this
machine, so the new layout was probed in scratch with the kit's deck on a
40 x 40 um crop of the spine's grid (610 to 650 um by 300 to 340 um, layers
M4 to M9 only). The same crop of flow17 gave 240 M7.W.3 markers; those of
flow18 and flow20, and a second crop of flow20 (180 to 220 um by 300 to
340 um), gave none. Every other rule on the crops is either one that
sign-off counts as a stock rule (V4.M5.AUX.2 to V7.M8.AUX.2, M4.S.*,
M5.S.5, M8.S.8) or one that lies on the crop's cut edges and appears on
flow17's crop too. Sign-off's own DRC has not run on the new straps: its
group on flow20 was stopped after 80 of 1,307 windows (below).

Bumps for the tile instances
----------------------------

Run 9 left the drop at the tile instances (VDD 1.64%, VSS 2.55%), worst at
the tile centres, with the VSS bump rows 16 um from the south tiles' centre
line and the VDD rows 9 um. The bump grid of each rail is now 38.7 um
(25 x 17 VDD bumps, 24 x 16 VSS), against 50.7 um, and its rows pass
11.6 um (VDD) and 7.8 um (VSS) from the centre lines of both tile rows. The
pads and their feed points on the M9 straps are as before (16 um square, a
point every 4 um); ``signoff/wru_sources.toml`` holds 6,375 VDD and 5,760
VSS points, from the new grid's floorplan (flow18's and flow19's give the
same file).

The top with the new flow
-------------------------

Both layouts routed with no violation left by the router. flow17's column
is run 9's.

.. list-table::
   :header-rows: 1

   * - Top flow figures, routed and extracted
     - ``build/flow17``
     - ``build/flow18``
     - ``build/flow20``
   * - Global route overflow (edges)
     - 2,831
     - 812
     - 1,094
   * - Setup / hold (ps)
     - -78.78 / +4.24
     - -67.50 / +1.79
     - -80.29 / +1.25
   * - Setup TNS (ns)
     - -28.0
     - -25.5
     - -55.6
   * - Cells, SLVT share
     - 230,592, 13.5%
     - 182,697, 15.7%
     - 185,773, 15.9%
   * - Hold buffers in the final netlist
     - 80,708
     - 31,528
     - 34,578
   * - Cell area with the tiles (um2)
     - 309,493
     - 305,415
     - 305,771

In flow20 the clock tree stage inserted 30,409 hold buffers, global routing
11,960, the routed stage 1 and the ECO rounds 39; the hold stage took 3,398
and 299 buffers off failing setup paths. The top now holds less than half
the hold buffers and overflows global routing on less than half the edges,
but its worst setup path did not improve: in flow20 it is again an input
path, ``spill_awready`` to ``u_spill_port.writes_outstanding[4]`` (-80.29 ps,
with ``reads_outstanding`` behind ``arready`` at -71.77 ps), and flow18's
worst was ``spill_awready`` to ``u_spill_port.writes_outstanding[4]``
through a full adder. Hold stops below the margin in the flow (+1.79 and
+1.25 ps): the ECO rounds' repair leaves ends that it cannot lift without breaking setup
(RSZ-0064), in the spill port's write data in flow18 (seven ends, worst
``u_spill_port.wdata[242]``) and at ``u_spill_port.writes_outstanding[0]``
in flow20. In flow18 this also took back every round of the ECO's Vt swap
of capture registers, which demanded the 4 ps margin; from commit b1f1802 a
round stands unless hold falls below its value before the swaps (flow20's
one round still lowered it, from 1.25 to 1.14 ps, and was taken back).

Sign-off groups ran on both layouts beside the whole run. On flow18,
``--only slack,electrical -j 2`` and ``--only power,ir -j 2`` (the
configuration of commit c037e90, with the 38.7 um bumps):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 3696 s
   OPEN  slack        49 of 54 items passed, 3700 s
           fail setup/func/SS: -0.054248 ns (at least 0), u_spine_forward_1.data_out[28]$_DFF_P_/QN to g_column[0].u_spine_forward_2.data_out[28]$_DFF_P_/D; 522 of 66631 endpoints miss, by 8.078 ns in all
           fail hold/func/FF: -0.002509 ns (at least 0), g_column[0].u_spine_backward_2.data_out[541]$_DFF_P_/QN to u_spine_backward_1.data_out[1483]$_DFF_P_/D; 2 of 66631 endpoints miss, by 0.00389 ns in all
           (shift and mbist alike)
   figures: period_ns=0.7407 setup_slack_ns=-0.054248 hold_slack_ns=-0.002509
   PASS  power        4 of 4 items passed, 960 s
   OPEN  ir           0 of 2 items passed, 4466 s
           fail drop/VDD: 1.6133 % (at most 1.5), 11.3 mV at u_tile_n0 (188.352, 574.336)
           fail drop/VSS: 1.7089 % (at most 1.5), 12 mV at u_tile_s1 (493.776, 84.08)
   figures: power_mw=951.83

Against flow17 (-59.6 ps on 647 ends, 19.31 ns in all), setup missed on 522
ends by 8.08 ns in all, and the worst end moved into the spine. Hold failed
by 2.5 ps on two ends, a spine path whose hold the flow had read at
+5.25 ps (a scratch timing session on flow18's extracted database): with no
padding left after routing, the 4 ps margin no longer covered the 7.8 ps by
which the flow's extraction read this path better than sign-off. Hence the
10 ps ECO margin of commit b1f1802. On flow20 the same group (its first try
was stopped to leave the machine to the whole run, and a second ran to the
end at ``-j 3``) read:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 3240 s
   OPEN  slack        52 of 54 items passed, 3245 s
           fail setup/func/SS: -0.068215 ns (at least 0), spill_awready to u_spill_port.writes_outstanding[4]$_DFF_P_/D; 1895 of 66631 endpoints miss, by 25.49 ns in all
           fail setup/mbist/SS: -0.068215 ns (at least 0), spill_awready to u_spill_port.writes_outstanding[4]$_DFF_P_/D; 1895 of 66631 endpoints miss, by 25.49 ns in all
   figures: period_ns=0.7407 setup_slack_ns=-0.068215 hold_slack_ns=0.004969

Hold meets in every mode and corner (+4.97 ps). Setup is worse than on
flow17, on more ends, with the same kind of worst path. A DRC group and a
power and drop group on flow20 were stopped for the whole run's sake, the
DRC after 80 of its 1,307 windows, with no verdict.

The drop at VSS fell from 2.55% to 1.71% with the denser bumps, and at VDD
only from 1.64% to 1.61%, though both rails gained bumps alike: the VDD
rows moved from 9 to 12 um off the tile centre lines and the VSS rows from
16 to 8 um. The drop at a tile follows the distance from its centre line to
the nearest bumps more than their density, and the currents that sign-off
wrote show why. It draws each tile's current at the middle of each of the
tile's M6 pin straps, where it also reports the tile's voltage: in flow18's
``ir/VDD.current.csv`` the M6 segments that end on x = 493.776 um, the
centre line of ``u_tile_s1``, carry 3.3 to 3.4 mA on every pin strap of the
tile, the largest currents on M6. The tile's cells draw along the whole
strap, so this figure includes current that sign-off sends up to 148 um
along the tile's own pins, which the tile's own 0.5% (taken from ideal pins)
leaves out. No check of the project's own stands beside it yet, so the
figure stays open as it is.

A trial with two RTL changes (build/flow19)
-------------------------------------------

Two RTL changes were tried against the slow paths of run 9: the spill port
registers the address handshakes before counting them, so that ``awready``
and ``arready`` reach a register alone, and the distributor keeps the
engines at or past its search start as a register, so that the compare with
``search_from`` leaves the search paths. The top bench passed (12 of 12
runs, ``tb/run.sh``). A scratch equivalence run proved the new distributor
equal to the old one; the spill port's proof ended undecided at its budget
twice (900 and 2,400 s), with no relation found between the registers.

flow19 ended at -159.82 ps (TNS -144.1 ns), against flow18's -67.50 ps,
with the same flow. Its worst paths are not those that the changes touched:
``row_valid`` into the distributor's ``main_valid`` and spine registers. Its
clock tree came out 119 ps longer at the slow corner (969 against 850 ps of
largest latency in the tree builder's report), and the input paths pay for
that, since their budgets count from the registers' mean arrival with no
reconvergence credit. The changes were not landed, since one layout cannot
tell their effect from the tree's spread between runs.

Own checks
----------

``make -j3 check-levels`` on flow20 (``LEVELS_DIR=build/levels20``): the
SLVT share passes (tile 16.51%, top 15.92%, unit 16.40%), the clock levels
pass (top mean 841.7 ps at the slow corner, tiles within 16.3 ps of it and
53.3 ps of skew), and flat timing fails: func and mbist setup -72.02 ps at
the slow corner (1,954 ends, all inside the top), and shift hold -5.11 ps at
the fast corner from ``u_registers.csr_rresp[0]`` to its output port, which
sign-off's shift session on flow20 does not report (its worst shift hold is
+4.97 ps). ``check-routed`` reads the top's flow report (-80.29 ps, FAIL).
The scan, four-state and floorplan checks and the equivalence proofs were
not run on flow18 or flow20; they stand from run 9 on flow17.

Open
----

- Top setup on every layout: the spill input paths into the outstanding
  counts and the distributor's search, under budgets that count from a
  register 0.84 ns down the tree with no reconvergence credit. The RTL
  change of flow19 stays to be judged on layouts whose clock trees do not
  differ by 119 ps.
- The drop at the tile instances, as sign-off draws it.
- Sign-off's DRC on the 0.312 um straps, and the routing check's markers.
- The whole run on flow17 had not reached crossings, routing, ir, levels,
  goals and record when this record was written.
