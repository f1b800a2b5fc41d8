Run 15: the top's port paths, its clock tree cells and hold in shift mode
========================================================================

Run 14's layout missed the top's setup by more than the figures listed
before the RTL mends (sign-off -101.4 ps against -68.2 ps, flat timing
-117.12 ps against -72.0 ps), and failed hold in shift mode and, across both
levels, at a few ports. The failing paths started at input ports or in wide
multiplexers whose selects ran through lookups. The top's RTL was reworked at
those paths, the top's clock tree was given its cells, and the top's ECO
rounds now repair hold in shift mode too. The tile's RTL and layout are
unchanged: its stages were rerun for the new flow files and gave the same
DEF as run 14, byte for byte. The input rate with 512-row groups among
one-row groups was measured again and is still not mended.

Cause
-----

An input's budget counts from the mean clock arrival of the top's
registers, about 0.8 ns down the tree at the slow corner. The derate of
both clock paths, with no reconvergence credit between the reference
register and the capturing one, puts the capture 110 to 130 ps ahead of the
launch at the slow corner, and asks about 90 ps of delay of each input path
at the fast corner, which hold buffers give at about twice that at the slow
corner. A spill input (400 ps budget) keeps about 170 ps at the slow corner,
most of it taken by those buffers, so an input can afford one gate. In run
14, ``spill_arready`` reached ``reads_outstanding`` through a 10-stage
carry chain, ``row_valid`` reached ``row_ready_q`` through five gates, and
``res_ready`` was in the load enable of 772 skid flops.

RTL
---

- Spill port: the address readies select outcomes prepared in registers,
  and an accepted address is counted a cycle later (``writes_accepted``,
  ``reads_accepted``), with the emptiness test unchanged in every cycle. The
  W channel drives its pins from two output entries, each written while free
  through a clock gate whose enable comes from registers, and chosen by a
  registered select, so ``spill_wready`` reaches no gate enable. The W data
  select comes from one-hot head registers computed a cycle ahead, in place
  of two lookups in front of the 256-bit multiplexer.
- Merger: the result port has two output entries in the same way, so
  ``res_ready`` reaches single-bit flops and one-hot selects alone. The
  lane picks and heads come from registered occupancy flags and a one-hot
  turn.
- Distributor: ``row_valid`` selects between prepared outcomes of the slot
  flags, ``row_ready`` comes from a flop with no other load, the slot select
  is one-hot and copied across the beat, and the engine search starts from
  an engine set with prefix counts.

Each unit was compared cycle by cycle with run 14's at its ports in a
random lockstep bench outside the repository (spill port 8 seeds, merger 6,
distributor 22, of 200,000 to 400,000 cycles each), which also caught
planted faults. The top's synthesis fell from 84,421 to 74,143 cells.

Clock tree and flow
-------------------

In the first trial of the new RTL the tree builder chose LVT buffers and
inverters for the top's tree, where run 14 had chosen SLVT. Its registers
sat at 951 ps at the slow corner against 825 ps, and the port paths lost
more than the RTL had gained. The top now names its tree cells, the SLVT
buffers and inverters (``wru_CLOCK_TREE_CELLS``).

The top's ECO rounds now time func and shift at both corners, so hold
repair sees shift mode. On run 14's trim stage this took
``csr_arvalid`` to ``u_registers.csr_rresp[0]`` from -15.3 ps in the flow's
timing to met. The top's output ports and the register port's inputs are
repaired to 10 ps beyond their hold budgets in those rounds
(``flow/wru_port_hold.tcl``), because flat timing read them up to 8 ps worse
than the top alone. The hold trim now keeps 8 ps of fast-corner hold on the
buffers it takes off, where it kept 15, since the ECO rounds repair hold to
their own margin afterwards.

.. list-table:: Top layouts (slow-corner setup, fast-corner hold, ps)
   :header-rows: 1

   * - Layout
     - Cells
     - Setup
     - Hold
     - Note
   * - run 14 (db58450, 8 threads)
     - 84,421
     - -118.40
     - +4.07
     - TNS -51.6 ns, sign-off -101.4, flat -117.12
   * - trial, first RTL round, tree cells chosen by the builder
     - 75,595
     - -146.03
     - +2.50
     - LVT tree, registers at 951 ps
   * - trial, first RTL round, SLVT tree, shift-mode ECO
     - 75,595
     - -89.83
     - +7.18
     - TNS -7.5 ns; flat -82.54 (150 ends), hold met in every mode
   * - the same, hold trim floor 8 ps
     - 75,595
     - -88.67
     - +7.07
     - TNS -3.8 ns; sign-off -80.1 (105 ends, TNS -1.61 ns), hold met in every mode
   * - trial, second round with a row input register held at the west edge
     - 76,639
     - not routed
     -
     - overflow 4,603 tracks south of the TSV field, router stuck at about 1,700 violations, stopped
   * - run 15 (6 threads)
     - 74,143
     - -45.38
     - +2.63
     - TNS -16.0 ns (843 ends), overflow 2,972 tracks, none short, 0 router violations

