# Kitalpha-WRU: window ranking unit

The window ranking unit evaluates NTILE, PERCENT_RANK, CUME_DIST, LEAD and LAG
over rows that arrive sorted by window group and order key, four rows a cycle,
and returns one 192-bit result per row. It is built for ASAP7 at 1.35 GHz as a
top level `wru` holding six copies of the hardened tile `wru_tile`, each with
two engines and 16 SRAM macros (12 engines and 96 macros in all), with memory
BIST and scan across the floorplan. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![The tile after routing (run 5): two engines' 16 SRAMs in facing pairs along the south edge, logic and fillers above, ports on the north edge facing the spine](doc/images/wru_tile_routed.png)

**Status: not signed off.** Both levels are routed to GDS at full size with
no router violation. The sign-off command ran in full on the tile (run 5,
`runs/005-workload-and-pin-edges.rst`, printout in
`runs/005-signoff-wru_tile.txt`): SIGNOFF FAIL with 21 checks passed, among
them slack (54 of 54), drc, lvs, power, gate-level runs and coverage; the
four timing audits ran past their time-out (no verdict), and the static drop
(0.85%, and 1.11% with the memory test's activity, against 0.5%) and the
mutant rate (80% against 85%) are open. The top misses setup by 348 ps after
extraction; its sign-off run was ended by the kernel for memory about an hour
in, while the tile's run and the project's own checks shared the machine,
after every check it had printed passed but mutants (open) and a supply check
killed the same way; its timing, power, drop, routing and deck checks have no
verdict from run 5. The figures below are from run 5: RTL of commit
43c1f74, the tile's layout from the flow of commit e3f4f54 (`build/flow6`),
the top's layout from the flow of commit 0c52682 against the tile views of
the same run before its last ECO (`build/flow5`). Later commits move the
tool-only steps of the layout scripts into `tools/` without changing what
they do, and give the tile's sign-off three times its time-outs.

**RTL freeze** was declared at da8b8a1 (`runs/004-full-pass.rst`): die
988.2 x 658.8 um (0.651 mm2), tile 295.488 x 157.680 um (0.0466 mm2). The one
RTL change since (43c1f74) came from the failing workload run and from the
gate-level runs' credit assertion (`runs/005-workload-and-pin-edges.rst`);
the outlines are unchanged.

## Targets and results

| Target | Limit | Measured (run 5) | Status |
|---|---|---|---|
| Core clock, slow-corner setup after extraction (5% OCV, 25 ps) | slack at least 0 | tile +3.24 ps; top -347.8 ps | tile met, top open |
| Hold after extraction, fast corner | slack at least 0 | tile +6.45 ps; top +1.54 ps | met |
| Sign-off timing, every mode and corner | no negative slack | tile: 54 of 54 pass (func, shift, mbist at slow and fast; worst setup +4.9 ps, hold +5.4 ps); top: not printed in run 5 | tile met, top open |
| Router violations | none | tile 0; top 0 | met |
| Sustained input rate, groups up to 1,024 rows | at least 4,000 rows per 1,000 cycles | 4,000 (`workload`, seeds 1 to 13); one-row and eight-row groups 4,000 (`short`) | met |
| March C- over all 96 macros | at most 20,000 core cycles | 2,579 (one session of 16 a tile), 10,257 (four sessions of four) | met (simulation) |
| Synthesized cells, tile | at most 135,000 (1.5 x the locked 90,000) | 97,428 | met |
| Synthesized cells, top's own logic | at most 90,000 (1.5 x the locked 60,000) | 90,091 synthesized; sign-off's size check passes (it leaves buffers and ties aside) | met |
| Unit size | about 300,000 cells, 96 macros | 674,659 synthesized cells, 96 macros | open (over twice the estimate) |
| SLVT share | at most 25% at each level and over the unit | tile 14.1%, top 11.5%, unit 13.5% after routing (`make check-levels`) | met |
| Flat timing across both levels, every mode | no negative slack | func setup -356.7 ps, shift hold -4,454 ps, all inside the top (`make check-levels`, run 5) | open |
| Scan | 64 chains, at most 1,500 flops each | tile chains 2,918, top chains 1,880; every chain shifts (`make check-scan`) | open |
| SRAM clock advance (design review R8) | at least 40 ps at the fast corner | 76.2 ps fast, 140.8 ps slow (least over the 16 SRAMs) | met |
| Tile utilization | 62% | 62% at floorplan, 72% routed; tile 295.5 x 157.7 um | met at floorplan |
| Outline | 3:2, channels at most 12 um | 988.2 x 658.8 um, channels 10 um, spine 333 um | met |
| TSV keep-out, pin sides, macro orientation, layers | as specified | held by `make check-floorplan` | met |
| Static IR drop | 0.5% in the tile, 1.5% at the top, in `func` and `mbist` | tile func: VDD 0.85%, VSS 0.77%; tile mbist: VDD 1.11%, VSS 0.78%; top: not printed in run 5 | open |
| Coverage, lines and branches | 90% at each level | sign-off's coverage check passes at both levels | met |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | tile 24 of 30 (80%), top 20 of 30 (66.7%); control draws pass | open |
| Gate-level runs | every bench run on both netlists, random starts | pass at both levels (24 of 24 each) | met |
| Input to bank latency | at most 9 cycles | 8 by construction (`doc/plan.rst`); not measured | not measured |
| Equivalence, routed netlist against RTL | proved | sign-off's equiv and rtl checks pass at both levels; the project's own proofs end undecided at their budget | met by sign-off, own proofs open |
| Scan shift through every chain, X after reset | every chain shifts, no unknown control output | 8 tile chains and 64 top chains shift (`make check-scan`); no X after reset on RTL and routed netlists (`make check-x`), run 5 | met |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- The top's clock tree reaches about 1,030 ps at the slow corner at the spine
  registers, because the tiles' own 390 ps trees must start early enough to
  land on the top's registers. On that latency the 5% OCV costs about 100 ps
  between branches, and setup after extraction misses by 348 ps on the spill
  outputs, the spill port and the register block.
- The tile's static drop is 0.85% in func and 1.11% with the memory test's
  activity, against 0.5%: its M5 straps are 5.4 um apart. The top's drop had
  not printed.
- Mutants: 6 survivors in the tile and 10 at the top (listed in run 5's
  record) need tests that catch them.
- The unit is more than twice its cell estimate, so the scan chains are about
  twice their limit.
- The top's sign-off run in run 5 was ended by the kernel for memory (it
  shared the machine with the tile's run and the own checks) before its
  timing, power, drop, routing and deck checks; it needs a run of its own; the tile's timing audits (SDC,
  clocks, constraints, exceptions) ran past their 60-minute time-out.
- Flat timing across both levels fails inside the top (-356.7 ps setup, shift hold -4,454 ps), and the tiles' mean clock latency sits up to 35.6 ps after the top's against 30.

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
