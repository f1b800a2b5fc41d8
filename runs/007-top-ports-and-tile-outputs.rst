Run 7: the top's port region, the register clock below the multiplexer, tile output drive
=========================================================================================

This pass rebuilt both levels from synthesis on a new machine, with the RTL
of commit 43c1f74 (unchanged since run 5). The tile's sign-off run used the
bench of run 6 (a1e044b), the top's mutant draws the benches named below.
Layouts ran on 6 threads for the tile and 8 for the top. Three build folders
are quoted below:

- ``build/flow``: the flow of run 6 (7f19c42). Its tile is run 6's to the
  byte (setup +12.63 ps, hold +6.98 ps).
- ``build/flow8``: with the port region and clock multiplexer changes and
  the top's ECO rounds (c65200f).
- ``build/flow10``: with the tile's output drive limit and the ECO stage's
  path swap (c83d1f7). Its layouts are the ones sign-off judged in this run.

Port region at the top
----------------------

Run 6's worst setup ends were the spill outputs. ``spill_wstrb[28]`` left
its register, crossed 62 um west to an inverter, and then ran through
thirteen buffers placed alternately at y = 400 um and y = 257 um before it
reached its pin at y = 333 um. Those two rows are the north and south edges
of the ``east_port`` region (centre +/- 70 um), which holds the spill port's
registers near the east pins through global placement. The legalizer keeps
every cell that is not in a region out of it, and the pins lie inside the
region, so the port buffers, the repair buffers and the clock buffers of the
port registers were all pushed to its edges. The regions are now taken away
once global placement has used them, at the start of detailed placement.

.. list-table::
   :header-rows: 1

   * - Top, ``build/flow`` against ``build/flow8``
     - Run 6 flow
     - Region taken away
   * - Placed setup (ps)
     - -113.0
     - -31.5
   * - Global route, setup (ps)
     - -472.4
     - -151.8
   * - Routed and extracted, setup / hold (ps)
     - -361.7 (run 6)
     - -95.5 / +5.6
   * - After four ECO rounds and the register swap
     - (no ECO at the top)
     - -71.9 / +5.2

Register clock in shift mode
----------------------------

Run 6's shift mode missed hold by 418.6 ps at sign-off, because the 34
``reg_clk`` balance buffers sat between the port and the OA222 multiplexer
that selects ``test_clk``. The clock tree stage now walks from the port,
through the buffers that the tree builder puts on the port's net, to the
first cell that ``test_clk`` also reaches, and puts the balance delay on that
cell's output. On ``build/flow8`` the shift mode's worst hold in the flow's
own timing is +5.6 ps at the fast corner.

Idle clocks in the mode constraints
-----------------------------------

Run 6's flat timing failed hold by 1,406 ps in func and 4,505 ps in shift at
the two multiplexers' OR term, where the idle clocks (``test_clk`` in func
and mbist, ``clk`` and ``reg_clk`` in shift) were toggling inputs of the
running clock and so got a clock gating check. They are now held low by case
analysis in those modes; their port budgets stay. The gating checks are gone
from flat timing on ``build/flow8`` and ``build/flow10``.

Tile output drive
-----------------

On ``build/flow8`` the top had 68 pins over their slew limit, all on 34
nets from tile outputs (``spill_up_data[29]`` worst, 371 ps against 320).
Inside the tile these pins were driven from port registers deep in the
block through about 50 fF of wire (361 ps at the tile's own pin with its 4 fF
load), which the tile's checks do not see, since an output port has no slew
limit of its own. Output buffers at every pin (540 of them, ``build/flow9``)
took the room of the tile's collar address paths, which then missed by 3 ps.
The tile's constraints instead set a 250 ps limit on its outputs, and the
tile's repair drives them within it.

.. list-table::
   :header-rows: 1

   * - Tile
     - ``build/flow`` (run 6)
     - ``build/flow10``
   * - Worst output slew (ps)
     - 361
     - 147
   * - Setup / hold after extraction and the ECO stage (ps)
     - +12.63 / +6.98
     - +3.80 / +6.70
   * - Cells, SLVT share, utilization
     - 129,367, 15.6%, 72%
     - 131,552, 16.0%, 72%
   * - SRAM clock advance, slow / fast (ps)
     - 148.6 / 76.3
     - 123.5 / 61.3

With the new tile views the top has no pin over its limit, but its setup
came out worse than on ``build/flow8``:

.. list-table::
   :header-rows: 1

   * - Top
     - ``build/flow8``
     - ``build/flow10``
   * - Clock tree stage, setup (ps)
     - -122.2
     - -138.2
   * - Routed and extracted, setup / hold (ps)
     - -95.5 / +5.6
     - -154.1 / +4.1
   * - After the ECO stage, setup / hold (ps)
     - -71.9 / +5.2
     - -107.5 / +4.2
   * - Pins over their slew limit
     - 68
     - 0
   * - Cells, SLVT share
     - not counted
     - 239,703, 15.6%