The third trial held the distributor's new row input register at the west
edge, and its issue logic then drew into the corridor south of the TSV
field, where the spine's buses cross; detailed routing stalled between
1,700 and 1,900 violations and was stopped. A cell density cap on the
corridors then failed detailed placement, because taps and end caps fixed
under the capped area broke its check (DPL-0033). That register was left
out of run 15, whose distributor is the first round's.

Run 15's worst paths are spread over many units at -30 to -45 ps: from
``row_valid`` into the distributor's slot flags (-45.4 ps), from the result
and W output selects to their pins (-37 ps), in the distributor's engine
choice (-37 ps), and ``spill_rdata`` into ``r_data`` (-35.8 ps, a direct
capture behind its hold buffers).

Input rate
----------

Measured on run 14's distributor in the 512-row window of the ``sustained``
run, after the 1,024-row pattern: the result port carried 3.977 results a
cycle, and in none of its 208 short cycles had fewer than four engines a
result ready (187 were two engines behind one tile's lane). On average 3.3
engines had an empty ring while busy engines held all 8 descriptors (4.5
engines at a time), full of queued one-row groups. Of 122 stalled beats, a
choice among all engines with a descriptor and credit would have stalled
none; most followed a beat with four new groups, when the list refill saw
only one engine. A rule that renews the list in every cycle in an order that
prefers draining rings read 4,000 / 3,970 / 4,000 (3,988 on the uniform
pattern at seed 7, and 3,947 on the 512-row pattern with a 30,000-cycle
window) and was not committed. This stays open.

Own checks
----------

On run 15's layout (``build/flow``):

- ``make check-routed``: the tile as in run 14; the top setup -45.38 ps, no
  router violation.
- ``make check-levels``: func and mbist setup -47.76 ps at the slow corner
  (729 ends, inside the top, the worst from the W output select
  ``u_spill_port.w_head_base`` to ``spill_wdata``); hold met in every mode at both corners; the
  clock levels pass (slow corner: top mean 814.0 ps, tile mean +12.1 ps,
  skew +32.5 ps); SLVT share tile 15.61%, top 11.96%, unit 14.93%.
- ``make check-floorplan``: everything holds but the chain lengths (tile
  2,918, top 1,911 flops against 1,500).
- ``make check-scan`` (8 tile chains and 64 top chains shift) and
  ``make check-x`` pass.
- ``make check-ir`` passes: VDD 0.469%, VSS 0.548% in func and mbist.

Bench
-----

``tb/run.sh`` on run 15's RTL: 7 of 8 runs pass. ``sustained`` reads 4,000,
3,945 and 4,000, as on run 14's RTL, and ``mbist_cycles`` is 2,581.
``tb/unit/run_top.sh`` passes.

Sign-off
--------

Excerpts are in ``runs/015-signoff.txt``. ``wru`` ran in groups on run 15's
layout, each with ``signoff run --only`` and an output folder of its own;
no whole run was made. Lock, size, design, structure, equiv, placement, rtl
(4 of 99,440 compare points rest on 20,000 random cycles,
``u_registers.drop_sum``), grid, macros, crossings, power, electrical,
parasitics and corners pass. Slack passes 52 of 54 items:

.. code-block:: text

   fail setup/func/SS: -0.031594 ns (at least 0), row_valid to
     u_distributor.slot_full[1]$_DFF_P_/D; 422 of 67638 endpoints miss,
     by 3.421 ns in all
   fail setup/mbist/SS: as func

Hold meets in every mode at every corner, shift included.

Power passes (935.57 mW). The drop analysis, tried again with signoff 1.6d
for its ``tool:`` row, reads as it did on run 11's layout:

.. code-block:: text

   fail drop/VDD: 1.6134 % (at most 1.5), 11.3 mV at u_tile_n0 (188.352, 574.336)
   fail drop/VSS: 1.7093 % (at most 1.5), 12 mV at u_tile_s1 (493.776, 84.08)

An early run on the placed DEF (lock, placement, sdc, constrained,
exceptions) passes.

Not run to an end on run 15's layout: the clocks group, whose audits ran for
about an hour a mode and corner and had not ended when this record was
written; the routing check, which was started twice beside other groups and
stopped when its process passed 20 and then 30 GB; LVS and DRC, which ran
with it; the gate-level runs, coverage and mutants (the last two wait on the
sustained run); and a whole run at either level.
