# Kitalpha-WRU: window ranking unit

The window ranking unit evaluates NTILE, PERCENT_RANK, CUME_DIST, LEAD and LAG
over rows that arrive sorted by window group and order key, four rows a cycle,
and returns one 192-bit result per row. It is built for ASAP7 at 1.35 GHz as a
top level `wru` holding six copies of the hardened tile `wru_tile`, each with
two engines and 16 SRAM macros (12 engines and 96 macros in all), with memory
BIST and scan across the floorplan. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![The tile after routing (run 6): two engines' 16 SRAMs in facing pairs along the south edge, logic and fillers above, ports on the north edge facing the spine](doc/images/wru_tile_routed.png)

**Status: the tile is signed off, the top is not.** The tile's full
sign-off run (`runs/008-signoff-wru_tile.txt`, run 8's layout) ends in
**SIGNOFF PASS** (28 checks pass). The committed files build the top of
run 10 (`build/flow20`), and run 11
(`runs/011-rebuild-own-drop-check-and-signoff-groups.rst`) rebuilt both
levels from them on a new machine, in 21 minutes, with the same flow
figures: tile setup +1.70 ps and hold +5.60 ps, top setup -80.29 ps (TNS
-55.6 ns) and hold +1.25 ps. The top has not had a whole sign-off run that
ended. Run 11's, on the rebuilt layout, was ended by the kernel after
1 h 31 min when the machine's memory ran out, and the top was then judged
in groups (`runs/011-signoff-wru.txt`). On that layout, lock, size, design,
structure, bench, coverage, equiv, gate-level runs, placement, rtl, power,
crossings, grid, parasitics, electrical and corners pass, and sign-off's
DRC finds no violation in the 1,307 of 6,534 windows it draws, with the
0.312 um M5 straps.
Open are mutants (25 of 30), slack (setup -68.2 ps in func and mbist at the
slow corner, 1,895 ends; hold +5.0 ps), the drop (VDD 1.61%, VSS 1.71% at
the tile instances in func and mbist, `tool:` rows, since sign-off draws each tile's current
at the ends and the middle of its pin straps) and routing (the strips that ran
list 679 router markers on M2 to M7 that the router's own check does not
report). LVS, macros and the four timing audits were not run on this
layout (they passed on run 10's `build/flow17`), and levels, goals and
record need whole runs at both levels.

The project's own drop check (`make check-ir`) stands in for sign-off's at
the top. It draws each tile's current along its pin straps, through their
1,595 M7 crossings a rail, and reads VDD 0.724% and VSS 0.759% in func and
mbist on the rebuilt layout, against 1.5%. The top's setup does not close:
its worst paths run from the spill and row input ports, whose budgets count
from the registers' mean clock arrival, about 0.84 ns down the top's tree
at the slow corner, with no reconvergence credit, so the derates on both
ends of such a path cost it about 80 ps. Run 12
(`runs/012-top-clock-mux-hold-trim-and-clock-taps.rst`) took the flow's
figure to -58.8 ps with three flow changes, but sign-off read -80.6 ps and
shift-mode hold failed on that layout, so those changes were not landed.

![The top's supply grid over a 36 x 23 um window of the spine (run 10, build/flow20, drawn by flow/grid_picture.py): M9 straps hatched red, M8 straps blue, M5 green among the signal wires](doc/images/wru_grid.png)

Figures are from run 11's sign-off groups on the rebuilt top
(`build/flow`, the layout of run 10's `build/flow20`) and run 8 for the tile
(`build/flow13`'s tile, which run 11 rebuilt with the same flow figures),
unless a row names another run or layout. They were read at commit 61072a8
and its record commits.

**RTL freeze** was declared at da8b8a1 (`runs/004-full-pass.rst`): die
988.2 x 658.8 um (0.651 mm2), tile 295.488 x 157.680 um (0.0466 mm2). The one
RTL change since (43c1f74) came from the failing workload run and from the
gate-level runs' credit assertion (`runs/005-workload-and-pin-edges.rst`);
the outlines are unchanged.

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, slow-corner setup after extraction (5% OCV, 25 ps) | slack at least 0 | tile +1.70 ps; top on `build/flow17`: -78.8 ps in the flow, -59.6 ps in sign-off (647 ends); on `build/flow20` and run 11's rebuild of it: -80.3 ps in the flow, -68.2 ps in sign-off (1,895 ends) | tile met, top open |
| Hold after extraction, fast corner | slack at least 0 | tile +5.60 ps; top on `build/flow17`: +4.24 ps in the flow, +6.2 ps in sign-off; on `build/flow20` and its rebuild: +1.25 ps in the flow, +5.0 ps in sign-off (`build/flow18`, with a 4 ps ECO margin: -2.5 ps in sign-off) | met on both top layouts |
| Sign-off timing, every mode and corner | no negative slack | tile: 54 of 54 pass in sign-off (run 8); top on `build/flow17` (run 10's whole run): func and mbist setup -59.6 ps at the slow corner, every other mode and corner met, hold +6.2 ps at worst; on run 11's rebuild of `build/flow20`: func and mbist setup -68.2 ps at the slow corner, every other mode and corner met, hold +5.0 ps at worst | tile met, top open |
| Router violations | none | tile 0 in the router and in sign-off's routing check (run 8); top 0 in the router, and sign-off's routing check lists 679 router markers in its first strips on run 11's layout | tile met, top open |
| Sustained input rate, groups up to 1,024 rows | at least 4,000 rows per 1,000 cycles | 4,000 (`workload`, seeds 1 to 13); one-row and eight-row groups 4,000 (`short`) | met |
| March C- over all 96 macros | at most 20,000 core cycles | 2,579 (one session of 16 a tile), 10,257 (four sessions of four) | met (simulation) |
| Synthesized cells, tile | at most 135,000 (1.5 x the locked 90,000) | 97,428 | met |
| Synthesized cells, top's own logic | at most 90,000 (1.5 x the locked 60,000) | 90,211 synthesized; sign-off's size check passed on run 6's 90,091 (it leaves buffers and ties aside) | met |
| Unit size | about 300,000 cells, 96 macros | 674,779 synthesized cells, 96 macros | open (over twice the estimate) |
| SLVT share | at most 25% at each level and over the unit | tile 16.51%, top 13.54%, unit 15.83% on `build/flow17`; top 15.92%, unit 16.40% on `build/flow20` (`make check-levels`) | met |
| Flat timing across both levels, every mode | no negative slack | `build/flow17`: func and mbist setup -65.5 ps (683 ends, all inside the top), shift hold -3.8 ps at the slow corner at one scan input; `build/flow20`: func and mbist setup -72.0 ps (1,954 ends, all inside the top), shift hold -5.1 ps at the fast corner from `u_registers.csr_rresp[0]` to its output port (`make check-levels`) | open |
| Scan | 64 chains, at most 1,500 flops each | tile chains 2,918, top chains 1,880; every chain shifts (`make check-scan`) | open |
| SRAM clock advance (design review R8) | at least 40 ps at the fast corner | 61.3 ps fast, 123.5 ps slow (least over the 16 SRAMs) | met |
| Tile utilization | 62% | 62% at floorplan, 72% routed; tile 295.5 x 157.7 um | met at floorplan |
| Outline | 3:2, channels at most 12 um | 988.2 x 658.8 um, channels 10 um, spine 333 um | met |
| TSV keep-out, pin sides, macro orientation, layers | as specified | held by `make check-floorplan` | met |
| Static IR drop | 0.5% in the tile, 1.5% at the top, in `func` and `mbist` | tile func passes in run 8's tile sign-off; tile mbist VDD 0.449%, VSS 0.338% (run 7); top in sign-off VDD 1.61%, VSS 1.71% at the tile instances in func (run 11, `build/flow`), where it draws each tile's current at the ends and the middle of its pin straps; top in the own check (`make check-ir`, run 11), with the current along the straps, VDD 0.724%, VSS 0.759% in func and mbist; sign-off's mbist group (run 11) reads the same VDD 1.61% and VSS 1.71% at 0.906 W | tile met, top met in the own check and open in sign-off (`tool:` row) |
| Coverage, lines and branches | 90% at each level | sign-off's coverage check passes at both levels | met |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | tile 27 of 30 (90%), control draw 15 of 20; top 25 of 30 (83.3%), control draw 18 of 20 | tile met, top open |
| Gate-level runs | every bench run on both netlists, random starts | tile 24 of 24 (run 7, and run 11's tile run); top 24 of 24 in run 10's whole run on `build/flow17` and in run 11's on `build/flow` | met |
| Input to bank latency | at most 9 cycles | 8 by construction (`doc/plan.rst`); not measured | not measured |
| Equivalence, routed netlist against RTL | proved | sign-off's equiv and rtl checks pass on the tile (run 7) and on the top (run 10's whole run on `build/flow17`, run 11's on `build/flow`); the project's own proofs end undecided at their budget | met by sign-off, own proofs open |
| Scan shift through every chain, X after reset | every chain shifts, no unknown control output | 8 tile chains and 64 top chains shift (`make check-scan`); no X after reset on RTL and routed netlists (`make check-x`) | met |

## Open items

Every miss stands in `signoff/pending` with its figure, under the key of the
one failure that it excuses. In short:

- Top setup: -68.2 ps in sign-off on run 11's rebuild of `build/flow20`
  (1,895 ends), -59.6 ps in run 10's whole run on `build/flow17`. The worst
  paths run from the spill and row input ports (`spill_awready` into the sum
  of `writes_outstanding`, `spill_arready` into `reads_outstanding`), whose
  budgets count from the registers' mean clock arrival about 0.84 ns down
  the top's tree with no reconvergence credit, and inside the distributor's
  engine search. Run 12's flow changes (a test clock multiplexer with the
  clock on one pin, a hold trim fix, late launch registers one clock stage
  up) improved the flow's figure but not sign-off's, and broke shift-mode
  hold, which the flow does not time. An RTL change that registers the
  address handshakes (run 10's trial) is still to be judged on a layout
  whose clock tree matches.
- Top drop in sign-off: VDD 1.61%, VSS 1.71% at the tile instances, where
  sign-off draws each tile's current. This is a `tool:` row; the own check
  reads 0.724% and 0.759%.
- Top routing check: router markers that the router's own check does not
  report (Lef58 end-of-line keep-out on M2 and M3, spacing and minimum width
  on M3 to M7), 679 in the strips that ran in run 11.
- Mutants at the top: 25 of 30 against 26 (five survivors, argued
  equivalent).
- The unit is more than twice its cell estimate, so the scan chains are
  about twice their limit; flat timing fails on the top's setup and on one
  shift-mode hold path.
- No whole sign-off run of the top has ended. One takes about five and a
  half hours alone on this machine and must run alone, since beside another
  sign-off run the machine's memory runs out. Levels, goals and record need
  one at each level, and LVS, macros and the four timing audits were not
  run on run 11's layout.

## Building

| Command | What it does |
|---|---|
| `make flow` | both levels from synthesis to GDS: floorplan, grid, scan swap, placement, scan stitching, clock trees, routing, ECO on the routed database, extraction, GDS; the tile's LEF and a timing model per corner between them |
| `make pictures` | pictures of both placed and routed levels and of the top's supply grid |
| `make check-routed` | no router violation and no negative slack at either routed level |
| `make check-scan`, `make check-x` | scan shift through every chain, and no unknown control output after reset (four-state simulation) |
| `make -j3 check-levels` | flat timing across both levels in every mode, SLVT share, clock latency and skew across the levels |
| `make check-ir` | the top's supply drop with each tile's current drawn along its pin straps, in func and mbist (the project's own check) |
| `make power-sources` | the top's supply bump points for sign-off, from its floorplan |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make equiv` | proves the last netlist of each level equal to the RTL |
| `tb/run.sh [RUN ...]` | the top testbench, every run or the named ones; a run is a test or several joined by commas (`spill,lanes`) |
| `make ci` | the test command: everything CI runs (`.ci/run` calls it) |

Build outputs go to `build/`, which is best made a link to a folder under
`/var/cache` by hand. Stages rerun when the content of their inputs changes.

The project's own checks print each failure as a line `FAULT key: figure`
and close with a line `END check: N failed`. The keys name the level and the
item, such as `check-floorplan-wru-chain-length`, `check-routed-wru-setup`,
`check-levels-shift-hold` or `equiv-wru-undecided`; an equivalence proof that
ends undecided is the only equivalence failure with a key. `make ci` counts a
failed step as a miss only when every failure line in its log names a key
that `signoff/pending` lists, every check in it reached its closing line with
that many failures, and make reports no other error
(`scripts/step_verdict.py`). A crash, a time-out, a missing report, a failure
without a key or a proved difference fails CI. The bad-input targets
(`check-floorplan-bad`, `check-routed-bad`, `check-levels-bad`, `equiv-bad`)
judge their cases in the same way against `tests/cases/pending`, including a
listed miss beside a second fault that must fail.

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
