# Kitalpha-WRU: window ranking unit

The window ranking unit evaluates NTILE, PERCENT_RANK, CUME_DIST, LEAD and LAG
over rows that arrive sorted by window group and order key, four rows a cycle,
and returns one 192-bit result per row. It is built for ASAP7 at 1.35 GHz as a
top level `wru` holding six copies of the hardened tile `wru_tile`, each with
two engines and 16 SRAM macros (12 engines and 96 macros in all), with memory
BIST and scan across the floorplan. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![The tile after routing (run 4): two engines' 16 SRAMs in facing pairs along the south edge, logic and fillers above, ports on the north edge facing the spine](doc/images/wru_tile_routed.png)

**Status: not signed off.** Both levels are routed to GDS at full size. The
sign-off command was run on the routed tile in full and on the routed top in
every group but the DRC deck; both runs were still in their timing audits when
the figures were taken, so some checks have no verdict yet
(`runs/004-full-pass.rst` lists what printed).
The tile routes with no router violation and meets setup and hold at both
corners in all three modes; the top does not close (see Open items). The
figures below are from commit da8b8a1 (RTL and flow), run 4 of `runs/`
(`make flow`), and the sign-off runs recorded in `runs/004-full-pass.rst`.

**RTL freeze** is declared at da8b8a1 (`runs/004-full-pass.rst`): die
988.2 x 658.8 um (0.651 mm2), tile 295.488 x 157.680 um (0.0466 mm2). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, slow-corner setup after extraction (5% OCV, 25 ps) | slack at least 0 | tile +13.4 ps; top -469 ps | tile met, top open |
| Hold after extraction, fast corner | slack at least 0 | tile +4.4 ps; top +0.7 ps (with about 56,000 hold buffers) | met, top at a cost |
| Sign-off timing, every mode and corner | no negative slack | tile: setup and hold pass in func, shift and mbist at the slow and fast corners (54 of 54); top: see `runs/004-full-pass.rst` | tile met, top open |
| Router violations | none | tile 0; top 44,081 at the tile pin edges | tile met, top open |
| Sustained input rate, groups up to 1,024 rows | at least 4,000 rows per 1,000 cycles | 3,237 (`workload`); one-row and eight-row groups 4,000 (`short`) | open |
| March C- over all 96 macros | at most 20,000 core cycles | 2,579 (one session of 16 a tile), 10,257 (four sessions of four) | met (simulation) |
| Synthesized cells, tile | at most 135,000 (1.5 x the locked 90,000) | 97,363 | met |
| Synthesized cells, top's own logic | at most 90,000 (1.5 x the locked 60,000) | 93,883 | open |
| Unit size | about 300,000 cells, 96 macros | 678,061 synthesized cells, 96 macros | open (over twice the estimate) |
| SLVT share | at most 25% at each level and over the unit | tile 15.2%, top 19.3%, unit 16.1% (routed, `make check-levels`) | met |
| Flat timing across both levels, every mode | no negative slack | func setup -522.9 ps, shift hold -4,197 ps, all inside the top (`make check-levels`) | open |
| Scan | 64 chains, at most 1,500 flops each | tile chains 2,917, top chains 1,876 | open |
| SRAM clock advance (design review R8) | at least 40 ps at the fast corner | 54 ps fast, 113 ps slow (least over the 16 SRAMs) | met |
| Tile utilization | 62% | 62% at floorplan, 71% routed; tile 295.5 x 157.7 um | met at floorplan |
| Outline | 3:2, channels at most 12 um | 988.2 x 658.8 um, channels 10 um, spine 333 um | met |
| TSV keep-out, pin sides, macro orientation, layers | as specified | held by `make check-floorplan` | met |
| Static IR drop | 0.5% in the tile, 1.5% at the top, in `func` and `mbist` | not measured: power needs the workload run to pass | open |
| Input to bank latency | at most 9 cycles | 8 by construction (`doc/plan.rst`); not measured | not measured |
| Equivalence, routed netlist against RTL | proved | sign-off's equiv and rtl checks pass at both levels; the project's own proofs end undecided at their budget | met by sign-off, own proofs open |
| Scan shift through every chain, X after reset | every chain shifts, no unknown control output | 8 tile chains and 64 top chains shift (`make check-scan`); no X after reset on RTL and routed netlists (`make check-x`) | met |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- The top's clock tree reaches about 1 ns at the slow corner, because the
  tiles' own 330 ps trees must start early enough to land on the top's
  registers. On that latency the 5% OCV costs about 100 ps on every path
  between branches, which took about 56,000 hold buffers, and setup after
  extraction misses by 469 ps (spill outputs and distributor paths).
- The top's detailed route leaves 44,081 violations on M6 and V6 along the
  tile pin edges.
- The workload run reaches 3,237 rows per 1,000 cycles. A distributor that
  prefers engines with room and a tile lane that follows the open group gave
  3,904 in a trial and are not in yet. Coverage, mutants, gate-level runs,
  power and drop all need every bench run to pass, so they stay open with it.
- The unit is more than twice its cell estimate, so the scan chains are about
  twice their limit, and the top's own logic is over its ceiling.
- Ten tile inputs reach logic without a buffer (sign-off's port_buffers).

## Building

| Command | What it does |
|---|---|
| `make flow` | both levels from synthesis to GDS: floorplan, grid, scan swap, placement, scan stitching, clock trees, routing, extraction, GDS; the tile's LEF and a timing model per corner between them |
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
