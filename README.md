# Kitalpha-WRU: window ranking unit

The window ranking unit evaluates NTILE, PERCENT_RANK, CUME_DIST, LEAD and LAG
over rows that arrive sorted by window group and order key, four rows a cycle,
and returns one 192-bit result per row. It is built for ASAP7 at 1.35 GHz as a
top level `wru` holding six copies of the hardened tile `wru_tile`, each with
two engines and 16 SRAM macros (12 engines and 96 macros in all), with memory
BIST and scan across the floorplan. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![The tile after routing (run 6): two engines' 16 SRAMs in facing pairs along the south edge, logic and fillers above, ports on the north edge facing the spine](doc/images/wru_tile_routed.png)

**Status: the tile is signed off, the top is not.** Both levels were rebuilt from synthesis to GDS
in run 7 (`runs/007-top-ports-and-tile-outputs.rst`), with no router
violation at either level. The tile's full sign-off run on that layout
(`runs/007-signoff-wru_tile.txt`) ends in **SIGNOFF PASS**: all 27 checks
pass, among them slack (54 of 54), drc, lvs, the static drop, mutants,
gate-level runs, coverage and the four timing audits, which finished for the
first time. The run took 2 h 36 min on 6 cores. The drop with the memory test's activity passes
too (VDD 0.449%, VSS 0.338% against 0.5%).

At the top, sign-off's timing meets every mode and corner but the slow
corner of func and mbist, where setup misses by 82.9 ps (run 6: 357.8 ps).
The misses are input ports of the spill port and the distributor, whose
budgets count from the core clock's mean arrival about 860 ps down the top's
tree, so the 5% derate on both sides costs about 85 ps. Hold meets in every
mode (shift at +0.2 ps at worst; run 6 missed by 418.6 ps), and no pin is
over its slew or load limit (run 6: 349 in the flow). Sign-off's checks of
the top, run in groups with `--only`, pass for size, design, structure,
crossings, equiv, rtl, bench, coverage, gate-level runs, corners, parasitics,
placement and power; electrical fails on 196 ports that reach logic with no
buffer, and the mutant draw catches 25 of 30 against 26 (the five survivors
change no output). The drop, routing, LVS, macros, grid and the timing
audits have no verdict at the top, and its DRC deck (1,307 windows, about
four hours of the whole machine at run 6's pace of 2.5 minutes a window) has
not been run.

The figures below are from run 7: RTL of commit 43c1f74, the layout of both
levels from the flow of commit c83d1f7 (`build/flow10`), and the bench of
commit 69ae1b5 for the top's mutant rate.

**RTL freeze** was declared at da8b8a1 (`runs/004-full-pass.rst`): die
988.2 x 658.8 um (0.651 mm2), tile 295.488 x 157.680 um (0.0466 mm2). The one
RTL change since (43c1f74) came from the failing workload run and from the
gate-level runs' credit assertion (`runs/005-workload-and-pin-edges.rst`);
the outlines are unchanged.

## Targets and results

| Target | Limit | Measured (run 7) | Status |
|---|---|---|---|
| Core clock, slow-corner setup after extraction (5% OCV, 25 ps) | slack at least 0 | tile +3.80 ps; top -107.5 ps in the flow, -82.9 ps in sign-off's func session | tile met, top open |
| Hold after extraction, fast corner | slack at least 0 | tile +6.70 ps; top +4.23 ps | met |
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
| Static IR drop | 0.5% in the tile, 1.5% at the top, in `func` and `mbist` | tile func: VDD 0.413%, VSS 0.329%; tile mbist: VDD 0.449%, VSS 0.338%; top: no verdict; sign-off's VDD analysis read 8.82% (61.8 mV at 958 mW) before its process was ended for memory (run 7) | tile met, top open |
| Coverage, lines and branches | 90% at each level | sign-off's coverage check passes at both levels | met |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | tile 27 of 30 (90%), control draw 15 of 20; top 25 of 30 (83.3%), control draw 18 of 20 | tile met, top open |
| Gate-level runs | every bench run on both netlists, random starts | tile 24 of 24 (run 7); top 24 of 24 on run 6's netlists, not rerun | tile met, top not rerun |
| Input to bank latency | at most 9 cycles | 8 by construction (`doc/plan.rst`); not measured | not measured |
| Equivalence, routed netlist against RTL | proved | sign-off's equiv and rtl checks pass on the tile (run 7) and passed on run 6's top; the project's own proofs end undecided at their budget | tile met by sign-off, top not rerun, own proofs open |
| Scan shift through every chain, X after reset | every chain shifts, no unknown control output | 8 tile chains and 64 top chains shift (`make check-scan`); no X after reset on RTL and routed netlists (`make check-x`) | met |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- The top misses setup on input ports (the spill port's ready and read data
  inputs, the distributor's row inputs) by up to 82.9 ps at sign-off. Their
  budgets count from the core clock's mean arrival, about 860 ps down the
  top's tree at the slow corner, and the 5% derate on both the reference and
  the capture register costs about 85 ps. The top's tree is that long
  because the tiles' own trees (390 ps) must start early enough to land on
  the top's registers; a shorter tile tree, or tiles fed from a branch of
  their own, is the next change.
- The top's static drop. With the tiles' own power counted for the first
  time (137.68 mW a copy), sign-off's VDD analysis read 8.82% against 1.5%,
  worst at the tile instances and along the top's north edge, before its
  process was ended for memory. The top's grid, or the way the tiles'
  current reaches it, needs work.
- The top has had no complete sign-off run. Its DRC deck has not been run,
  and sign-off's own process grew to 48.9 GB with the machine to itself and
  was ended by the kernel in its routing check, twice (run 7; 41.6 GB in
  run 6), so routing, LVS, macros, grid, levels and the drop have no verdict
  at the top. This stands as a `tool:` row in `signoff/pending`; no own check
  stands in yet beyond the router's own count of violations (none). The four
  timing audits were not run at the top.
- Ports: 196 of the top's inputs reach logic with no buffer (`clk` and
  `reg_clk` straight into the clock multiplexers, and 194 data inputs whose
  buffer the placement repair took out).
- Mutants at the top: 25 of 30 against 26. The five survivors change no
  output (listed in `signoff/pending`), and sign-off's own proofs settled
  none of them.
- The unit is more than twice its cell estimate, so the scan chains are about
  twice their limit.
- Flat timing across both levels fails inside the top: func setup -89.6 ps,
  and hold by 2.1 to 5.5 ps at input ports whose budgets count from a mean
  that in flat timing takes in the tiles' registers too.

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
