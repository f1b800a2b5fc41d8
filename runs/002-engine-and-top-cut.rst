Run 2: engine and top cut down, placed at commit 490e822
=========================================================

Run 1 showed an engine three times its planned size and paths of 27 to 37
logic levels. The 32-stage divider pipeline was replaced by twelve serial
dividers that take divisions in turn (0.375 divisions a cycle an engine, against
the one in three rows needed), the wide register arrays were put behind clock
gates, and the slot release and the spill unit's decisions were registered. At
the top, every register-port output now comes from a flop, the spill port's
valids and readies drive only their pins, and the merger keeps 6 result slots a
tile, which its 8-cycle credit loop needs for 4.5 results a cycle.

``make flow THREADS=8`` on commit 490e822 gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 tile
     - Run 2 tile
     - Run 1 top
     - Run 2 top
   * - Synthesized cells
     - 124,305
     - 88,007
     - 96,258
     - 85,390
   * - Flops
     - 28,314
     - 22,863
     - 32,113
     - 29,411
   * - Placed cells
     - 138,249
     - 97,360
     - 134,470
     - 123,021
   * - SLVT share
     - 13.6%
     - 14.2%
     - 15.3%
     - 10.6%
   * - Outline (um)
     - 295.5 x 177.1
     - 295.5 x 153.4
     - 988.2 x 658.8
     - 988.2 x 658.8
   * - Placed WNS (ps)
     - -178
     - +11.5
     - -207
     - -201.9
   * - Placed TNS (ns)
     - -297
     - 0
     - -164
     - -99.9

The tile now meets placed timing. The top misses by 202 ps, on the spill port's
per-tile buffer occupancy counts and the unit idle flag::

  u_spill_port.occupancy[0][1]$_SDFF_PP0_/D  693.30  895.24 -201.94 (VIOLATED)
  unit_idle$_DFF_P_/D                        687.40  884.03 -196.62 (VIOLATED)
  u_spill_port.wstrb[1]$_SDFFE_PP0P_/D       690.81  876.30 -185.50 (VIOLATED)

Both gather state from all six tiles' channels in one cycle, and their fix is a
registered stage for each tile before the reduction.

The unit still synthesizes to ``6 x 88,007 + 85,390 = 613,432`` cells against
the 300,000 of the Statement of work, and the floorplan check fails only on the
scan chains: 8 tile chains of 2,858 flops and 16 top chains of 1,839, against
1,500. ``ENGINES_PER_TILE`` stays at 2, because one engine a tile halves the
throughput to two rows a cycle and leaves the macro count at 48.

The floorplan check passed utilization, macro orientation and facing pairs,
pin sides, the TSV keep-out and the routing and supply layers at both levels.
Clock trees, hold, routing and the full sign-off were not run.
