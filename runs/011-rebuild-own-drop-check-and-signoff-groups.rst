Run 11: the flow rebuilt, the top's own drop check, sign-off in groups
=====================================================================

This pass began on a new machine with an empty build folder. ``make flow``
from commit 61072a8 rebuilt both levels into ``build/flow`` in 21 minutes
(the tile in 7, on 6 threads, and the top in 13, on 8 threads), and every
figure of the flow's reports equals run 10's ``build/flow20``, which the
same files built:

.. list-table::
   :header-rows: 1

   * - Flow report
     - ``wru_tile``
     - ``wru``
   * - Setup, slow corner (ps)
     - +1.70
     - -80.29
   * - Setup TNS (ns)
     - 0
     - -55.6
   * - Hold, fast corner (ps)
     - +5.60
     - +1.25

The RTL is that of commit 43c1f74, unchanged since run 5, and the bench that
of run 10. Below, ``build/flow`` names this rebuilt layout.

The top's own drop check
------------------------

Sign-off draws each tile's current at the middle of each of the tile's 87
M6 pin shapes (29 straps and 58 short end pieces) and joins all of them at
one terminal, so that the current enters the tile at the ends and the middle
of each strap. In the layout the top's M7 straps cross every tile strap
(1,595 crossings a rail in each tile) and feed it along its whole length.
``make check-ir`` (``scripts/check_ir.tcl``, commits 02350fc to 61072a8)
solves the top's grid from the bump points of the sign-off configuration,
with the tiles taken off the supply nets and each tile copy drawing its
sign-off power in equal shares at its crossings. The top's own cells draw
the figures of sign-off's power report (``power/instances.tsv``), or a share
of the top's power by cell area where no report is given. The same grid is
solved again with each tile's current at the middle of each strap, and that
figure is reported but not judged. ``make check-ir-bad`` takes the bumps over
the tile rows off the sources, and the check must fail (VDD 8.698% in func).

On ``build/flow``, with the instance powers of this pass's sign-off power
check (tile 137.68 mW in func and 136.54 mW in mbist, from run 7's tile
runs):

.. list-table::
   :header-rows: 1

   * - Drop (% of 0.7 V)
     - VDD func
     - VDD mbist
     - VSS func
     - VSS mbist
   * - Worst, current along the straps (judged, 1.5%)
     - 0.724
     - 0.724
     - 0.759
     - 0.759
   * - At the tile pins, along the straps
     - 0.254
     - 0.251
     - 0.395
     - 0.392
   * - At the tile pins, current at the strap middles
     - 3.959
     - 3.926
     - 4.300
     - 4.264

The worst points of the judged figure are clock buffers of the spine
(``clkbuf_19_4__f__033678_`` on VDD, ``clkbuf_0__059351_`` at the east
edge on VSS). The top has no memory test power run, so its cells draw the
functional figures in mbist. With the top's power spread by cell area
instead of the report, VDD reads 0.392% and VSS 0.486%.

Sign-off of the top
-------------------

``signoff run signoff/wru.toml --record -j 11`` started on ``build/flow``
as soon as the top's GDS was written, beside a whole run of the tile
(``-j 4``, for the top's levels check) and the first layouts of run 12. The
kernel ended the top's run after 1 h 31 min (signal 9, 32.7 GB resident at
its peak), once a second run beside it had raised the machine's memory use
to its limit with the swap file nearly full. Before that, at 07:43, one DRC
window of each run had stopped in the same second with an empty log, which
sign-off counts as a deck that stopped early (``ERROR drc``); the system's
log could not be read here, so that cause is inferred, not seen. The two
whole runs had given these verdicts:

.. code-block:: text

   wru, whole run (ended at 1 h 31 min)
   PASS lock, size, design, structure, bench (17 of 17), coverage, equiv,
        gatesim (24 of 24), placement, rtl, power, crossings, grid
   OPEN mutants       25 of 30 caught (83.333%, at least 85)
   OPEN drc           error run: deck.drc stopped early: no output (window 428)
   wru_tile, whole run (stopped by hand after drc)
   PASS lock, size, placement, structure, grid, design, crossings, lvs, equiv,
        bench, parasitics, electrical, slack (54 of 54), corners, coverage,
        rtl, power, routing, macros, ir, gatesim
   ERROR drc          error run: deck.drc stopped early: no output (window 93)

