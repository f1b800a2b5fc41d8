# Kitalpha-WRU: window ranking unit

The window ranking unit evaluates NTILE, PERCENT_RANK, CUME_DIST, LEAD and LAG
over rows that arrive sorted by window group and order key, four rows a cycle,
and returns one 192-bit result per row. It is built for ASAP7 at 1.35 GHz as a
top level `wru` holding six copies of the hardened tile `wru_tile`, each with
two engines and 16 SRAM macros (12 engines and 96 macros in all), with memory
BIST and scan across the floorplan. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![The tile after routing (run 13, drawn by `make pictures`): two engines' 16 SRAMs in facing pairs along the south edge, logic and fillers above, ports on the north edge facing the spine](doc/images/wru_tile_routed.png)

**Status: neither level is signed off on the current RTL.** Run 15
(`runs/015-top-port-paths.rst`) reworked the top's input and output port
logic (spill port, merger, distributor), named the top's clock tree cells and
had the top's ECO rounds repair hold in shift mode too, and laid the top out
again with `make flow`. The tile's RTL is unchanged and its stages, rerun
for the new flow files, gave run 14's layout again. Flow figures: top setup
-45.38 ps (TNS -16.0 ns) and hold +2.63 ps, no router violation; tile
+12.43 ps and +5.97 ps. At the top, sign-off's groups were run on run 15's
layout (`runs/015-signoff.txt`): lock, design, size, structure, equiv, rtl,
crossings, placement, macros, grid, power, electrical, parasitics and corners
pass, slack is OPEN on setup alone (-31.6 ps in func and mbist at the slow
corner, 422 ends; hold meets in every mode), and ir is OPEN on its `tool:`
row (VDD 1.61%, VSS 1.71% at the tile instances). Run 16
(`runs/016-whole-top-signoff-and-repair-trial.rst`, `runs/016-signoff.txt`)
made the top's first whole sign-off run on run 15's layout. It had not ended
when these figures were recorded, 5 h 20 min in. Of its groups, DRC (the
kit's deck on 1,307 of 6,534 windows), LVS (metal and vias traced to the
cells' pins), grid and macros pass, gatesim fails (7 of 16 items:
`sustained` on both netlists, and every run of the synthesized netlist from
start state seed2, where the core reset chain's random start bits release
the tiles for two cycles), and bench, coverage, mutants and slack are OPEN as
listed. The power, drop, routing, clocks and project groups had no
verdict in it, and the routing and clocks groups have none on run 15's
layout. A trial
of other repair settings at the top (run 16) closed most ends but not the
worst, failed hold across both levels and was not taken. The tile's last
whole run (run 14, on the same tile layout) ended in SIGNOFF OPEN: 23 groups
pass, and bench, gate-level runs, coverage and mutants are OPEN on the
sustained run. The last whole tile run that ended in
**SIGNOFF PASS** (`runs/008-signoff-wru_tile.txt`) was on run 8's layout and
the RTL before run 13's mends.

The bench's `sustained` run fails on the input rate. Groups of 1,024 rows
among one-row groups and sizes of 1 to 1,024 reach 4,000 rows per 1,000
cycles, but 512-row groups among one-row groups, run after the 1,024-row
pattern, reach 3,945. In that pattern the result port is not the limit: one
engine in four has an empty ring while the busy ones hold all their
descriptors, and each stalled beat would have found an engine had the
distributor's list of candidates been renewed in time (run 15's
measurements). A list renewed in every cycle reads 3,970 on that pattern
(run 16, not taken into the RTL).

The top's setup does not close. Every input's budget counts from the
registers' mean clock arrival, about 0.8 ns down the top's tree at the slow
corner, and the derate of both clock paths, with no reconvergence credit,
costs it 110 to 130 ps at the slow corner and asks about 90 ps of hold delay
at the fast one. Run 15's worst paths lie at -30 to -45 ps in the flow, in
the distributor's row input and engine choice, the output selects and the
spill read captures.
The project's own drop check (`make check-ir`) stands in for sign-off's at
the top (a `tool:` row). It draws each tile's current along its pin straps,
through their 1,595 M7 crossings a rail, and reads VDD 0.469% and VSS 0.548%
on run 15's layout with its own cell powers, against 1.5%.

![The top after placement (run 15, drawn by `make pictures` and scaled to 1,200 pixels): six tiles in two rows, the TSV field's keep-out in the spine below the middle column, west of its centre, and the top's cells along the spine, in dense clusters west of the keep-out and in its east half](doc/images/wru_placed.png)

