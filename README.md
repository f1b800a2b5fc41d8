# Kitalpha-WRU: window ranking unit

The window ranking unit evaluates NTILE, PERCENT_RANK, CUME_DIST, LEAD and LAG
over rows that arrive sorted by window group and order key, four rows a cycle,
and returns one 192-bit result per row. It is built for ASAP7 at 1.35 GHz as a
top level `wru` holding six copies of the hardened tile `wru_tile`, each with
two engines and 16 SRAM macros (12 engines and 96 macros in all), with memory
BIST and scan across the floorplan. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![The tile after routing (run 6): two engines' 16 SRAMs in facing pairs along the south edge, logic and fillers above, ports on the north edge facing the spine](doc/images/wru_tile_routed.png)

**Status: the tile is signed off, the top is not.** Run 8
(`runs/008-top-layout-checks-and-port-buffers.rst`) rebuilt both levels with
the flow of commit f78a199 (`build/flow13`). The tile's full sign-off run on
that layout (`runs/008-signoff-wru_tile.txt`) ends in **SIGNOFF PASS** (28
checks pass). At the top, every check has now had a verdict in groups of
`--only` runs but DRC, which has not been run (1,307 windows, four to five
hours of the whole machine). On run 7's layout (`build/flow10`) grid,
macros, power, LVS, routing, levels and the four timing audits pass (the
routing check needed a 56 GB swap file: sign-off's process peaked at 46.3 GB);
on `build/flow13` electrical passes (every port buffered), setup misses by
75.5 ps in func and mbist at the slow corner behind the input ports' budgets
(hold meets, +4.9 ps), and the static drop is 6.34% (VDD) and 6.04% (VSS)
against 1.5%. The earlier groups of run 7 (size, design, structure,
crossings, equiv, rtl, bench, coverage, gate-level runs, corners,
parasitics, placement) passed on run 7's layout and were not rerun on
`build/flow13`; the mutant rate is 25 of 30 against 26. goals and record
need a whole run of the top in one piece, which has not been made.

Figures are from run 8: RTL of commit 43c1f74, the layout of both levels
from the flow of commit f78a199 (`build/flow13`), unless a row names run 7.

**RTL freeze** was declared at da8b8a1 (`runs/004-full-pass.rst`): die
988.2 x 658.8 um (0.651 mm2), tile 295.488 x 157.680 um (0.0466 mm2). The one
RTL change since (43c1f74) came from the failing workload run and from the
gate-level runs' credit assertion (`runs/005-workload-and-pin-edges.rst`);
the outlines are unchanged.

## Targets and results

| Target | Limit | Measured (run 7) | Status |
|---|---|---|---|
| Core clock, slow-corner setup after extraction (5% OCV, 25 ps) | slack at least 0 | tile +1.70 ps; top -63.6 ps in the flow, -75.5 ps in sign-off's func session (run 8) | tile met, top open |
| Hold after extraction, fast corner | slack at least 0 | tile +5.60 ps; top +6.23 ps (run 8) | met |
| Sign-off timing, every mode and corner | no negative slack | tile: 54 of 54 pass in sign-off (worst setup +4.5 ps, hold +6.5 ps); top: func and mbist setup -82.9 ps at the slow corner, every other mode and corner met, hold +0.2 ps at worst (run 7) | tile met, top open |
| Router violations | none | tile 0; top 0 | met |
| Sustained input rate, groups up to 1,024 rows | at least 4,000 rows per 1,000 cycles | 4,000 (`workload`, seeds 1 to 13); one-row and eight-row groups 4,000 (`short`) | met |
| March C- over all 96 macros | at most 20,000 core cycles | 2,579 (one session of 16 a tile), 10,257 (four sessions of four) | met (simulation) |
| Synthesized cells, tile | at most 135,000 (1.5 x the locked 90,000) | 97,428 | met |
| Synthesized cells, top's own logic | at most 90,000 (1.5 x the locked 60,000) | 90,211 synthesized; sign-off's size check passed on run 6's 90,091 (it leaves buffers and ties aside) | met |
| Unit size | about 300,000 cells, 96 macros | 674,779 synthesized cells, 96 macros | open (over twice the estimate) |
| SLVT share | at most 25% at each level and over the unit | tile 16.0%, top 15.6%, unit 15.9% after routing (`make check-levels`) | met |
| Flat timing across both levels, every mode | no negative slack | func setup -89.6 ps, func hold -2.1 ps at 6 input ports, shift hold -5.5 ps, all inside the top (`make check-levels`) | open |
| Scan | 64 chains, at most 1,500 flops each | tile chains 2,918, top chains 1,880; every chain shifts (`make check-scan`) | open |
| SRAM clock advance (design review R8) | at least 40 ps at the fast corner | 61.3 ps fast, 123.5 ps slow (least over the 16 SRAMs) | met |
| Tile utilization | 62% | 62% at floorplan, 72% routed; tile 295.5 x 157.7 um | met at floorplan |
| Outline | 3:2, channels at most 12 um | 988.2 x 658.8 um, channels 10 um, spine 333 um | met |
| TSV keep-out, pin sides, macro orientation, layers | as specified | held by `make check-floorplan` | met |
| Static IR drop | 0.5% in the tile, 1.5% at the top, in `func` and `mbist` | tile func passes in run 8's tile sign-off; tile mbist VDD 0.449%, VSS 0.338% (run 7); top VDD 6.34%, VSS 6.04% (run 8; run 7's grid read 8.82% and 11.68%) | tile met, top open |
| Coverage, lines and branches | 90% at each level | sign-off's coverage check passes at both levels | met |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | tile 27 of 30 (90%), control draw 15 of 20; top 25 of 30 (83.3%), control draw 18 of 20 | tile met, top open |
| Gate-level runs | every bench run on both netlists, random starts | tile 24 of 24 (run 7); top 24 of 24 on run 6's netlists, not rerun | tile met, top not rerun |
| Input to bank latency | at most 9 cycles | 8 by construction (`doc/plan.rst`); not measured | not measured |
| Equivalence, routed netlist against RTL | proved | sign-off's equiv and rtl checks pass on the tile (run 7) and passed on run 6's top; the project's own proofs end undecided at their budget | tile met by sign-off, top not rerun, own proofs open |
| Scan shift through every chain, X after reset | every chain shifts, no unknown control output | 8 tile chains and 64 top chains shift (`make check-scan`); no X after reset on RTL and routed netlists (`make check-x`) | met |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Top setup: -75.5 ps at sign-off (run 8) behind the input ports' budgets,
  1,160 of 2,242 ends behind `res_ready`; a register stage behind those
  inputs or a shorter top clock tree is the next change.
- Top drop: 6.34% / 6.04% against 1.5%. A denser M8 and M9 mesh read 1.94% /
  1.62% but its via stacks down to M5 cost routing and 73 ps of setup (run 8,
  trial `build/flow12`); a grid that keeps those stacks is the next step.
- Top DRC has not been run; the top has had no whole sign-off run in one
  piece (so goals and record have no verdict), only groups.
- Mutants at the top: 25 of 30 against 26 (five survivors, argued equivalent).
- The unit is more than twice its cell estimate, so the scan chains are about
  twice their limit; flat timing fails on the top's setup (-63.6 ps) and
  passes hold in every mode (run 8).

## Building

| Command | What it does |
|---|---|
| `make flow` | both levels from synthesis to GDS: floorplan, grid, scan swap, placement, scan stitching, clock trees, routing, ECO on the routed database, extraction, GDS; the tile's LEF and a timing model per corner between them |
| `make pictures` | pictures of both placed levels |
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
