# Kitalpha-WRU: window ranking unit

The window ranking unit evaluates NTILE, PERCENT_RANK, CUME_DIST, LEAD and LAG
over rows that arrive sorted by window group and order key, four rows a cycle,
and returns one 192-bit result per row. It is built for ASAP7 at 1.35 GHz as a
top level `wru` holding six copies of the hardened tile `wru_tile`, each with
two engines and 16 SRAM macros (12 engines and 96 macros in all), with memory
BIST and scan across the floorplan. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![The tile after routing (run 6): two engines' 16 SRAMs in facing pairs along the south edge, logic and fillers above, ports on the north edge facing the spine](doc/images/wru_tile_routed.png)

**Status: not signed off.** Both levels are routed to GDS at full size with
no router violation (run 6, `runs/006-tile-grid-and-top-signoff.rst`). The
tile's full sign-off run of run 5 (`runs/005-signoff-wru_tile.txt`) passed 21
checks, among them slack (54 of 54), drc, lvs, power, gate-level runs and
coverage. On run 6's new grid the tile passes the static drop (VDD 0.36%, VSS
0.33% against 0.5%) and the mutant rate (27 of 30). Its four timing audits
(SDC, clocks, constraints, exceptions) ran past their time-out in run 5 and
had not finished in run 6.

At the top, every check that sign-off printed in run 6 passes but mutants
(24 of 30 against 26): lock, size, design, structure, equiv, rtl, gate-level
runs, bench, coverage, crossings, grid, placement, macros and power (which
leaves the six tiles' own power out, since their timing views carry none). Sign-off's
slow-corner timing session reads func setup -357.8 ps, on the spill outputs,
the spill port and the register block. The top has not had a complete run
on this 47 GB machine: its DRC deck needs about 14 hours on four cores, and
sign-off's own process grew to 41.6 GB, when the kernel ended it.

The figures below are from run 6: RTL of commit 43c1f74, the layout of both
levels from the flow of commit eb534d3 (`build/flow7`), and the bench of
commit a1e044b for the mutant rates.

**RTL freeze** was declared at da8b8a1 (`runs/004-full-pass.rst`): die
988.2 x 658.8 um (0.651 mm2), tile 295.488 x 157.680 um (0.0466 mm2). The one
RTL change since (43c1f74) came from the failing workload run and from the
gate-level runs' credit assertion (`runs/005-workload-and-pin-edges.rst`);
the outlines are unchanged.

## Targets and results

| Target | Limit | Measured (run 6) | Status |
|---|---|---|---|
| Core clock, slow-corner setup after extraction (5% OCV, 25 ps) | slack at least 0 | tile +12.63 ps; top -361.7 ps | tile met, top open |
| Hold after extraction, fast corner | slack at least 0 | tile +6.98 ps; top +4.50 ps | met |
| Sign-off timing, every mode and corner | no negative slack | tile: 54 of 54 pass in run 5 (func, shift, mbist at slow and fast; worst setup +4.9 ps, hold +5.4 ps), not rerun on run 6's layout; top: func setup -357.8 ps slow, -240.2 ps typical, shift setup +5,460 ps slow (sign-off's session reports, run 6; the verdict had not printed) | tile met (run 5), top open |
| Router violations | none | tile 0; top 0 | met |
| Sustained input rate, groups up to 1,024 rows | at least 4,000 rows per 1,000 cycles | 4,000 (`workload`, seeds 1 to 13); one-row and eight-row groups 4,000 (`short`) | met |
| March C- over all 96 macros | at most 20,000 core cycles | 2,579 (one session of 16 a tile), 10,257 (four sessions of four) | met (simulation) |
| Synthesized cells, tile | at most 135,000 (1.5 x the locked 90,000) | 97,428 | met |
| Synthesized cells, top's own logic | at most 90,000 (1.5 x the locked 60,000) | 90,091 synthesized; sign-off's size check passes (it leaves buffers and ties aside) | met |
| Unit size | about 300,000 cells, 96 macros | 674,659 synthesized cells, 96 macros | open (over twice the estimate) |
| SLVT share | at most 25% at each level and over the unit | tile 15.6%, top 20.0%, unit 16.6% after routing (`make check-levels`) | met |
| Flat timing across both levels, every mode | no negative slack | func setup -359.1 ps, shift hold -4,505 ps, all inside the top (`make check-levels`) | open |
| Scan | 64 chains, at most 1,500 flops each | tile chains 2,918, top chains 1,880; every chain shifts (`make check-scan`) | open |
| SRAM clock advance (design review R8) | at least 40 ps at the fast corner | 76.3 ps fast, 148.6 ps slow (least over the 16 SRAMs) | met |
| Tile utilization | 62% | 62% at floorplan, 72% routed; tile 295.5 x 157.7 um | met at floorplan |
| Outline | 3:2, channels at most 12 um | 988.2 x 658.8 um, channels 10 um, spine 333 um | met |
| TSV keep-out, pin sides, macro orientation, layers | as specified | held by `make check-floorplan` | met |
| Static IR drop | 0.5% in the tile, 1.5% at the top, in `func` and `mbist` | tile func: VDD 0.36%, VSS 0.33% (sign-off's ir passes); tile mbist: VDD 1.11%, VSS 0.78% on run 5's grid, its run on the new grid was ended for memory; top: not judged | tile func met, rest open |
| Coverage, lines and branches | 90% at each level | sign-off's coverage check passes at both levels | met |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | tile 27 of 30 (90%), top 24 of 30 (80%); control draws pass (15 and 18 of 20) | tile met, top open |
| Gate-level runs | every bench run on both netlists, random starts | pass at both levels (24 of 24 each) | met |
| Input to bank latency | at most 9 cycles | 8 by construction (`doc/plan.rst`); not measured | not measured |
| Equivalence, routed netlist against RTL | proved | sign-off's equiv and rtl checks pass at both levels; the project's own proofs end undecided at their budget | met by sign-off, own proofs open |
| Scan shift through every chain, X after reset | every chain shifts, no unknown control output | 8 tile chains and 64 top chains shift (`make check-scan`); no X after reset on RTL and routed netlists (`make check-x`) | met |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- The top's clock tree reaches about 930 ps at the slow corner at the spine
  registers, because the tiles' own trees must start early enough to land on
  the top's registers. Setup after extraction misses by 362 ps on the spill
  outputs, the spill port, the register block and the register port's read
  decode, and 349 pins stand over their slew limit.
- The top has had no complete sign-off run. Its DRC deck runs in 1,307
  windows (about 14 hours on four cores), and sign-off's own process reached
  41.6 GB in run 6, when the kernel ended it. Its timing verdict, power, drop,
  routing, LVS and the timing audits have not printed.
- The top's power and drop count no power inside the tiles: the top's
  configuration needs the tile's own figure under `power.macro_mw`.
- In shift mode the register block misses hold by 419 ps: the `reg_clk`
  tree's balance delay sits ahead of the clock multiplexer, so `test_clk`
  reaches the register tree about 400 ps before the core tree.
- Mutants at the top: 24 of 30 against 26. The six survivors change no
  output, or only delay a result by a beat, or need 2^29 rows (listed in
  `signoff/pending`).
- The drop with the memory test's activity has not been run on the tile's
  new grid (1.11% on the old one).
- The unit is more than twice its cell estimate, so the scan chains are about
  twice their limit.
- Flat timing across both levels fails inside the top (-359.1 ps setup,
  shift hold -4,505 ps at the clock multiplexer's gating checks). The clock
  levels across the tiles and the top now pass (within 30 ps).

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