![The top after routing (run 15, drawn by `make pictures` without the metal layers and scaled to 1,200 pixels): the spine's rows filled with cells and fillers between the two rows of tiles](doc/images/wru_routed.png)

![The top's supply grid over a 36 x 23 um window of the spine (run 10, build/flow20, drawn by flow/grid_picture.py): M9 straps hatched red, M8 straps blue, M5 green among the signal wires](doc/images/wru_grid.png)

Figures are from run 15's layout (`build/flow`, built by `make flow` at
commit 308169f, whose RTL and layout stages later commits leave unchanged),
its sign-off group runs, run 16's whole sign-off run on it and the own
checks, unless a row names another run.

**RTL freeze** was declared at da8b8a1 (`runs/004-full-pass.rst`): die
988.2 x 658.8 um (0.651 mm2), tile 295.488 x 157.680 um (0.0466 mm2). The RTL
has changed three times since, in 43c1f74 after the failing workload run and
the gate-level runs' credit assertion (`runs/005-workload-and-pin-edges.rst`),
in run 13's four mends, in run 14's clock gates at the top and in run 15's
port logic at the top. The outlines
are unchanged.

## Targets and results

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock, slow-corner setup after extraction (5% OCV, 25 ps) | slack at least 0 | tile +12.43 ps in the flow (run 13), +17.1 ps in sign-off; top -45.38 ps in the flow (TNS -16.0 ns), -31.6 ps in sign-off (422 ends, TNS -3.42 ns) | tile met, top open |
| Hold after extraction, fast corner | slack at least 0 | tile +5.97 ps in the flow (run 13), +4.7 ps in sign-off; top +2.63 ps in the flow, met in sign-off | met |
| Sign-off timing, every mode and corner | no negative slack | tile: 54 of 54 pass (run 14, whole run, on the layout that run 15 keeps); top: 52 of 54, func and mbist setup -31.6 ps at the slow corner (422 ends, from `row_valid` into `u_distributor.slot_full[1]`), every other mode and corner met, hold included (run 15) | tile met, top open |
| Router violations | none | 0 at both levels in the router; tile 0 in sign-off's routing check (run 14, whole run); the top's routing check has no verdict on run 15's layout (not reached in run 16's whole run; run 11's strips listed 679 router markers); the top's DRC and LVS pass in sign-off (run 16's whole run) | tile met, top open |
| Sustained input rate, groups up to 1,024 rows | at least 4,000 rows per 1,000 cycles | `sustained` (three patterns back to back): 1,024-row groups among one-row groups 4,000, 512-row groups among one-row groups 3,945, sizes 1 to 1,024 4,000; the 512-row pattern alone from reset 4,000 (a copy of the bench, run 14); `workload` 4,000 (3,909 at seed 11); one-row and eight-row groups 4,000 (`short`) | open |
| March C- over all 96 macros | at most 20,000 core cycles | 2,581 (one session of 16 a tile), 10,257 (four sessions of four, run 7) | met (simulation) |
| Synthesized cells, tile | at most 135,000 (1.5 x the locked 90,000) | 97,768 | met |
| Synthesized cells, top's own logic | at most 90,000 (1.5 x the locked 60,000) | 74,143 synthesized; sign-off's size check passes (run 15) | met |
| Unit size | about 300,000 cells, 96 macros | 660,751 synthesized cells (6 x 97,768 + 74,143), 96 macros | open (over twice the estimate) |
| SLVT share | at most 25% at each level and over the unit | tile 15.61%, top 11.96%, unit 14.93% (`make check-levels`) | met |
| Flat timing across both levels, every mode | no negative slack | func and mbist setup -47.76 ps (729 ends, inside the top, the worst from the W output select to `spill_wdata`); hold met in every mode at both corners (`make check-levels`) | open |
| Scan | 64 chains, at most 1,500 flops each | tile chains 2,918, top chains 1,911; every chain shifts (`make check-scan`) | open |
| SRAM clock advance (design review R8) | at least 40 ps at the fast corner | 61.3 ps fast, 123.5 ps slow (least over the 16 SRAMs, run 8); not measured on run 13's tile layout, which runs 14 and 15 keep | met on run 8's layout |
| Tile utilization | 62% | 62% at floorplan, 71% routed; tile 295.5 x 157.7 um | met at floorplan |
| Outline | 3:2, channels at most 12 um | 988.2 x 658.8 um, channels 10 um, spine 333 um | met |
| TSV keep-out, pin sides, macro orientation, layers | as specified | held by `make check-floorplan` | met |
| Static IR drop | 0.5% in the tile, 1.5% at the top, in `func` and `mbist` | tile func passes in sign-off (run 14, whole run); tile mbist VDD 0.449%, VSS 0.338% (run 7); top in the own check (`make check-ir`) VDD 0.469%, VSS 0.548% with its own cell powers (run 15); top in sign-off VDD 1.61%, VSS 1.71% at the tile instances (run 15, a `tool:` row) | tile met, top met in the own check and open in sign-off |
| Coverage, lines and branches | 90% at each level | not run on run 15's RTL: sign-off runs coverage only on a bench whose every run passes (tile: OPEN on that item, run 14's whole run; it passed at both levels on run 11's RTL) | open |
| Mutants | 85% of 30 over all modules, 70% of 20 in control logic | not run on run 15's RTL, since sign-off runs mutants only on a bench whose every run passes (tile: OPEN on that item, run 14's whole run); tile 27 of 30 (run 8); top 25 of 30 (run 10) on the RTL before run 13 | open |
| Gate-level runs | every bench run on both netlists, random starts | tile: every run but `sustained` passes on both netlists from every start state (14 of 16 items, run 14, whole run), and `sustained` reads the same 3,945; top: 7 of 16 items (run 16's whole run on run 15's netlists): `sustained` fails on both netlists, and the synthesized netlist trips the tile's credit check from start state seed2 in every run, because the core reset chain starts with random bits; the routed netlist passes every other run from every start state | open |
| Input to bank latency | at most 9 cycles | 8 by construction (`doc/plan.rst`); not measured | not measured |
| Equivalence, routed netlist against RTL | proved | sign-off's equiv and rtl checks pass at both levels (tile run 14, top run 15); the project's own proofs end undecided | met by sign-off, own proofs open |
| Scan shift through every chain, X after reset | every chain shifts, no unknown control output | 8 tile chains and 64 top chains shift (`make check-scan`); no X after reset on RTL and routed netlists (`make check-x`) | met |

## Open items

Every miss stands in `signoff/pending` with its figure, under the key of the
one failure that it excuses. In short:

- Input rate: 512-row groups among one-row groups, run after the 1,024-row
  pattern, reach 3,945 rows per 1,000 cycles (the bench's `sustained` run).
  One-row groups wait behind long groups on busy engines while some engines
  stand empty, and beats with new groups find too few listed engines,
  because the distributor's list of candidates is refilled a cycle late.
  While this run fails, sign-off runs neither coverage nor mutants at either
  level.
- Top setup: -45.38 ps in the flow on run 15's layout and -31.6 ps in
  sign-off (422 ends in func and mbist). Every input pays the derate of the
  0.8 ns tree against the mean arrival that its budget counts from, and the
  worst paths lie in the distributor's row input and engine choice, the
  output selects and the spill read captures. A trial with higher repair
  effort and area priced low (run 16) left 55 ends in sign-off but read
  -38.6 ps, and failed hold across both levels at the spill inputs.
- Flat timing: func and mbist setup -47.76 ps inside the top; hold meets.
- Top drop in sign-off (run 15's layout, as on run 11's): VDD 1.61%, VSS
  1.71% at the tile instances, where sign-off draws each tile's current. This is a `tool:` row;
  the own check passes.
- Top routing check (run 11's layout): router markers that the router's own
  check does not report, 679 in the strips that ran. No verdict on run 15's
  layout: stopped for memory beside other groups in run 15, and not reached
  in run 16's whole run. DRC and LVS pass on run 15's layout.
- The unit is more than twice its cell estimate, so the scan chains are
  about twice their limit.
- Power-up reset: the core reset chain is a plain shift register, so from
  a random start its first output cycles are random and can release the
  core while `rst_n` is held. From start state seed2 the synthesized top
  netlist then trips the tile's credit check in every gate-level run. The
  mend (a chain that an asserted reset clears at once) changes the top and
  waits for its next layout.
- No whole sign-off run of the top has ended, so routing, clocks, levels,
  goals and record have no verdict on the current RTL (power passes in run
  15's group run). Run 16's whole run on run 15's layout decided 23 groups
  in 5 h 20 min, DRC and LVS among them, and ran one tool at a time after
  its first two hours, behind timing audits of over an hour a mode. It must
  run alone on this machine, whose memory it fills at its peaks.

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
