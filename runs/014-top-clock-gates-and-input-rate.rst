Run 14: clock gates at the top, the top laid out again, the input rate
======================================================================

The top's wide holding registers were moved behind clock gates, which brought
its synthesis under the size limit and took ``spill_wready`` off 256 register
enables. The top was then laid out again by ``make flow``. The tile's RTL and
flow files are those of run 13, so its stages were not rerun and its layout is
run 13's. The input rate with 512-row groups among one-row groups was traced
further but not mended.

Clock gates at the top
----------------------

Commits 2f833d9, 75e3346 and db58450. A register that holds its value
between loads had a load multiplexer and, since ASAP7's flops give only QN,
an inverter. The spill port's 24 beat buffers (6,384 registers), the
distributor's two input slots, the W channel's data and skid registers and
the result port's data register now load through ``wru_clock_gate``.
``spill_wready`` and ``res_ready`` each drive one gate enable in place of 256
and 768 register enables. Each gated entry is a register of its own generate
block, placed in its array by a continuous assignment, because sign-off's RTL
check read an array written from several gated clocks as a memory it could
not map.

The merger's lane buffers were tried behind 36 gates as well and taken back.
With them the tree's latest registers, behind gates, ended at 1.05 ns at the
slow corner against 0.85 ns at the distributor's input registers, the top's
mean clock arrival moved from about 0.83 to 0.99 ns, and the port paths,
whose budgets count from that mean, lost about 60 ps more.

.. list-table:: Top, synthesis and flow (slow-corner setup, fast-corner hold, ps)
   :header-rows: 1

   * - Layout
     - Cells
     - Setup
     - TNS (ns)
     - Hold
   * - run 13
     - 97,459
     - -95.37
     - -42.5
     - +10.24
   * - trial, every holding register gated, merger included
     - 67,643
     - -121.84
     - -72.3
     - -7.56
   * - trial, merger ungated, gated entries in arrays, 6 threads
     - 84,421
     - -76.18
     - -11.7
     - +5.65
   * - run 14 (commit db58450, 8 threads)
     - 84,421
     - -118.40
     - -51.6
     - +4.07

The last two differ in the gated entries' register names and in the
thread count, and their worst paths differ: the trial's ran into the
distributor's engine search and the spill port's control registers, run 14's
run from ``spill_arready`` into ``u_spill_port.reads_outstanding``, from
``row_valid`` into ``u_distributor.row_ready_q`` and from ``spill_awready``
into ``u_spill_port.writes_outstanding``. They start at input ports, whose
budgets count from the registers' mean clock arrival, 825 ps down the tree
at the slow corner, against captures 125 ps earlier. ``spill_wready``, run
13's worst start, now reaches a gate enable and five control registers
alone.

Input rate
----------

The ``sustained`` run still reads 4,000, 3,945 and 4,000 rows per 1,000
cycles. The result port carries at most four results a cycle, as many as the
input takes, so a backlog left by one pattern does not drain while rows come
every cycle. The run takes its three patterns back to back. After the
1,024-row pattern some 2,650 rows are in flight, and in the 512-row pattern
that follows, 35 to 68 groups wait in the engines' queues, most of them
one-row groups behind a long group on a busy engine, and up to six engines
have no free descriptor. Run alone from reset in a copy of the bench with the
1,024-row pattern left out, the 512-row pattern reads 4,000, with about 2,200
rows in flight and 5 to 10 groups queued.

Every stall in that phase is a beat whose new groups outnumber the listed
engines and the last candidate. Variants of the engine choice tried in
simulation (1,024-row, 512-row and uniform patterns; none was committed):

.. list-table::
   :header-rows: 1

   * - Variant
     - Rows per 1,000 cycles
   * - run 13's distributor
     - 4,000 / 3,945 / 4,000
   * - one-row groups to the roomiest rings first
     - 3,065 / 3,587 / 3,991
   * - one-row groups to near-empty rings first (four orders)
     - 3,287 to 3,319 / 3,789 to 3,935 / 3,921 to 4,000
   * - class of at least 4, 6 or 8 engines instead of 3
     - 3,284 to 3,739 / 3,705 to 3,979 / 4,000
   * - busy engines listed only with 4, 5 or 6 free descriptors
     - 3,290 to 4,000 / 3,944 to 3,951 / 4,000
   * - the next beat's start flags seen, so a group ending there takes a listed engine
     - 3,984 / 3,943 / 4,000
   * - list renewed in every cycle from engines that keep a descriptor
     - 3,997 / 3,960 / 4,000
   * - the same with busy engines listed only with 5 or 6 free descriptors
     - 3,997 to 3,999 / 3,972 to 3,975 / 4,000
   * - renewal only where it lists at least as many engines as the top-up
     - 4,000 / 3,995 / 4,000, but 3,895 with an 18,000-cycle window, where run 13's distributor reads 3,963
   * - re-listing in take cycles and a guard for the open group
     - about 3,970 over several windows, at 14,316 cells and a 763.8 ps path in the distributor alone

