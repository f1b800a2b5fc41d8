Runs
====

Each row is one run of the flow. Timing is the slow-corner setup estimate of
the placed database (with scan flops, clock gates, 5% OCV and 25 ps
uncertainty); hold, overflow and DRC are blank until the clock tree and
routing stages exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - ``wru_tile``
     - detailed placement
     - -178
     - -297
     -
     -
     -
     - 35,799 (with macros)
     - 001-first-synthesis
   * - 1
     - ``wru``
     - detailed placement
     - -207
     - -164
     -
     -
     -
     - 336,633 (with tiles)
     - 001-first-synthesis
   * - 2
     - ``wru_tile``
     - detailed placement
     - +11.5
     - 0
     -
     -
     -
     - 30,352 (with macros)
     - 002-engine-and-top-cut
   * - 2
     - ``wru``
     - detailed placement
     - -201.9
     - -99.9
     -
     -
     -
     - 292,617 (with tiles)
     - 002-engine-and-top-cut
