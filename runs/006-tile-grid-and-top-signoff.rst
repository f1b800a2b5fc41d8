Run 6: denser tile straps, the top's sign-off checks
=====================================================

This run took the RTL of commit 43c1f74 (unchanged since run 5) through
``make flow`` at both levels in ``build/flow7``, with the flow of commit
eb534d3. Synthesis was not repeated: the tile's and the top's netlists are
run 5's, kept with ``make -o``. The tile was laid out on 6 threads, the top on
8, against the new tile's views.

Tile grid
---------

Run 5's tile dropped 0.85% on VDD and 0.77% on VSS against 0.5%. The worst
nodes of sign-off's drop map (``ir/VDD.voltage.csv``) lay in three places:
the first row above the peer-end SRAMs, where the core's M5 straps stopped at
the macros' 2 um halo and left the row fed only along its 18 nm rails; the
channels between SRAM pairs; and the top rows under the pin edge. The M1 and
M2 rails read about 70 and 46 ohm an um in sign-off's extraction, so the
distance from a cell to the next M2 to M5 via stack decides most of the drop.

The core's M5 straps now stand 2.7 um apart (5.4 before), and the SRAM grid's
halo is 0.5 um (2 before), so the core straps reach the rows next to each
macro.

.. list-table::
   :header-rows: 1

   * - Figure (tile, func)
     - Run 5 (``build/flow6``)
     - Run 6 (``build/flow7``)
   * - Static drop, VDD
     - 0.85% (5.95 mV)
     - 0.36% (2.51 mV)
   * - Static drop, VSS
     - 0.77%
     - 0.33%
   * - Global route overflow
     - 2,650 tracks on 2,513 edges
     - 4,354 tracks on 3,999 edges
   * - Router violations
     - 0
     - 0
   * - Setup / hold after extraction and the ECO (ps)
     - +3.24 / +6.45
     - +12.63 / +6.98

Both run 6 figures come from ``signoff run signoff/wru_tile.toml -D
build=build/flow7 --only power,ir,clocks,sdc,constrained,exceptions``, whose
``ir`` passes (2 of 2). A first run of ``--only power,ir`` had printed the
same VDD figure before the kernel ended it for memory.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wru_tile``
     - ``wru``
   * - Placed setup (ps)
     - -0.72
     - -62.6
   * - After the clock tree, setup / hold (ps)
     - -44.6 / +3.4
     - -210.5 / +0.8
   * - Global route, setup / hold (ps); overflow
     - -13.2 / +3.5; 4,354 tracks on 3,999 edges
     - -461.9 / -4.6; 1,245 tracks on 1,183 edges
   * - Routed, after extraction and the ECO stage, setup / hold (ps)
     - +12.63 / +6.98
     - -361.7 / +4.5
   * - Router violations
     - 0
     - 0
   * - Cells after routing, SLVT share, utilization
     - 129,367, 15.6%, 72%
     - 215,205, 20.0%, 47%

The tile's routed repair met the ECO margin (12 ps) on its own, so the ECO
stage swapped no register. The SRAM clock pins lead the tile's registers by
148.6 ps at the slow corner and 76.3 ps at the fast corner at the least.

The top's figures are those of run 5 within 14 ps: its misses are on the
spill outputs (-361.7 ps on ``spill_arvalid``), inside the spill port and the
register block, and in the register port's read decode, which runs from the
``csr_*`` inputs (700 ps after ``reg_clk`` outside the unit) through about 25
gates to ``csr_rdata``. The routed repair leaves 349 pins over their slew
limit (worst 370.6 ps against 320 on a long wire buffer).

Sign-off, top
-------------

Three runs of ``signoff run signoff/wru.toml`` were made in this pass, none
of them complete:

