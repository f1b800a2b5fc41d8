Run 9: the top's DRC, a new supply grid, spare hold buffers
============================================================

This pass ran the DRC deck on the top for the first time, rebuilt the top's
supply grid and bump plan for the static drop, and added a layout stage that
takes spare hold buffers off the top's failing setup paths. The RTL is that
of commit 43c1f74, unchanged since run 5; the tile is run 8's (its layout
inputs are unchanged, so its stages did not run again). Layouts ran on 8
threads for the top. Build folders quoted below:

- ``build/flow13``: run 8's layout (flow of f78a199).
- ``build/flow15``: a trial of flow13's flow with M9 every 5.2 um and a
  second set of M8 straps over the tile rows (not kept).
- ``build/flow16``: the grid and bump plan of commit abf723d, with run 8's
  ECO stage.
- ``build/flow17``: the flow of commit 4497fac (flow16 with the hold-buffer
  stage). Its stage script differs from that commit's only in comments and
  in a second hold reading that, run again on the same database
  (``build/flow18``, since removed), kept every buffer and gave a
  byte-identical database.

DRC of the top on run 8's layout
--------------------------------

``signoff run signoff/wru.toml -D build=build/flow13 --only drc -j 13``
took 1 h 47 min (cutting the GDS into windows took the first 30 minutes, in
one process of up to 17 GB). The deck ran on 1,307 of the die's 6,534
windows, a sample that ``--seed`` draws again:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 6446 s
           fail rule/M6.W.2: 1920 of 'Max. vertical width of M6 : 640nm' at (632.10, 322.00) in wru, (637.50, 322.00) in wru, (632.29, 324.60) in wru and 1917 more; stock blocks have none
           fail rule/V6.S.1-2-3: 133792 of 'Min. spacing between V6 : 45nm' at (637.72, 324.47) in wru, (637.72, 324.93) in wru, (637.69, 323.84) in wru and 133789 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
           note: the deck ran on 1307 of the die's 6534 windows; --seed draws others
           note: 676533 markers lie in 17 rules that stock blocks break too, and are not judged

GDS wires and cells match the database. Both failing rules lie in the top
grid's via stacks from M5 to M8 (at each crossing of an M5 strap and an M8
strap): the stack's V6 cuts stand 34 nm apart, and its M6 piece is as tall as
the 1.6 um M8 strap, against at most 0.64 um. The new grid (below) keeps the
stacks' M6 pieces at 0.544 um, an odd multiple of 32 nm (M6.W.3), and sets
the stacks' cuts on a 0.08 um pitch.

The supply grid and bump plan
-----------------------------

Run 8's grid dropped 6.34% (VDD) and 6.04% (VSS) at sign-off against 1.5%,
worst at the tile instances, then in the spine's west end (32.5 mV at the
distributor). A scratch estimate from the router's drop analysis, fed with
sign-off's instance powers from run 8 (``power/instances.tsv``) and the
extraction rules' sheet resistances, read 33.0 mV at the tiles (sign-off
44.4 mV, 1.35 times as much) and 33.6 mV in the spine (sign-off 32.5 mV) on
run 8's layout, so it served to rank variants; it is not committed. Its
figures below are the worst over the tile instances and over the spine.

