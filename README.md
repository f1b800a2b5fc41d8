# Kitalpha-WRU: window ranking unit

The window ranking unit evaluates NTILE, PERCENT_RANK, CUME_DIST, LEAD and LAG
over rows that arrive sorted by window group and order key, four rows a cycle,
and returns one 192-bit result per row. It is built for ASAP7 at 1.35 GHz as a
top level `wru` holding six copies of the hardened tile `wru_tile`, each with
two engines and 16 SRAM macros (12 engines and 96 macros in all), with memory
BIST and scan across the floorplan. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![The tile after routing (run 6): two engines' 16 SRAMs in facing pairs along the south edge, logic and fillers above, ports on the north edge facing the spine](doc/images/wru_tile_routed.png)

**Status: the tile is signed off, the top is not.** Run 9
(`runs/009-top-drc-supply-grid-and-hold-trim.rst`) gave the top a new supply
grid and bump plan and a layout stage that takes spare hold buffers off its
failing setup paths, and rebuilt the top with the flow of commit 4497fac
(`build/flow17`; the tile is run 8's, unchanged). The tile's full sign-off
run on that tile (`runs/008-signoff-wru_tile.txt`) ends in **SIGNOFF PASS**
(28 checks pass). At the top, every check has had a verdict in groups of
`--only` runs, none in one whole run. On `build/flow17`: power, grid,
macros and electrical pass; LVS, placement, parasitics and corners pass; DRC fails on one rule, M7.W.3 (13,983 markers in the sampled windows), in the new grid's via stacks from M5 to M8; setup misses by 59.6 ps in func
and mbist at the slow corner on 647 ends, behind the spill and row input
ports' budgets and inside the distributor (hold meets, +6.2 ps); the static
drop is 1.64% (VDD) and 2.55% (VSS) against 1.5%, all of it at the tile
instances (run 8: 6.34% and 6.04%). On run 8's layout
(`build/flow13`), DRC failed on two rules in the old grid's via stacks
(M6.W.2, V6.S.1-2-3), which the new grid removes. The routing check and the
four timing audits passed on run 7's layout (`build/flow10`) and
were not rerun on the new grid; the routing check needs a swap file (46.3 GB
at its peak). The earlier groups of run 7 (size, design, structure,
crossings, equiv, rtl, bench, coverage, gate-level runs) passed on run 7's
layout and, with the RTL unchanged, were not rerun; the mutant rate is 25 of
30 against 26. goals and record need a whole run of the top in one piece,
which has not been made.

![The top's supply grid over a 36 x 23 um window of the spine (run 10, build/flow20, drawn by flow/grid_picture.py): M9 straps hatched red, M8 straps blue, M5 green among the signal wires](doc/images/wru_grid.png)

Figures are from run 9 for the top (RTL of commit 43c1f74, the layout of
`build/flow17`) and run 8 for the tile (`build/flow13`'s tile, which
`build/flow17` reuses), unless a row names another run.

**RTL freeze** was declared at da8b8a1 (`runs/004-full-pass.rst`): die
988.2 x 658.8 um (0.651 mm2), tile 295.488 x 157.680 um (0.0466 mm2). The one
RTL change since (43c1f74) came from the failing workload run and from the
gate-level runs' credit assertion (`runs/005-workload-and-pin-edges.rst`);
the outlines are unchanged.

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, slow-corner setup after extraction (5% OCV, 25 ps) | slack at least 0 | tile +1.70 ps; top -78.8 ps in the flow, -59.6 ps in sign-off's func session (647 ends) | tile met, top open |
| Hold after extraction, fast corner | slack at least 0 | tile +5.60 ps; top +4.24 ps in the flow, +6.2 ps in sign-off | met |
| Sign-off timing, every mode and corner | no negative slack | tile: 54 of 54 pass in sign-off (run 8); top: func and mbist setup -59.6 ps at the slow corner, every other mode and corner met, hold +6.2 ps at worst | tile met, top open |
| Router violations | none | tile 0; top 0 | met |
| Sustained input rate, groups up to 1,024 rows | at least 4,000 rows per 1,000 cycles | 4,000 (`workload`, seeds 1 to 13); one-row and eight-row groups 4,000 (`short`) | met |
| March C- over all 96 macros | at most 20,000 core cycles | 2,579 (one session of 16 a tile), 10,257 (four sessions of four) | met (simulation) |
| Synthesized cells, tile | at most 135,000 (1.5 x the locked 90,000) | 97,428 | met |
| Synthesized cells, top's own logic | at most 90,000 (1.5 x the locked 60,000) | 90,211 synthesized; sign-off's size check passed on run 6's 90,091 (it leaves buffers and ties aside) | met |
| Unit size | about 300,000 cells, 96 macros | 674,779 synthesized cells, 96 macros | open (over twice the estimate) |
| SLVT share | at most 25% at each level and over the unit | tile 16.51%, top 13.54%, unit 15.83% after routing (`make check-levels`) | met |
| Flat timing across both levels, every mode | no negative slack | func and mbist setup -65.5 ps (683 ends, all inside the top); shift hold -3.8 ps at the slow corner at one scan input; fast-corner hold met in every mode, +5.60 ps (`make check-levels`) | open |
| Scan | 64 chains, at most 1,500 flops each | tile chains 2,918, top chains 1,880; every chain shifts (`make check-scan`) | open |
| SRAM clock advance (design review R8) | at least 40 ps at the fast corner | 61.3 ps fast, 123.5 ps slow (least over the 16 SRAMs) | met |
| Tile utilization | 62% | 62% at floorplan, 72% routed; tile 295.5 x 157.7 um | met at floorplan |
| Outline | 3:2, channels at most 12 um | 988.2 x 658.8 um, channels 10 um, spine 333 um | met |
| TSV keep-out, pin sides, macro orientation, layers | as specified | held by `make check-floorplan` | met |
| Static IR drop | 0.5% in the tile, 1.5% at the top, in `func` and `mbist` | tile func passes in run 8's tile sign-off; tile mbist VDD 0.449%, VSS 0.338% (run 7); top VDD 1.64%, VSS 2.55%, at the tile instances (run 8: 6.34% and 6.04%) | tile met, top open |
| Coverage, lines and branches | 90% at each level | sign-off's coverage check passes at both levels | met |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | tile 27 of 30 (90%), control draw 15 of 20; top 25 of 30 (83.3%), control draw 18 of 20 | tile met, top open |
| Gate-level runs | every bench run on both netlists, random starts | tile 24 of 24 (run 7); top 24 of 24 on run 6's netlists, not rerun | tile met, top not rerun |
| Input to bank latency | at most 9 cycles | 8 by construction (`doc/plan.rst`); not measured | not measured |
| Equivalence, routed netlist against RTL | proved | sign-off's equiv and rtl checks pass on the tile (run 7) and passed on run 6's top; the project's own proofs end undecided at their budget | tile met by sign-off, top not rerun, own proofs open |
| Scan shift through every chain, X after reset | every chain shifts, no unknown control output | 8 tile chains and 64 top chains shift (`make check-scan`); no X after reset on RTL and routed netlists (`make check-x`) | met |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Top setup: -59.6 ps at sign-off (run 9) on 647 ends. The worst paths run
  from the spill and row input ports through logic (a ten-bit increment of
  `reads_outstanding` behind `spill_arready`), whose budgets count from a
  register 0.847 ns down the top's tree; input paths get no reconvergence
  credit, so the 5% derates on both trees cost about a tenth of that delay. A register stage
  behind those inputs (an RTL change, whose reason is this report) or a
  shorter top clock tree is the next change.
- Top drop: 1.64% / 2.55% against 1.5%, at the tile instances only; the
  spine reads under 1%. The VDD bump rows pass 8 um from the tile centres and
  the VSS rows 17 um; the feed into the tiles (bumps over them, or M8 and M7
  over the tiles) is the next step, judged by sign-off's own drop.
- Top DRC: M7.W.3 in the grid's via stacks (the stack's M7 piece from the
  0.216 um M5 straps is 0.192 um, an even multiple of 32 nm; run 8's 0.12 um
  straps were clean, and 0.312 um straps give a 272 nm piece, which the rule
  allows); the next grid changes the M5 width. The routing check and the
  timing audits have not run on the new grid, and the top has had no whole
  sign-off run in one piece (so goals and record have no verdict).
- Mutants at the top: 25 of 30 against 26 (five survivors, argued equivalent).
- The unit is more than twice its cell estimate, so the scan chains are about
  twice their limit; flat timing fails on the top's setup (-65.5 ps) and on
  one shift-mode hold path at the slow corner (-3.8 ps).

## Building

| Command | What it does |
|---|---|
| `make flow` | both levels from synthesis to GDS: floorplan, grid, scan swap, placement, scan stitching, clock trees, routing, ECO on the routed database, extraction, GDS; the tile's LEF and a timing model per corner between them |
| `make pictures` | pictures of both placed and routed levels and of the top's supply grid |
| `make check-routed` | no router violation and no negative slack at either routed level |
| `make check-scan`, `make check-x` | scan shift through every chain, and no unknown control output after reset (four-state simulation) |
| `make -j3 check-levels` | flat timing across both levels in every mode, SLVT share, clock latency and skew across the levels |
| `make power-sources` | the top's supply bump points for sign-off, from its floorplan |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make equiv` | proves the last netlist of each level equal to the RTL |
| `tb/run.sh [TEST ...]` | the top testbench, every run or the named ones |
| `make ci` | the test command: everything CI runs (`.ci/run` calls it) |

Build outputs go to `build/`, which is best made a link to a folder under
`/var/cache` by hand. Stages rerun when the content of their inputs changes.

## Tools

The project needs the sign-off command `signoff` (configured in `signoff/` for
`wru_tile` and `wru`; only its SIGNOFF PASS counts as signed off), OpenROAD,
Verilator and the ASAP7 platform files under `$FLOW_HOME`. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the step
that each one runs are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `wru_pkg.sv` holds the sizes |
| `models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the top testbench, reference model and protocol monitors; `tb/unit/` unit benches |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages and settings |
| `tools/` | tool command lines, the synthesis script, versions |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |
| `scripts/` | CI driver and the project's own checks |
| `tests/cases/` | inputs the project's checks use |