1. On ``build/flow5`` (run 5's layout), in full, ``-j 4``. After 2 h 10 min it
   had printed the checks below and had started the DRC deck, which sign-off
   runs in 1,307 windows of the top's GDS at about 2.5 minutes a window, four
   at a time: about 14 hours. The timing sessions that were still queued
   behind the deck (func, mbist and shift at the fast corner, mbist typical)
   and power, drop, routing and LVS would have waited for it, so the run was
   stopped.
2. On ``build/flow7``, every check but bench, coverage and mutants (judged
   in the first run on the same RTL) and drc, ``-j 6``. Sign-off's own
   process grew in bursts to 36.9 GB and then 41.6 GB, and the kernel ended
   it 52 minutes in, with a 7 GB run of the tile's audits beside it.
3. On ``build/flow7``, the checks that the second run had not printed,
   ``-j 4``, with every other run on the machine marked as the kernel's first
   choice to end. It was still running after 2 h 10 min, when the session
   ended.

.. code-block:: text

   run 1 (build/flow5)
   PASS  lock, size, design, structure
   PASS  bench        17 of 17 runs
   PASS  coverage     6 of 6 items
   PASS  equiv        6 of 6 items
   PASS  gatesim      24 of 24
   PASS  rtl          7 of 7 (4 of 98,039 points rest on 20,000 random cycles)
   OPEN  mutants      all: 20 of 30 caught, 66.7% (at least 85); control draw passes
   PASS  grid         7 of 7
   FAIL  crossings    unlisted/func, unlisted/mbist: 1,113 crossings with no
                      [[crossing]] entry
   FAIL  macros       7 of 8: its pending row (a kill in run 5) had nothing under it
   PASS  placement    4 of 4

   run 2 (build/flow7)
   PASS  lock, size, design, structure
   PASS  equiv        6 of 6 items
   PASS  gatesim      24 of 24
   PASS  rtl          7 of 7
   PASS  crossings    5 of 5 (with the entries below)

The top's configuration named no clock relation and no crossing. Every
crossing that run 1 found runs between ``clk`` and ``reg_clk`` but one:
``reg_clk`` is ``clk`` divided by two outside the unit with aligned rising
edges, and the paths between them are timed as synchronous paths (plan,
Clocks), so ``related_clocks = [["clk", "reg_clk"]]`` now says so. The other
is ``scan_in``, which the functional SDC cuts and which reaches only the
tiles' scan multiplexers under ``scan_en = 0``; it is listed as static in
func and mbist. ``signoff run signoff/wru.toml --only crossings`` on
``build/flow5`` then passes (5 of 5), as does run 2's crossings on
``build/flow7``.

Sign-off, tile
--------------

The tile's full run on ``build/flow7`` (``-j 4``) was started twice beside
the top's runs, and the kernel ended it for memory both times, 18 and 25
minutes in (its own process held 10 to 12 GB, the top's 20 to 26 GB). The
checks that run 5 had not judged, and the drop on the new grid, were then
run on their own:

.. code-block:: text

   signoff run signoff/wru_tile.toml -D build=build/flow7 -j 2
     --only power,ir,clocks,sdc,constrained,exceptions

   PASS  power        3 of 3 items
   PASS  ir           2 of 2 items (VDD 0.36%, VSS 0.33%, limit 0.5%)

The four timing audits of that run were still in their func slow-corner
session (over 60 minutes in run 5 too) when the session ended, so they have
no verdict again. Before the kernel ended them, the two full runs had passed
lock, size, placement, design, structure, grid, crossings, equiv and lvs on
``build/flow7``. The tile's mutant draw with the new bench passes (``--only
mutants``, 27 of 30). The drop with the memory test's activity
(``signoff/wru_tile_mbist.toml``, ``--only power,ir``) was started on the new
grid, and the kernel ended its simulator build for memory, so its figure is
still run 5's (VDD 1.11%, on the old grid).

The printouts are in ``006-signoff-wru_tile.txt`` and
``006-signoff-wru.txt``.

Mutants
-------

Run 5 left six tile and ten top mutants alive. The overflow run now holds
back the fabric's read data while twelve long CUME_DIST groups go out with
distinct keys, and fails unless all twelve engines spill. It then starts a
dropped group on each engine in turn at shift 16 and fails if
``ERROR.spill_overflow`` is set again after a clear, and ends with a one-row
and a 4,100-row group on engine 4 that must spill. The short run adds 900
groups of 2 to 12 rows, so the divisor changes while a divider unit works.
The twelve runs take 26.2 s of simulation together.

.. list-table::
   :header-rows: 1

   * - Draw (``--only bench,mutants``)
     - Run 5
     - Run 6 (bench of a1e044b)
   * - Tile, all modules
     - 24 of 30
     - 27 of 30
   * - Tile, control logic
     - passes
     - 15 of 20
   * - Top, all modules
     - 20 of 30
     - 24 of 30
   * - Top, control logic
     - passes
     - 18 of 20

The top's six survivors were traced in the netlist and in copies of the RTL
mutated by hand. A divider carry block's bit 3 is a zero extension whose
inverse is always 1; the BIST element compare is ORed with another; the
spill's held ends are used only in the cycle after a real load; the ingest
start flag is covered by the rank's own start (not proved); the merger's pick
only delays one tile's result by a beat, and the specification defines no
result order between groups or latency; and bit 29 of ``refill_rows`` needs
2^29 rows. The command's equivalence proofs of the survivors were ended by
the kernel for memory, so none of them was set aside as equivalent. The
tile's survivors are bit 30 of ``base_pos`` (2^30 rows), bit 119 of the bank
arbiter's ingest record (it changes write data only in cycles with no write)
and ``~group_open`` in the rank's start (covered by the distributor's start
flag).