.. list-table::
   :header-rows: 1

   * - Variant (on build/flow13's routed top)
     - VDD tiles / spine (mV)
     - VSS tiles / spine (mV)
   * - run 8's grid and bumps
     - 33.0 / 33.6
     - 31.1 / 24.4
   * - each rail its own bump grid, M9 5.2 um, M8 bands over the tiles
     - 4.0 / 13.5
     - 7.9 / 15.9
   * - and M8 1.6 um every 10 um
     - 3.7 / 7.3
     - 6.4 / 7.9
   * - and M8 0.8 um every 10 um, M5 0.216 um
     - 5.1 / 7.9
     - 8.1 / 8.6
   * - M8 0.544 um every 5.4 um, M5 0.216 um, stack cuts 0.08 um
     - 4.2 / 7.1
     - 7.2 / 8.0
   * - and M7 over the tiles every 5.4 um (taken)
     - 3.5 / 7.1
     - 5.9 / 8.0

The bump plan gives each rail its own grid of about 50 um (VSS offset by half
a pitch both ways), twice run 8's bumps for each rail; alone it took the
estimate at the tiles from 29.8 to 12.9 mV (default activities). The spine
then still read 13.5 to 15.9 mV, which only more M5 to M8 stacks cured, and
the stacks' M6 pieces had to stay under 0.64 um: hence narrow M8 straps at
the M5 pitch. The taken grid is described in ``doc/plan.rst`` (Power and IR
drop).

.. list-table::
   :header-rows: 1

   * - Top flow figures, routed and extracted
     - ``build/flow13``
     - ``build/flow15``
     - ``build/flow16``
     - ``build/flow17``
   * - Global route overflow (edges)
     - 1,471
     - not kept
     - 2,831
     - 2,831
   * - Setup / hold (ps)
     - -63.61 / +6.23
     - -87.16 / +6.09
     - -79.16 / +4.48
     - -78.78 / +4.24
   * - Setup TNS (ns)
     - -57.1
     - -51.6
     - -49.7
     - -28.0
   * - Cells, SLVT share
     - 222,222, 15.4%
     -
     - 230,422, 13.6%
     - 230,592, 13.5%
   * - Router violations
     - 0
     - 0
     - 0
     - 0

Routed setup spreads by 24 ps between flow13 and flow15, whose grids differ
only in M9 and in M8 over the tile rows, so the new grid's -79.16 ps lies
within that spread; its global routing overflows on twice the edges, and
detailed routing still ends clean.

Spare hold buffers
------------------

The top of flow13 holds 71,786 hold buffers (cells named ``hold*``, about
a third of its cells). The worst fast-corner hold paths in flow15's final
report are scan paths between neighbouring flops whose clocks differ by
77 ps there. Others lie on input paths, where hold counts from the reference register's arrival
with no reconvergence credit between it and the capture register: in
flow15, ``spill_rdata[5]`` reached its register through eleven hold buffers,
about 220 ps at the slow corner (setup -80.25 ps), while the routed fast
corner kept +51.8 ps of hold on it (a scratch timing session on flow15's
final database).

``flow/hold_trim.tcl`` is a stage of the top between detailed routing and
the ECO rounds. On the extracted database it lists the hold buffers on paths
that miss setup at the slow corner, and takes one off where the worst
fast-corner hold path through it keeps 15 ps with every buffer taken before
it on that setup path counted; the merged nets are routed again. In flow17 it
took 1,252 buffers in its first round and 96 in its second, setup went from
-162.64 to -82.29 ps before the ECO rounds, and the router left no
violation. Hold then read -10.5 ps at the slow corner, on ``rst_n`` to
``u_registers.pin_reset``, a path that shares a net with removed buffers and
grew faster when that net lost their load; the ECO rounds repaired it. The
routed TNS fell from -49.7 ns (flow16) to -28.0 ns; the worst end did not
move.

The worst ends now are input paths through logic, not hold buffers:
``spill_arready`` to ``u_spill_port.reads_outstanding[9]`` runs through a
ten-bit increment (-78.78 ps), with the capture register clocked 140 ps
before the reference register at the slow corner (890 against 750 ps of
clock network delay, the derates included).

Sign-off of the top on build/flow17
-----------------------------------

Three groups ran side by side: ``--only power,ir -j 2``, ``--only
slack,electrical -j 2`` and ``--only drc,grid,macros -j 10`` (the
configuration of commit abf723d, with the bump points of this grid).

.. code-block:: text

   PASS  power        4 of 4 items passed, 1147 s
   OPEN  ir           0 of 2 items passed, 4926 s
           fail drop/VDD: 1.6423 % (at most 1.5), 11.5 mV at u_tile_n0 (188.352, 574.336)
           fail drop/VSS: 2.554 % (at most 1.5), 17.9 mV at u_tile_s1 (493.776, 84.08)
           note: static, with ideal supplies: VDD at the 3705 points of power.sources; VSS at the 3240 points of power.sources
   figures: power_mw=952.85
   PASS  electrical   19 of 19 items passed, 4232 s
   OPEN  slack        52 of 54 items passed, 4235 s
           fail setup/func/SS: -0.05964 ns (at least 0), spill_arready to u_spill_port.reads_outstanding[9]$_DFF_P_/D; 647 of 66631 endpoints miss, by 19.31 ns in all
           fail setup/mbist/SS: -0.05964 ns (at least 0), spill_arready to u_spill_port.reads_outstanding[9]$_DFF_P_/D; 647 of 66631 endpoints miss, by 19.31 ns in all
   figures: period_ns=0.7407 setup_slack_ns=-0.05964 hold_slack_ns=0.006171
   PASS  grid         7 of 7 items passed, 1491 s
   PASS  macros       7 of 7 items passed, 1541 s

The drop fell from 6.34% and 6.04% (run 8) to 1.64% and 2.55%, still over
1.5%. It now lies at the tile instances alone: in bins of 100 x 110 um the
spine reads at most 6.3 mV on either rail, the tile rows away from the tile
instances up to 11.8 mV (VSS), and the six tile instances 10.2 to 11.5 mV
(VDD) and 14.9 to 17.9 mV (VSS). The two rails have the same via counts from
M6 to M9 over the tiles (counted in the top's DEF), so the rail difference
does not come from the grid's cuts; the VDD bump rows pass within 8 um of the
tile centres, where sign-off reports the tile's voltage, and the VSS rows
17 um away. The scratch estimate read 3.5 and 5.9 mV at the tiles for this
grid, a third of sign-off's figures, while it read run 8's grid at 0.74
times sign-off's: it ranked the spine well and the tiles' feed badly, and a
grid for the tiles needs sign-off's own figures.

The DRC deck on the new grid (the same 1,307 windows, 2 h 13 min at
``-j 10`` beside the other groups):

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 7966 s
           fail rule/M7.W.3: 13983 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (518.70, 336.53) in wru, (518.70, 337.07) in wru, (518.99, 337.68) in wru and 13980 more; stock blocks have none
           note: the deck ran on 1307 of the die's 6534 windows; --seed draws others
           note: 1015363 markers lie in 17 rules that stock blocks break too, and are not judged

M6.W.2 and V6.S.1-2-3 are gone. M7.W.3 is new, and again in the via stacks
from M5 to M8: with the 0.216 um M5 straps and cuts on a 0.08 um pitch, the
stack's M7 piece comes out 0.192 um wide, six times M7's 32 nm minimum
width, which the rule forbids (run 8's 0.12 um M5 gave a piece that is no
multiple, and the rule did not fire there). M8.S.8, which the 0.6 um spacing
between the 0.544 um M8 straps breaks, is one of the 17 rules that stock
blocks break too. The next grid needs an M5 width whose stack pieces on M7
are not an even multiple of 32 nm (0.12 um was clean); it was not built in
this pass, because a new layout would have needed the drop, timing and DRC
runs again.

A fourth group, ``--only lvs,placement,parasitics,corners -j 4``, ran
beside the DRC:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2724 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: wru_tile
   PASS  placement    4 of 4 items passed, 2763 s
   PASS  parasitics   3 of 3 items passed, 5282 s
   PASS  corners      14 of 14 items passed, 5284 s
   figures: die_area_um2=6.5103e+05 core_area_um2=6.5103e+05 cell_area_um2=29005

Setup misses by 59.6 ps (run 8: 75.5 ps) in func and mbist at the slow
corner, on 647 ends (run 8: 2,242) and 19.3 ns in all (run 8: 48.9 ns);
hold meets in every mode and corner (+6.2 ps). The failing ends: 256 behind
``spill_rdata``, 261 behind ``spill_wready``, 17 behind ``spill_arready``
and ``spill_awready``, 16 behind the other spill inputs, 25 behind ``row_*``,
67 inside the distributor (``open_onehot``, ``class_q``, ``search_from``,
``free_q``, ``candidate_onehot``), 4 behind the merger's ``turn`` and one
behind a tile output. No end behind
``res_ready`` fails any more. The reference register for the core clock's
budgets now lies 0.847 ns down the tree at the slow corner.

The project's own checks on build/flow17
----------------------------------------

- ``make check-routed``: tile PASS (0 router violations, setup +1.70 ps,
  hold +5.60 ps); top FAIL, setup -78.78 ps (hold +4.24 ps, 0 router
  violations).
- ``make check-floorplan``: both levels fail only on the scan chain lengths
  (tile 8 chains of 2,918 flops, top 16 of 1,880, against 1,500).
- ``make check-scan``: all 8 tile chains and 64 top chains shift.
- ``make check-x``: every control output known after reset, on the RTL and
  on the routed netlists, at both levels.
- ``make check-levels``: SLVT share PASS (tile 16.51%, top 13.54%, unit
  15.83%); clock levels PASS (top mean 831.7 ps at the slow corner, tile
  means within 30 ps, skew within 60 ps); flat timing FAIL: func and mbist
  setup -65.49 ps at the slow corner (683 ends, all inside the top), and in
  shift mode one hold miss of -3.80 ps at the slow corner, from ``scan_in[61]``
  to ``u_spill_port.slot_payload[4][984]``'s scan input. That path carries no
  hold buffer in flow16 either, so the trim stage did not make it; the flow
  repairs hold under the core clock, and the shift mode's budgets count from
  ``test_clk``'s mean arrival. Flat hold passes in every mode at the fast
  corner (+5.60 ps). Sign-off's slack check, which times the tile by its
  views, passes shift hold at the slow corner.

What is open
------------

- Top DRC: M7.W.3 in the grid's via stacks. The floorplan stage alone, run
  again with other M5 widths (the grid generator accepts 0.12, 0.216,
  0.312 um and so on), shows where the M7 piece comes from: the stack's V6
  and V7 arrays have one column of 32 nm cuts at 48 nm spacing under a
  0.12 um strap, three under 0.216 um and four under 0.312 um, and the M7
  piece is as wide as the array (32, 192 and 272 nm). 192 nm is six times
  the minimum width; 32 and 272 nm are not even multiples. The next grid
  takes 0.312 um (or 0.12 um, as in run 8) and needs the drop and DRC runs
  again.
- Top drop: 1.64% (VDD) and 2.55% (VSS), at the tile instances. The feed
  into the tiles (bump rows over the tile centres, denser M8 or M7 over the
  tiles) is the next step, judged by sign-off's drop, since the scratch
  estimate read a third of sign-off's figures there.
- Top setup: -59.6 ps at sign-off on 647 ends behind the input ports and in
  the distributor; the worst runs through the spill port's outstanding-read
  counter. A register stage behind those inputs, or a shorter top clock
  tree, changes the design or its trees and was not tried.
- The routing check and the four timing audits were not rerun on the new
  grid (they passed on run 7's layout), and the top still has had no whole
  sign-off run in one piece, so goals and record have no verdict.
- Flat timing: one shift-mode hold miss at the slow corner (-3.80 ps).
- Unit size and scan chain lengths, the top's mutant rate and the project's
  own equivalence proofs, as before.
