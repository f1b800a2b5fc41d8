Runs
====

Each row is one run of the flow. Timing is the slow-corner setup slack (with
scan flops, clock gates, 5% OCV and 25 ps uncertainty) of the last stage
reached: estimated from placement up to run 2, from extracted parasitics once
routed. Hold is the fast-corner hold slack of the same stage. Overflow is the
global router's final count of congested edges (it routed without error in
every run), and DRC is the detailed router's count of violations left.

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
   * - 3
     - ``wru_tile``
     - GDS
     - +5.7
     - 0
     - +4.3
     - 3,645
     - 0
     - 31,971 (with macros)
     - 003-first-routed-pass
   * - 3
     - ``wru``
     - detailed routing
     - -449 (global route)
     - -221
     - -25.5
     - 601
     - 45,984
     -
     - 003-first-routed-pass
   * - 4
     - ``wru_tile``
     - GDS, views
     - +13.4
     - 0
     - +4.4
     - 2,550
     - 0
     - 32,928 (with macros)
     - 004-full-pass
   * - 4
     - ``wru``
     - GDS
     - -469.2
     - -378.3
     - +0.7
     - 1,323
     - 44,081
     - 308,011 (with tiles)
     - 004-full-pass
   * - 5
     - ``wru_tile``
     - GDS, views (after the ECO stage)
     - +3.2
     - 0
     - +6.5
     - 2,513
     - 0
     - 33,615 (with macros)
     - 005-workload-and-pin-edges
   * - 5
     - ``wru``
     - GDS
     - -347.8
     - -178.4
     - +1.5
     - 1,107
     - 0
     - 308,009 (with tiles)
     - 005-workload-and-pin-edges
   * - 6
     - ``wru_tile``
     - GDS, views (after the ECO stage)
     - +12.6
     - 0
     - +7.0
     - 3,999
     - 0
     - 33,408 (with macros)
     - 006-tile-grid-and-top-signoff
   * - 6
     - ``wru``
     - GDS
     - -361.7
     - -242.7
     - +4.5
     - 1,183
     - 0
     - 308,468 (with tiles)
     - 006-tile-grid-and-top-signoff
   * - 7
     - ``wru_tile``
     - GDS, views (after the ECO stage)
     - +3.8
     - 0
     - +6.7
     - 4,088
     - 0
     - 33,571 (with macros)
     - 007-top-ports-and-tile-outputs
   * - 7
     - ``wru``
     - GDS
     - -107.5
     - -67.1
     - +4.2
     - 692
     - 0
     - 310,175 (with tiles)
     - 007-top-ports-and-tile-outputs
   * - 8
     - ``wru_tile``
     - GDS, views (after the ECO stage)
     - +1.7
     - 0
     - +5.6
     - 4,160
     - 0
     - 33,484 (with macros)
     - 008-top-layout-checks-and-port-buffers
   * - 8
     - ``wru``
     - GDS
     - -63.6
     - -57.1
     - +6.2
     - 1,471
     - 0
     - 308,559 (with tiles)
     - 008-top-layout-checks-and-port-buffers
   * - 8 (trial, dense grid)
     - ``wru``
     - GDS
     - -136.4
     - -148.1
     - +1.6
     - 4,149
     - 0
     - not kept
     - 008-top-layout-checks-and-port-buffers
   * - 9 (trial, M9 and M8 over the tiles)
     - ``wru``
     - GDS
     - -87.2
     - -51.6
     - +6.1
     - not kept
     - 0
     - not kept
     - 009-top-drc-supply-grid-and-hold-trim
   * - 9 (grid of abf723d)
     - ``wru``
     - GDS
     - -79.2
     - -49.7
     - +4.5
     - 2,831
     - 0
     - not kept
     - 009-top-drc-supply-grid-and-hold-trim
   * - 9
     - ``wru``
     - GDS
     - -78.8
     - -28.0
     - +4.2
     - 2,831
     - 0
     - 309,493 (with tiles)
     - 009-top-drc-supply-grid-and-hold-trim
   * - 10 (spill port counts chosen by the handshakes)
     - ``wru``
     - GDS
     - -67.5
     - -25.5
     - +1.8
     - 812
     - 0
     - 305,415 (with tiles)
     - 010-whole-top-signoff-grid-and-hold-padding
   * - 10 (trial, RTL not landed)
     - ``wru``
     - GDS
     - -159.8
     - -144.1
     - +4.1
     - 1,003
     - 0
     - not kept
     - 010-whole-top-signoff-grid-and-hold-padding
   * - 10
     - ``wru``
     - GDS
     - -80.3
     - -55.6
     - +1.3
     - 1,094
     - 0
     - 305,771 (with tiles)
     - 010-whole-top-signoff-grid-and-hold-padding
   * - 11 (run 10's layout rebuilt)
     - ``wru``
     - GDS
     - -80.3
     - -55.6
     - +1.3
     - 1,094
     - 0
     - 305,771 (with tiles)
     - 011-rebuild-own-drop-check-and-signoff-groups
   * - 12 (trial, flow not landed)
     - ``wru``
     - GDS
     - -58.8
     - -12.3
     - +2.5
     - 1,972
     - 0
     - 304,870 (with tiles)
     - 012-top-clock-mux-hold-trim-and-clock-taps
   * - 13 (four RTL mends)
     - ``wru_tile``
     - GDS
     - +12.4
     - 0
     - +6.0
     - 3,502
     - 0
     - 33,184 (with macros)
     - 013-port-defects-new-layout-and-signoff-groups
   * - 13 (four RTL mends)
     - ``wru``
     - GDS
     - -95.4
     - -42.5
     - +10.2
     - 909
     - 0
     - 304,738 (with tiles)
     - 013-port-defects-new-layout-and-signoff-groups
   * - 14 (trial, every holding register gated)
     - ``wru``
     - GDS
     - -121.8
     - -72.3
     - -7.6
     -
     - 0
     -
     - 014-top-clock-gates-and-input-rate
   * - 14 (trial, merger ungated, 6 threads)
     - ``wru``
     - GDS
     - -76.2
     - -11.7
     - +5.7
     - 1,927
     - 0
     - 306,869 (with tiles)
     - 014-top-clock-gates-and-input-rate
   * - 14 (top clock gates; tile of run 13)
     - ``wru``
     - GDS
     - -118.4
     - -51.6
     - +4.1
     - 1,759
     - 0
     - 305,898 (with tiles)
     - 014-top-clock-gates-and-input-rate
   * - 15 (trial, first RTL round, tree cells left to the builder)
     - ``wru``
     - GDS
     - -146.0
     -
     - +2.5
     -
     - 0
     -
     - 015-top-port-paths
   * - 15 (trial, first RTL round, SLVT tree)
     - ``wru``
     - GDS
     - -88.7
     - -3.8
     - +7.1
     - 958
     - 0
     - 304,789 (with tiles)
     - 015-top-port-paths
   * - 15 (trial, row input register at the west edge)
     - ``wru``
     - detailed routing, stopped
     -
     -
     -
     - 2,637
     - about 1,700
     -
     - 015-top-port-paths
   * - 15 (top port paths, SLVT tree, shift-mode ECO; tile of run 14)
     - ``wru``
     - GDS
     - -45.4
     - -16.0
     - +2.6
     - 2,810
     - 0
     - 304,809 (with tiles)
     - 015-top-port-paths
   * - 16 (trial, top repair settings and SLVT cap; not the layout)
     - ``wru``
     - GDS
     - -44.6
     - -2.0
     - +2.3
     - 2,562
     - 0
     - 306,096 (with tiles)
     - 016-whole-top-signoff-and-repair-trial