The remaining stalls are beats that find no last candidate, after the last
candidate, its reserve and the proposal were spent on one-row groups at the
ends of three beats in a row, and a long group left open on a nearly full
ring. This stays open.

Layout
------

``make flow`` at commit db58450, with the flow's thread counts (6 for the
tile, 8 for the top). The tile's stages, whose inputs did not change, were
taken from run 13's build; the top ran from synthesis to GDS in about 19
minutes. Top flow figures: setup -118.40 ps (TNS -51.6 ns), hold +4.07 ps,
global route overflow on 1,759 edges with none short of tracks, no router
violation, 305,898 um2 with the tiles. The clock tree stage's hold repair
stopped at its buffer limit after 30,484 buffers (run 13: 14,243), as it did
in both trials; the later stages take the hold to +4.07 ps.

Own checks
----------

On run 14's layout (``build/flow``):

- ``make check-routed``: the tile as in run 13; the top setup -118.40 ps,
  hold +4.07 ps, no router violation.
- ``make check-floorplan``: everything holds but the chain lengths (tile
  2,918, top 1,886 flops against 1,500).
- ``make check-levels``: func and mbist setup -117.12 ps at the slow corner
  (1,335 ends, inside the top), func and mbist hold -3.30 ps at the fast
  corner (6 ends inside the top: ``u_spill_port.awlen`` to ``spill_awlen``
  and paths of the register port), shift hold -14.25 ps at the slow corner
  (1 end). The SLVT share (tile 15.61%, top 13.59%, unit 15.20%) and the
  clock levels pass.
- ``make check-scan`` (8 tile chains and 64 top chains shift) and
  ``make check-x`` pass.
- ``make check-ir`` passes: VDD 0.425%, VSS 0.516% in func and mbist.

Sign-off
--------

Excerpts are in ``runs/014-signoff.txt``.

``wru_tile`` ran whole (``-j 4 --record``) at commit 75e3346 on run 13's
tile layout, which run 14 keeps. Its bench ran the whole unit at that
commit, before db58450 rewrote how the top's gated entries are held, which
leaves their logic as it was. Lock, placement, design, size, structure, grid, crossings,
LVS, equiv, macros, rtl, electrical, parasitics, corners, slack (54 of 54,
setup +17.1 ps, hold +4.7 ps), power, ir, routing and DRC pass. Bench is
OPEN on the sustained run alone, and so are the gate-level runs (14 of 16
items, the sustained run on the synthesized and routed netlists). Coverage
and mutants are OPEN on their run item, since both need every bench run to
pass, and so do the four timing audits (clocks, sdc, constrained,
exceptions). Levels, goals and faults do not apply to the tile. The run
ended in SIGNOFF OPEN (23 groups passed; open: bench, coverage, mutants and
gatesim, each on the listed sustained items) after 2 h 58 min, and wrote
its figures to ``runs/signoff.csv`` (setup +17.1 ps, hold +4.7 ps, power
137.97 mW, 97,752 synthesized cells in sign-off's own synthesis).

``wru`` ran in groups on run 14's layout. A first run on the trial layout
with gated entries in arrays ended the RTL check in an error:

.. code-block:: text

   ERROR rtl          0 of 1 items passed
        error run: read_slang: these cells are in no Liberty file and no
        [[macro]]: $mem_v2

which commit db58450 mends. On run 14's layout lock, design, structure,
equiv, rtl (5 of 98,258 compare points rest on 20,000 random cycles,
``u_registers.drop_sum``), crossings and size pass; the size check first
failed only because the pending row ``wru:size:cells`` had nothing left to
excuse, and passes with the row removed. Bench is OPEN on the sustained run
alone. Placement, parasitics, electrical and corners
pass. Slack passes 51 of 54 items:

.. code-block:: text

   fail setup/func/SS: -0.1014 ns (at least 0), spill_arready to
     u_spill_port.reads_outstanding[9]$_DFF_P_/D; 1081 of 66872 endpoints
     miss, by 37.72 ns in all
   fail hold/shift/SS: -0.006398 ns (at least 0), csr_arvalid to
     u_registers.csr_rresp[0]$_DFFE_PP_/D; 1 of 66936 endpoints miss
   fail setup/mbist/SS: as func

In sign-off's timing the port budget starts 832 ps down the tree, and the
capture register's clock arrives 108 ps earlier. Run 13's layout read
-84.7 ps on 686 ends.

Not run on run 14's layout: the top's whole run (so levels, goals and record
have no verdict), its power, ir, grid, clocks, sdc, constrained, exceptions,
macros, LVS, DRC and routing groups (the group run that held them was
stopped when its sign-off process had grown to 39 GB beside CI's checks),
its gate-level runs, coverage and mutants, and both levels' mbist variants.