The engine sweeps rely on the distributor's search order with every engine
idle, and the last overflow section on the number of groups that engine 4
has taken by then. A change to either leaves the runs passing but may move
these groups to other engines or descriptors, so the sections check the
engine that spilled but not the descriptor.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check (``build/flow7``)
     - Result
   * - ``check-routed``
     - tile PASS (0 violations, +12.63 / +6.98 ps); top FAIL (setup -361.69 ps)
   * - ``check-floorplan``
     - every item passes but the chain lengths (tile 2,918, top 1,880)
   * - ``check-scan``
     - PASS: 8 tile chains, all 64 chains of the top with the tile netlists in it
   * - ``check-x``
     - PASS on the RTL and the routed netlists of both levels
   * - ``check-levels``
     - SLVT share PASS (tile 15.61%, top 20.02%, unit 16.57%); clock levels
       PASS (slow corner: top mean 854.0 ps, tiles within 12.7 ps, skew within
       28.3 ps; fast corner: tiles within 16.2 ps); flat timing FAIL (func
       setup -359.1 ps at 2,955 ends, hold -1,406 ps at 2 ends, shift hold
       -4,505 ps at 460 ends, all inside the top)

The worst shift hold ends are the gating checks of the clock multiplexer's
OA222 cells, where ``clk`` and ``reg_clk`` meet ``test_clk`` as data; the
worst func hold ends (2) are of the same kind. Sign-off's own shift timing
had not printed when the run ended, so whether it sees them too is not known.

Run 3 printed PASS for placement (4 of 4) and power (4 of 4), and was in its
drop analysis when the session ended; its slack, electrical, routing, LVS,
drop and audit verdicts have not printed. Its power note says that the tile
copies count only what their Liberty views and ``power.macro_mw`` state, and
the tile's timing views carry no power, so the top's power and drop leave the
six tiles out. The top's configuration needs the tile's own figure (138.17 mW
in run 5's tile run) under ``power.macro_mw`` before its drop means anything.
These are the worst slacks of sign-off's timing sessions that run 3 had
written (the fast-corner sessions had not finished):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func, slow
     - -357.8
     - +13.9
   * - func, typical
     - -240.2
     - +9.8
   * - mbist, slow
     - -357.8
     - +13.9
   * - shift, slow
     - +5,459.9
     - -418.6
   * - shift, typical
     - +5,840.0
     - -332.2

The shift misses run from the register block's staging registers on the
``reg_clk`` tree to its active registers on the core tree, both carrying
``test_clk`` through the clock multiplexer. The launch reaches its register
through the multiplexer and six buffers, and the capture through about
twenty, so the capture clock is about 400 ps late. In func the ``reg_clk``
tree's root delay evens the two, but in shift the multiplexer comes after
it. Balancing the two trees below the multiplexer is the next flow change at
the top.