The worst ends on ``build/flow10`` are the spill port's inputs
(``spill_awready`` into the outstanding-write counter, ``spill_rdata`` into
``r_data`` through hold buffers) and the distributor's row inputs. In each,
the input delay counts from the register that sign-off's SDC procedure at_mean_arrival takes as the
core clock's mean arrival, late-derated, and the capture register's clock is
early-derated. Both hang about 860 ps down the top's tree at the slow corner,
so the 5% derate on each side costs about 85 ps. The capture registers' own
late arrival equals the reference's within 3 ps (905 against 908 ps at the
clock tree stage), so moving them on the tree gains nothing: a delay stage on
the clock of the early port registers was tried in ``build/flow11`` and found
no register more than 15 ps ahead of the mean. Nor did the tree builder's
useful skew (``-useful_skew 80`` with the skew limit at 110 ps), which found
no gain over 6 ps. The top's tree is that long because the tiles' own trees
(390 ps at the slow corner) must start early enough for the tiles' registers
to land on the top's. Both experiments were taken back.

The ECO stage's swap of path cells (a764a38) moved the tile from +3.58 to
+3.76 ps and did not move the top's worst slack (2,188 cells swapped), so it
is due to be taken out again.

Own checks on ``build/flow10``
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-routed``
     - tile PASS (0 violations, +3.80 / +6.70 ps); top FAIL (setup -107.49 ps)
   * - ``check-floorplan``
     - every item passes but the chain lengths (tile 2,918, top 1,880)
   * - ``check-scan``
     - PASS: 8 tile chains, all 64 chains of the top with the tile netlists in it
   * - ``check-x``
     - PASS on the RTL and the routed netlists of both levels
   * - ``check-levels``
     - SLVT share PASS (tile 16.03%, top 15.64%, unit 15.94%); clock levels
       PASS (slow corner: top mean 800.0 ps, tiles within 10.2 ps, skew within
       40.1 ps; fast corner: tiles within 11.5 ps, skew within 39.2 ps); flat
       timing FAIL (func setup -89.6 ps at 1,892 ends; func hold -2.1 ps at 6
       ends and shift hold -5.5 ps at 1 end at the slow corner, -4.7 ps at 16
       ends at the fast corner, all inside the top)

On ``build/flow8`` flat timing had passed hold in every mode (+5.2 ps) with
func setup at -63.4 ps. The flat hold misses on ``build/flow10`` are input
ports into the distributor and the register block, whose port budgets count
from a mean that in flat timing takes in the tiles' registers as well.

Sign-off, tile
--------------

``signoff run signoff/wru_tile.toml -D build=build/flow10 -j 6 --record``
ends in SIGNOFF PASS: 27 checks pass and the rest have nothing to judge
(``007-signoff-wru_tile.txt``). The four timing audits (clocks, sdc,
constrained, exceptions) finished for the first time; the three slow-corner
audit sessions took about 68, 68 and 76 minutes, the first two beside the
layout runs, and the whole run 2 h 36 min. The figures went to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        54 of 54 items (setup +4.5 ps, hold +6.5 ps)
   PASS  ir           2 of 2 items (VDD 0.413%, VSS 0.329%, limit 0.5%)
   PASS  mutants      2 of 2 items (27 of 30, control 15 of 20)
   PASS  exceptions   3 of 3 items
   PASS  constrained  26 of 26 items
   PASS  clocks       15 of 15 items
   PASS  sdc          29 of 29 items
   SIGNOFF PASS wru_tile: 27 passed

