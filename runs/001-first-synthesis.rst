Run 1: first synthesis and placement at full size
=================================================

The first complete RTL of both levels was synthesized at the slow corner and
placed through scan stitching and detailed placement, before the RTL was first
committed. Its figures are superseded by later runs and are kept because they
decided the next RTL work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile ``wru_tile``
     - Top ``wru`` (own logic)
   * - Synthesized cells
     - 124,305 (plan 45,000)
     - 96,258 (plan 30,000 to 36,000; locked ceiling 90,000)
   * - Flops
     - 28,314
     - 32,113
   * - Placed cells
     - 138,249
     - 134,470
   * - SLVT share of cells
     - 13.6%
     - 15.3%
   * - Outline
     - 295.5 x 177.1 um
     - 988.2 x 658.8 um
   * - Utilization
     - 62% at floorplan, 68% placed
     - 52%
   * - Placed WNS and TNS, slow corner
     - -178 ps, -297 ns
     - -207 ps, -164 ns

An engine came to about 59,000 cells against the 18,500 planned: the ratio unit
16,100 (the divider pipeline alone held 3,056 flops), the engine's descriptor
queue and control 17,500, the spill unit 7,900, the ring 4,200 (a 1,024-flop
slot flag array), emission 4,200, and the LEAD and LAG readers 2,700 each. At
this size the tile needs at least 19 scan chains and the top 22, against the 8
and 16 of the allocation, and the spine grows to 295 um because the die keeps
its 3:2 shape around the larger tiles.

The worst paths were the divider stage (remainder compare and subtract, about
27 levels), the spill unit's end and row counts into the slot release (35 to 37
levels, some through the tile's combinational spill ready), the spill port's
write strobes behind ``spill_wready`` (12 levels) and the distributor's input
holding register behind ``row_valid`` (17 levels). The register port's
``csr_awready`` followed ``csr_awvalid`` through logic, which leaves a feed-through
path of about 81 ps between the two 700 ps budgets.

Decision: cut the engine's flops and depth (divider stages, slot release, the
descriptor fields), register every register-port output, and reduce the top's
buffers to what the credit loops need, before any clock tree or routing work.
