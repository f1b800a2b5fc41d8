Run 16: the top's whole sign-off run, and a trial of the top's repair settings
==============================================================================

The layout is run 15's at both levels (``build/flow``, made by ``make flow``
at commit 308169f). The top's first whole sign-off run was made on it, at
commit 79478f9 with the pending rows of this record. Beside it ran small
scratch benches and a trial, which laid the top out again from run 15's
global placement with other repair settings. The trial was not taken as the
layout, for the reasons below. The input rate was worked on again in the
distributor and is still short.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/wru.toml --record`` started at 17:58 and used the
default core count. Its printed lines are in ``runs/016-signoff.txt``.

Twenty-three groups had a verdict when this record was written, 5 h 20 min
into the run; the run had not ended, so it has no verdict line and wrote no
figures to ``runs/signoff.csv``.

- Pass: lock, design, size, structure, equiv, rtl, placement, crossings,
  electrical, parasitics, corners, DRC, grid, LVS and macros. These are the
  top's first DRC and LVS verdicts on a current layout. The kit's DRC deck
  ran on 1,307 of the die's 6,534 windows, as sign-off draws them, and found
  nothing that it judges. LVS traced the GDS's metal and vias to the cells'
  pins (the kit has no LVS deck), with the tiles taken at their pins.
- Open on listed rows: bench, coverage and mutants (the sustained run), and
  slack (-31.6 ps in func and mbist at the slow corner, 422 ends, as in
  run 15's group run).
- Fail: gatesim, 7 of 16 items. Both netlists fail ``sustained`` as the RTL
  does. The synthesized netlist also fails every other run from start state
  seed2 (below).
- No verdict: power, ir, routing, clocks, sdc, constrained, exceptions,
  levels, goals, faults and record. After its first two hours the run
  started one tool at a time: the timing audit of each mode took over an
  hour at the slow corner (func ended at 21:24, shift ran past 22:35), and
  the grid's VSS check, LVS, the routing strips and the power analysis
  waited behind them. Its process reached 36 GB. A whole run of the top
  therefore needs more hours than were left, or an explicit core count
  (``-j``), which this run did not give.

Gate-level runs from a random start
-----------------------------------

The gate-level runs of the top had not been made since run 11. From start
state seed2, the synthesized top netlist trips the tile's credit check
(``wru_tile_ports``: merge credits over their start value) three cycles
after time zero, while the bench still holds reset, in every run. The routed
netlist passes the same runs from the same seeds, and runs 10 and 11 passed
all 24 items. A probe bound to the tile's port logic in a copy of that
netlist's run showed the cause. The core reset chain (``u_reset_core``) is a
plain shift register, so from a random start its output carries the chain's
random bits until the asserted reset has passed through it. Tile ``n2`` saw
reset low at the first edge, which armed the check, and high at the next
two, while the spine's random state delivered a credit: the count rose to
seven against six. The RTL bench did not show it from 12 random start
states, nor from each of the 16 start values of the chain at 3 seeds; why the
netlist's spine still held a credit after the first reset cycle was not
traced.

By the same cause, registers that the core reset clears can move for up
to three cycles after power-up while ``rst_n`` is held (reasoned, not
simulated at the ports). The mend is a chain that an asserted reset
clears at its first edge. It changes the top, so it waits for the next
layout, and stands in the pending list as ``wru:gatesim:synth/*``.

Trial of the top's repair settings
----------------------------------

Run 15's misses lie at -25 to -45 ps over about 40 groups of paths (732
ends in a timing run on the flow's extracted parasitics): the distributor's input and engine choice,
the output selects, the spill read captures, the register port and the spine
stages. The repair stopped at the same floor in each, while the spine holds
about 24,000 um2 of cells in some 330,000 um2. The place-and-route tool's
repairs price area against period, and its default price leaves such
misses. The trial reran the top from run 15's global placement with high
effort, area priced at 20% for 1% of period, spacing kept free beside long
late nets, and the repair closing every end within reach while the clock
stays missed. The ECO stage then gave 1,954 cells with 289 ps or more of
setup slack their LVT twin, because the first pass read 25.13% SLVT
against the specification's 25%. The tile was not rerun. Neither the settings nor
the SLVT cap were taken into the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (layout)
     - Trial
   * - Flow setup after the ECO rounds
     - -45.38 ps, TNS -14.7 ns
     - -44.61 ps, TNS -1.96 ns
   * - Flow hold
     - +2.63 ps
     - +2.31 ps
   * - SLVT share, top / unit
     - 11.96% / 14.93%
     - 24.00% / 17.17%
   * - Flat setup, func and mbist (``make check-levels``)
     - -47.76 ps, 729 ends
     - -41.18 ps, 251 ends
   * - Flat hold, func and mbist at the fast corner
     - +2.84 ps
     - -5.51 ps, 169 ends, the worst on the ``spill_rdata`` and ``spill_wready`` inputs
   * - Flat hold, shift
     - +2.84 ps
     - -7.15 ps, 273 ends, the worst on the same inputs
   * - Clock levels at the fast corner
     - pass, tile skew +29.1 ps
     - fail, ``u_tile_n0`` skew -61.3 ps against 60 ps
   * - Mean register latency of the top, slow / fast corner
     - 814.0 / 552.2 ps
     - 848.3 / 590.9 ps
   * - Own drop check (``make check-ir``), VDD in func
     - 0.469%
     - 0.438%
   * - Sign-off slack
     - -31.6 ps, 422 ends, TNS -3.42 ns
     - -38.6 ps, 55 ends, TNS -0.32 ns (``row_mask[0]`` into
       ``u_distributor.main_control[0]``); hold met in every mode

The trial closed most of the ends within reach (sign-off: 55 ends against
422), but the worst end, an input path whose budget counts from the
registers' mean arrival, came out 7 ps worse in sign-off. Its clock tree
came out 34 ps later at the slow corner, so the tiles' registers
sit earlier against the top's, and flat timing reads the spill inputs
below hold, where the top alone meets it. The port hold margin of the
ECO rounds covers the outputs and the register port's inputs, not the spill
and row inputs. The trial is therefore not the layout: its worst setup is worse in
sign-off, and it fails hold across both levels and the clock levels, which
run 15 meets. A next layout would take its settings together with
that margin on every data input.

Input rate
----------

Two more rounds on the distributor's engine choice were measured in scratch
copies of the bench and not taken into the RTL, since none reached 4,000 on
every pattern.

- A list renewed in every cycle from every engine that keeps a descriptor
  and a group's credit after one more assignment, in an order that puts
  rings about to drain first, reads 4,000 / 3,970 / 4,000 on the three
  patterns of ``sustained`` at three seeds, and 3,947 on the 512-row pattern
  over a 30,000-cycle window (the RTL reads 3,945, and 3,900 over 30,000
  cycles). Every other bench run passes with it, and the distributor alone
  synthesizes 10% smaller.
- With that rule, the result port carries 3.997 results a cycle in the
  512-row phase, so the input stalls (0.73% of beats) are the loss. Every
  stalled beat had 8 to 12 engines with a free descriptor and credit. Half
  the stalls are beats with more new groups than listed engines, because the
  class of ranks is a cycle old and often holds three engines; the other
  half wait for a last candidate, because the proposal and the renewed list
  pick the same engine in the same cycle and the proposal is dropped (43% of
  proposals).
- Proposals drawn from a zone of two engines kept apart from the list
  dropped none and read 3,984 on the 512-row pattern, but made the
  proposal too rare for one-row groups: ``workload`` read 3,882 and
  ``short`` failed.

Not run
-------

- The tile's whole run: the machine runs one whole sign-off at a time. The
  tile's layout and RTL are those of run 14's whole run.
- The memory test variants of sign-off (``wru_mbist``, ``wru_tile_mbist``).
- The trial's other sign-off groups (power, drop, grid, routing, DRC, LVS,
  clocks, gate-level runs).