The drop with the memory test's activity (``signoff/wru_tile_mbist.toml
--only power,ir``) reads VDD 0.449% and VSS 0.338% on the new grid (run 5:
1.11% and 0.78% on the old one), so its pending row was removed
(``007-signoff-wru_tile_mbist.txt``). An earlier full run on ``build/flow``
(run 6's layout rebuilt) had passed every check up to mutants when it was
stopped, since its tile was superseded.

Mutants, top
------------

A new section at the end of the short run puts a group of 1,000 NTILE rows
on one tile (engine 8, ``u_tile_s1``) beside 220 one-row groups on others,
and requires it to leave at 950 rows per 1,000 cycles or more: a tile's lane
carries a result a cycle and the merger takes up to four (plan, Credits and
descriptors, Emission rate). The clean RTL gives 1,000. This catches the
merger's pick (survivor 16): with a copy of the RTL mutated by hand the run
fails at 833 rows per 1,000 cycles. Its first version committed its query
while the run's 900 small CUME_DIST groups were still going in, so their
last ones ran as NTILE and survivor 6 (the divisor clock gate of one divider
unit) came back; the section now waits for them to drain.

.. list-table::
   :header-rows: 1

   * - ``--only bench,mutants`` on the top
     - Caught (of 30)
     - Survivors
   * - Bench of 7f19c42 (run 6)
     - 24
     - 7, 9, 13, 16, 26, 29
   * - Bench of 328598d
     - 24
     - 6, 7, 9, 13, 26, 29
   * - Bench of 69ae1b5
     - 25 (83.3%, against 85%)
     - 7, 9, 13, 26, 29

The five survivors change no output. Survivor 7 inverts a zero-extension bit
of the divider's top carry block, which a SAT proof of the subtraction with
and without it shows (the same bit in block 1 gives a counterexample).
Survivor 9 widens the BIST element compare against 3 to also match 1, which
its case item already ORs in; an equivalence proof of the controller proves
all 153 signals equal. Both proofs were run by hand and are not committed.
Survivors 13, 26 and 29 are argued from reachable states, not proved: an
engine never receives a group start while its rank stage holds an open
group, the spill's held ends are read only in the cycle after a real load,
and ``refill_rows`` stays at or below 2^24 + 1. Sign-off proved none of the
five equivalent.

Sign-off, top
-------------

The top was judged in four runs of ``signoff run signoff/wru.toml -D
build=build/flow10 --only ...``, each with its own ``--out``, after or beside the tile's
run as the machine's memory allowed (``007-signoff-wru.txt``).
The top's configuration now gives each tile copy the tile's own power
(``power.macro_mw``, 137.68 mW from the tile's run).

.. code-block:: text

   --only size,design,crossings,equiv,rtl         all PASS
   --only coverage,gatesim                        PASS (6 of 6, 24 of 24)
   --only bench,mutants                           bench PASS 17 of 17, mutants OPEN 25 of 30
   --only slack,electrical,corners,parasitics     corners PASS, parasitics PASS,
                                                  slack OPEN 50 of 54, electrical OPEN 18 of 19
   --only placement,macros,grid,power,ir,routing,lvs,levels,structure
                                                  structure, placement, power PASS;
                                                  ended by the kernel at 48.9 GB

Sign-off's timing meets every mode and corner but the slow corner of func and
mbist, where setup misses by 82.9 ps (``spill_arready`` into
``reads_outstanding[9]``, 1,308 of 66,631 ends) and the output ``spill_wstrb``
by 9.3 ps. Hold meets everywhere, at worst +0.2 ps (shift, fast corner, a row
input into the distributor), so the register block's shift hold miss of run 6
(-418.6 ps) is gone. The typical corner meets setup by 11.2 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, slow
     - -82.9
     - +19.0
   * - func, typical
     - +11.2
     - +11.6
   * - func, fast
     - +66.6
     - +3.8
   * - shift, slow / typical / fast
     - +5,651.8 / +6,048.5 / +6,255.5
     - +14.7 / +7.6 / +0.2
   * - mbist, every corner
     - as func
     - as func

No pin is over its slew or load limit. ``electrical`` fails on 196 ports
that meet logic with no buffer between: ``clk`` and ``reg_clk`` go straight
into the clock multiplexers, and on 194 data inputs the repair in detailed
placement took out the buffer that timing-driven global placement had put
there, after ``buffer_ports`` had passed those ports over because they had
one (``row_id[109]``: ``rebuffer194`` after global placement, none after
detailed placement). The port buffers need to go in after that repair, and
the clock ports need a buffer ahead of the multiplexers.

The fifth run had the machine to itself. After power had passed (4 of 4,
with the tiles' 137.68 mW a copy) and the drop analysis had written its VDD
half, sign-off's own process grew from 16 GB to 48.9 GB in about 90 seconds
while it was in its drop and routing checks, and the kernel ended it for
memory (``Out of memory: Killed process 2943 (python3) ... anon-rss:48887152kB``).
Its VDD analysis log read a worst drop of 8.82% (61.8 mV, against the top's
1.5%) at 958 mW in all, with an average drop of 18.1 mV. The worst nodes are
the six tile instances, which the analysis reports at their centres (0.638 V
at ``u_tile_n2``), and the top's own cells along the north edge at 0.650 V.
The VSS half and the verdict never came. With the tiles' power counted for
the first time, the top's grid, or the way the tiles' current reaches it,
needs work whatever the check's final figure.

A sixth run, ``--only macros,grid,routing,lvs,levels`` with the machine to
itself, was ended the same way at 49.0 GB, about 30 minutes in, while its
routing check was tracing the top (it had written its grid results and had
not started LVS). The growth therefore comes from the routing check, not the
drop analysis; it stands in ``signoff/pending`` as a ``tool:`` row, and
routing, lvs, macros, grid and levels have no verdict at the top. The
router's own count (0 violations, ``make check-routed``) is the only check
of the top's wiring in this pass.

Not run on the top in this pass: drc (1,307 windows, about four hours of the
whole machine at run 6's pace), the four timing audits (per port, 2,351
ports; the tile's 1,644 ports took 68 to 76 minutes a session), and the
record.
