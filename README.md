# Kitalpha-WRU: window ranking unit

The window ranking unit evaluates NTILE, PERCENT_RANK, CUME_DIST, LEAD and LAG
over rows that arrive sorted by window group and order key, four rows a cycle,
and returns one 192-bit result per row. It is built for ASAP7 at 1.35 GHz as a
top level `wru` holding six copies of the hardened tile `wru_tile`, each with
two engines and 16 SRAM macros (12 engines and 96 macros in all), with memory
BIST and scan across the floorplan. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![Top level after detailed placement: six tiles along the spine, the TSV field keep-out two-fifths from the west edge](doc/images/wru_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size; clock trees, routing, GDS and the full sign-off run are not done yet.
Figures come from commit 490e822: layout from run 2 of `runs/` (`make flow`),
bench from `signoff run --only lock,design,bench`.

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, placed slow-corner setup (scan, clock gates, 5% OCV, 25 ps) | WNS no worse than -37 ps | tile +11.5 ps, top -201.9 ps | tile met, top open |
| Sustained input rate, groups up to 1,024 rows | at least 4,000 rows per 1,000 cycles | 2,627 (`workload`); one-row and eight-row groups pass (`short`) | open |
| March C- over all 96 macros | at most 20,000 core cycles | 2,579 (one session of 16 a tile), 10,257 (four sessions of four) | met (simulation) |
| Synthesized cells, tile | at most 135,000 (1.5 x the locked 90,000) | 88,007 | met |
| Synthesized cells, top's own logic | at most 90,000 (1.5 x the locked 60,000) | 85,390 | met |
| Unit size | about 300,000 cells, 96 macros | 613,432 cells, 96 macros | open (twice the estimate) |
| SLVT share | at most 25% at each level | tile 14.2%, top 10.6% (placed) | met |
| Scan | 64 chains, at most 1,500 flops each | tile chains 2,858, top chains 1,839 | open |
| Tile utilization | 62% | 62% at floorplan, 67% placed; tile 295.5 x 153.4 um | met |
| Outline | 3:2, channels at most 12 um | 988.2 x 658.8 um, channels 10 um, spine 342 um | met |
| TSV keep-out, pin sides, macro orientation, layers | as specified | held by `make check-floorplan` | met |
| Input to bank latency | at most 9 cycles | 8 by construction (`doc/plan.rst`); not measured | not measured |
| Equivalence, last netlist against RTL | proved | tile: the previous netlist proved in about a minute, the 490e822 netlist not decided yet; top undecided at 2,400 s | open |
| Hold, IR drop, DRC, LVS, clock trees, routing | sign-off | not run yet | open |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- The top misses placed timing by 202 ps on the spill port's per-tile
  occupancy counts and the unit idle flag (runs/002-engine-and-top-cut.rst).
- An engine emits 0.39 to 0.52 rows a cycle against about one in the plan, so
  the unit takes 2,627 rows per 1,000 cycles in the workload run.
- The unit is twice its cell estimate, so the scan chains are about twice their
  limit at the present allocation of 8 a tile and 16 at the top.
- The top's equivalence proof is undecided within its time budget, and the
  tile's proof of the 490e822 netlist was still running when this was written.
- Clock trees, routing, GDS, IR drop, coverage, mutants and the full sign-off
  have not been run; `SIGNOFF PASS` has not been reached at either level.

## Building

| Command | What it does |
|---|---|
| `make flow` | synthesis, floorplan, grid, scan swap, placement and scan stitching of the tile, its views, then the same for the top |
| `make pictures` | pictures of both placed levels |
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
| `scripts/` | CI driver and the floorplan check |
| `tests/cases/` | inputs the project's checks use |