A whole run of the top takes about five and a half hours on this machine
when it runs alone, and it must run alone. With the rebuild, it could not
end within this pass, so the top was judged in groups, one or two at a time,
each with its own ``--out``. The tile's second whole run was stopped to leave
the memory to them, so the top's levels, goals and record checks, which need
a whole run at each level, have no verdict in this pass. The tile's layout
gives the same flow figures as run 8's, whose whole run passed.

The groups ran on ``build/flow`` from a checkout of commit 61072a8 (the
lines are in ``runs/011-signoff-wru.txt``):

.. code-block:: text

   --only drc -j 6                                        2 h 40 min
   FAIL  drc          3 of 4 items passed
     fail pending/*: nothing fails under the pending row wru:drc: remove the row
     note: the deck ran on 1307 of the die's 6534 windows; --seed draws others
   --only power,ir,slack,electrical,parasitics,corners -j 3   1 h 45 min
   PASS  power, parasitics, electrical, corners
   OPEN  slack        setup -68.2 ps in func and mbist at SS, 1,895 of 66,631 ends; hold +5.0 ps (FF)
   OPEN  ir           VDD 1.6134% at u_tile_n0 (188.352, 574.336), VSS 1.7089% at u_tile_s1 (493.776, 84.08)
   --only routing -j 1                                    not ended when this record was written
   signoff/wru_mbist.toml --only power,ir -j 2             1 h 26 min
   PASS  power        0.906 W
   FAIL  ir           VDD 1.6133%, VSS 1.7087% at the same tile pins (no wru_mbist:ir row then)

DRC
---

The kit's deck finds nothing in the windows that sign-off draws, so the
0.312 um M5 straps of run 10 clear M7.W.3 in the grid's via stacks (13,983
markers on ``build/flow17``'s 0.216 um straps in run 9). The drc check
failed only on the pending row, which is now removed. The deck's own
count: 0 judged violations, 1,778,092 markers in the 17 rules that stock
blocks break too.

Drop
----

Tried again, sign-off reads the same drop at the tile instances as on
``build/flow18`` (VDD 1.61%, VSS 1.71%), from the same bumps and grid. The
``wru:ir`` row in ``signoff/pending`` now starts with ``tool:``: sign-off
joins each tile's pin shapes at one terminal and draws the tile's current at
the middle of each shape, which puts it at the ends and the middle of each
strap, where the layout takes it along the whole strap. The memory test's group
(``signoff/wru_mbist.toml --only power,ir -j 2``) reads the top at 0.906 W,
against 0.952 W in func, and the same drop, VDD 1.61% and VSS 1.71%. The own
check above stands in for it at the top. It still gives the top's cells
their functional figures in mbist, though this group's power report now
holds the memory test's.

Timing
------

Setup and hold in sign-off equal run 10's group on ``build/flow20``:
-68.2 ps in func and mbist at the slow corner, from ``spill_awready`` to
``u_spill_port.writes_outstanding[4]``, and the least hold +5.0 ps at the
fast corner. Every other mode and corner meets. Run 12 tried flow changes
against these paths; they were not landed.

Routing
-------

The routing check reruns the router's own checker strip by strip from the
database's wires. Its strips list router markers that the router's own
check at the end of the flow did not report:

.. code-block:: text

   Lef58EolKeepOut             414
   Metal Spacing                84
   Lef58SpacingEndOfLine        63
   Min Width                    60
   Corner Spacing               58
   M2 189  M3 221  M4 111  M5 127  M6 28  M7 3
   679 markers in 39 strip reports

They lie between x = 44 and 984 um and y = 164 and 494 um, between the two
tile rows. The kit's DRC deck, which the drc check runs on a draw of
windows, reported no judged violation, but the routing check judges the
LEF's rules and allows no marker, so the top's routing is open
(``wru:routing``). The check was still running when this record was
written and its remaining strips have no count.

Not run in this pass
--------------------

LVS, macros and the four timing audits (clocks, sdc, constrained,
exceptions) did not run on ``build/flow``; they passed on run 10's
``build/flow17``. Levels, goals and record need a whole run at each level.
The own checks other than the drop check (scan shift, four-state, flat
timing, floorplan, equivalence) were not rerun by hand on the rebuilt layout;
CI runs them.

Open
----

- Top setup, -68.2 ps in sign-off (run 12 tried flow changes).
- The drop at the tile instances in sign-off (``tool:`` rows ``wru:ir`` and
  ``wru_mbist:ir``).
- The routing check's router markers, and its remaining strips.
- Mutants at the top, 25 of 30.
- A whole run of the top that ends, for levels, goals and record, with LVS,
  macros and the timing audits on this layout.

