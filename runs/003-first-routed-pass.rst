Run 3: first routed pass and first full sign-off of the tile
============================================================

Both levels were taken through clock trees, global and detailed routing,
extraction and GDS for the first time (``make flow``), and the sign-off command
ran in full on the routed tile. The RTL was that of 69db73d with the new top
units of the distributor and spill port; the engine changes of run 4 were not
in yet.

Clock trees
-----------

The first tile tree put the SRAM clock pins on the register tree, and a branch
hung from the clock root with one buffer for eight SRAMs gave them 430 to
520 ps at the slow corner, later than the registers (362 ps): the resistive
wire of a group spanning 150 um and eight 25 fF clock pins. Branches fed from
tree buffers near each SRAM left the advance anywhere between 16 and 86 ps,
depending on the tree. The tree stage now builds a second tree for the 16 SRAM
clock pins from the clock port after the register tree, and sets the advance
with delay buffers at either root:

.. code-block:: text

   ss: registers' mean latency 339.0 ps, SRAM clock pins 173.1 to 205.1 ps, least advance 133.9 ps
   ff: registers' mean latency 200.2 ps, SRAM clock pins 108.5 to 131.2 ps, least advance 69.1 ps

At the top the core tree reaches about 1 ns at the slow corner, because each
tile's own 330 ps must start early enough to land on the top's registers,
and ``reg_clk``'s small tree was 650 ps earlier. Cross-domain paths and scan
links between the domains then failed hold by up to 200 ps. The ``reg_clk``
root now gets delay buffers until its mean latency matches the core clock's
over both corners (35 stages; 40 ps late at the slow corner, 28 ps early at the
fast one), and ``reg_clk`` flops go last in the scan chains.

Routing
-------

Placement blockages of 45% density over the SRAM pin channels moved the
crossing wires to the tile's middle column (7,752 nets across 6,435 tracks) and
cost 230 ps of setup, so they were taken out. The first detailed route of the
tile left 172 violations, almost all at the tile's top edge, where the pins
had been placed before the power grid and sat on its M5 straps, and ten at the
abutment of the stacked peer-end macros. Pins now go in after the grid, and the
upper peer-end macro keeps a 1.2 um gap. The tile then routed with no
violation in 70 s on 8 threads.

The first routed top left 45,984 violations at the tile pin edges (M5 and M6
shorts, M6 end-of-line, V6 cut spacing), where the top's M5 straps came within
2 um of the tile pins and the tile grid's M6 to M7 vias used a 78 nm pitch. The
straps now keep 5 um from the tiles and the vias use the pitch the V6 rule
needs; see run 4 for the result.

.. list-table::
   :header-rows: 1

   * - Tile
     - first route
     - pins after grid, macro gap
   * - Router violations
     - 172
     - 0
   * - Setup / hold after extraction (ps)
     - +7.7 / +4.1
     - +5.7 / +4.3
   * - Cells / utilization
     - 112,585 / 71%
     - 114,084 / 71%

Sign-off of the tile
--------------------

``signoff run signoff/wru_tile.toml -j 4`` ran for over two hours and was
stopped in its timing audits and DRC windows, once the RTL of run 4 was ready.
While it ran, top units of the bench's RTL changed underneath it, so its bench,
coverage, mutant and power lines are of mixed RTL. Its lines:

.. code-block:: text

   PASS  placement    4 of 4     PASS  lvs          7 of 7     PASS  equiv        6 of 6
   PASS  rtl          6 of 6     PASS  macros      11 of 11    PASS  corners     14 of 14
   PASS  slack       54 of 54    PASS  crossings    4 of 4     PASS  routing      6 of 6
   PASS  grid         7 of 7     PASS  parasitics   3 of 3     PASS  design      14 of 14
   FAIL  structure    unread_input: spill_down_resp[0], spill_down_resp[1]
   OPEN  bench        run/test=workload: 2627 rows per 1,000 cycles, below 4,000
   FAIL  electrical   port_buffers: 10 ports meet logic with no buffer or pad between
   ERROR power, ir    the workload fails on the final netlist, so no activity
   ERROR coverage     the workload run fails
   ERROR mutants      with no mutant on, runs fail on the RTL as Yosys reads it
   FAIL  gatesim      every run fails from the all-ones start: a spill write at time 0

What followed:

- ``spill_down_resp`` is listed under ``[[allow]]`` with its reason.
- The mutant runs failed because Yosys writes the rank stage's packing
  part-select with a negative offset, which Verilator computes wrongly; the
  loop now uses constant slot indices (run 4).
- The scoreboard judged spill writes before the first reset had acted, which
  every gate-level run from an all-ones start hit; it now waits for the reset.
- The ten unbuffered tile inputs are still open: the placement stage does not
  put a buffer on every port.
- Power and drop need the workload run to pass, which it does not yet.
