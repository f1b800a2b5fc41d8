Run 13: four RTL mends, both levels laid out again, sign-off in groups
======================================================================

Four faults seen at the ports of ``wru`` were mended in the RTL, each with a
new test of the top testbench that fails on the RTL before the mend. Both
levels were then laid out again by ``make flow`` from the committed files
(the RTL and flow files of commit ed0d586, which later commits leave as they
are) and judged by sign-off in groups. No whole sign-off run was made at
either level.

The mends
---------

Read-back of a spilled group (``wru_ring``, ``wru_engine``). The own-record
reader fetched rows while ``read_limit - fetch_slot``, an 11-bit difference,
was above zero. When the open group spilled, its limit fell to the group's
base slot behind the reader, the difference wrapped to about 2,040, and the
reader fetched slots that by then held rows 1,024 later. The request now
takes the sign of ``read_limit - 1 - fetch_slot``, which is exact from -1,023
to 1,024 slots. The rows that the reader had fetched before the spill left
before any read data returned, so the reader now restarts at the group's
base while the spill unit drains or holds the group that emission waits on.

Slot release in a spilled group (``wru_engine_spill``). The release limit was
``min(sent, safe)``, with ``safe`` falling back to the last returned peer end
while a pushed end was out. When a peer group whose rows had been released
closed, the released count stepped back, the ring read the step as a release
of up to 2,047 slots, and the distributor refilled slots that had not been
spilled. ``last_end`` now follows the resolved count while every pushed end
is back, so the released count never falls. The other modulo distances of
the engine (``ahead``, the emission and spill free limits, the descriptor
pointers and the spill unit's 32-bit counts) cannot see a limit behind their
pointer.

Memory test start (``wru_registers``, ``wru``). The start was accepted on an
idle flag that lags a taken beat by three cycles, while the distributor's
hold acted only from the cycle after the accept. A start is now decided two
core cycles after it arrives, ``row_ready`` is low from the cycle after its
arrival, and the idle flag also takes the distributor's and the units' terms
after their registers. A refused start costs two cycles of ``row_ready``, and
an accepted test reaches the tiles two cycles later (the bench's March C-
figure went from 2,579 to 2,581 cycles).

Input rate (``wru_distributor``). Short groups took the empty rings, so a
1,024-row group landed on an engine still emitting an earlier long group and
the input waited for its credits. The group that a beat leaves open now has
a candidate of its own, proposed a cycle ahead by rank (an empty ring beside
an empty one, then beside one with little left to emit, then rings in use),
and the groups that end within their beat take the lowest ranks that still
give a beat's worth of engines. This mends the 1,024-row pattern but not a
512-row one (see below), and it added about 7,300 cells to the top's
synthesis.

Tests
-----

The bench gained four tests, and its sixteen tests were folded into eight
runs (a run may name several tests, with a full reset of the unit and the
bench between them), because sign-off's design check allows twelve runs.
Each folded run gave the same verdicts, figures and counts as its tests run
alone. Results on the RTL (the simulator, default seed):

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of commit c52588a
     - Run 13's RTL
   * - ``readback`` (1,047 rows, a beat every 8 cycles, and slow variants)
     - ``ERROR 3449000: group 0: result for row ID 24800861 where position 8 (ID 24800461) was due``
     - pass
   * - ``release`` (a peer group of 1,025 rows in a 1,526-row group)
     - ``ERROR 380000: spill record of row 2480086e written at 0000200140, position 20``
     - pass
   * - ``bist_race`` (start against the first beats, offsets -4 to +8)
     - ``ERROR 2623000: result for unknown or already answered row ID 00000000``
     - pass
   * - ``sustained``, 1,024 rows then eleven one-row groups
     - 3,667 rows per 1,000 cycles
     - 4,000
   * - ``sustained``, 512 rows then eleven one-row groups
     - 3,594
     - 3,945 (fails)
   * - ``sustained``, sizes 1 to 1,024
     - 4,000
     - 4,000

The other twelve tests pass on both. Long random runs outside the bench, on
the mended RTL, passed 160 seeds of groups of 1,025 to 2,600 rows with slow
delivery and a slow fabric (4,783 groups, 9.62 M rows). The ``workload``
test reads 4,000 at seeds 1 to 10, 12 and 13, and 3,909 at seed 11, which
was not traced.

In the 512-row pattern every input stall is a beat with four new groups that
finds fewer listed engines than it needs. One-row groups sent to the fullest
rings wait there behind a long group for about 600 cycles, so on average 4.5
engines have no free descriptor and drop out of the search. Thirteen
variants of the engine choice were tried in simulation, and none kept 4,000
on all three patterns. This stays open.

Layout
------

``make flow`` on 6 threads for the tile and 8 for the top. The tile's
stages ran in the build folder of ``/work/trial``, the top's in a copy of it
that took the tile's results unchanged, and the figures are those of the
copy, named ``build/flow`` below.

.. list-table::
   :header-rows: 1

   * - Flow report
     - ``wru_tile``, run 11
     - ``wru_tile``, run 13
     - ``wru``, run 11
     - ``wru``, run 13
   * - Synthesized cells
     - 97,428
     - 97,768
     - 90,170
     - 97,459
   * - Setup, slow corner (ps)
     - +1.70
     - +12.43
     - -80.29
     - -95.37
   * - Setup TNS (ns)
     - 0
     - 0
     - -55.6
     - -42.5
   * - Hold, fast corner (ps)
     - +5.60
     - +5.97
     - +1.25
     - +10.24
   * - Global route overflow (edges)
     - 4,160
     - 3,502
     - 1,094
     - 909
   * - Router violations
     - 0
     - 0
     - 0
     - 0

The top's worst path now runs from ``spill_wready`` through four hold
buffers into the 256 bits of ``u_spill_port.wdata``:

.. code-block:: text

   spill_wready to u_spill_port.wdata[69], build/flow, final, slow corner
    816.40  816.40   clock network delay (propagated)      launch, reference pin
    400.00 1216.40 v input external delay
    ...     1488.19   data arrival time
    694.89 1435.59   clock network delay (propagated)      capture
                                                         slack -95.37 ps

It is the same kind of path as before: the port budget counts from the
registers' mean clock arrival, 816 ps down the tree, against a capture 121 ps
earlier.

Sign-off
--------

Groups of ``signoff run --only``, each with its own output folder, on
``build/flow``. Excerpts are in ``runs/013-signoff.txt``.

``wru_tile``: lock, design, placement, parasitics, electrical, slack (setup
+17.1 ps, hold +4.7 ps), corners, routing, power (137.21 mW), ir, size,
structure, grid, crossings, equiv, rtl, macros, lvs, drc (96 of 480
windows) and the four timing audits (clocks, sdc, constrained, exceptions)
pass. Bench fails on the sustained run alone, and so do the
gate-level runs (30 of 32 items pass, on the synthesized and routed netlists,
with the bench before its runs were folded; the sustained run reads the same
3,945 there). Coverage and mutants cannot run, since both need every bench
run to pass.

``wru``: lock, design, structure, equiv, rtl, placement, power, grid,
crossings, electrical, parasitics, corners and lvs pass. Slack passes 52 of 54
items and fails setup in func and mbist at the slow corner:

.. code-block:: text

   fail setup/func/SS: -0.084724 ns (at least 0), spill_wready to
     u_spill_port.wdata[69]$_DFFE_PP_/D; 686 of 66843 endpoints miss, by 34.65 ns in all

Run 11's layout read -68.2 ps on 1,895 ends. Size fails
(97,189 cells against 90,000). Bench fails on the sustained run alone.

The own checks on ``build/flow``:

- ``make check-routed``: tile setup +12.43 ps, hold +5.97 ps, no router
  violation. Top setup -95.37 ps, hold +10.24 ps, no router violation.
- ``make check-floorplan``: everything holds but the chain lengths (tile
  2,918, top 1,886 flops against 1,500).
- ``make check-levels``: func and mbist setup -89.53 ps at the slow corner
  (727 ends, all inside the top), shift hold -23.83 ps at the fast corner
  from ``u_registers.write_response`` to ``csr_bresp[1]`` (3 ends). The SLVT
  share (tile 15.61%, top 20.19%, unit 16.47%) and the clock levels pass.
- ``make check-scan``: every chain shifts. The static trace first stopped at
  a CKINVDCx20 that timing repair had placed on tile chain 1, although the
  shift moved every bit through. The trace now follows clock inverters
  (commit d2b7660), and ``make check-scan-bad`` still fails on its broken
  chain.
- ``make check-x`` and ``make check-ir`` pass (drop VDD 0.387%, VSS 0.541%
  in func and mbist, with the check's own cell powers, not sign-off's).

Not ended when this record was written: the top's ir and macros groups. Not run on this layout: the
whole runs at both levels (so levels, goals and record have no verdict), the
tile's mbist variant, and the top's gate-level runs, coverage, mutants, DRC,
routing check, timing audits and mbist variant.

``signoff run --early`` on both placed DEFs ends PARTIAL with lock,
placement and the four timing audits passed, and ``make equiv`` ends
undecided at both levels (the tile after about 14 minutes with no relation
found between the registers, the top when its 1,640 s share runs out), which
the pending rows excuse.
