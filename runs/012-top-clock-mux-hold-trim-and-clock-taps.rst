Run 12: the top's clock multiplexer, hold trim and late launch registers
=========================================================================

This pass worked on the top's slow-corner setup with changes to the flow
alone. They were not landed (see the last sections), so the committed
files still build run 10's layout. The RTL is that of commit 43c1f74, the
constraints are those of run 10, and the tile is run 11's rebuild of run 8's
(its inputs are unchanged, so its stages did not run again). Layouts ran on 8 threads for the top. Each build folder below
holds its own copy of the tile, and runs that changed a later stage only were
restarted from the stage before it, so their earlier stages equal those of
the folder they came from:

- ``build/flow30``: the clock multiplexer rewrite.
- ``build/flow37``: flow30 from the trim stage, with the hold trim change.
- ``build/flow39``: flow37 from the trim stage, with the late launch
  registers.
- ``build/flow45``: flow39's flow again from a clean start (identical
  figures).
- ``build/flow31`` to ``build/flow46``: trials, listed under the table below.

Only flow45 keeps its databases and GDS; the other folders keep their
reports and logs, their databases having been removed for disk space.

Where the port paths lose their time
------------------------------------

Port budgets count from the registers' mean clock arrival, 767 ps at the slow
corner in flow30 (488 ps at the fast corner). A port path is launched by the
reference register's late arrival and captured at the register's early one,
with no reconvergence credit, so the derates alone cost it about 120 ps at
the slow corner:

.. code-block:: text

   spill_awready to u_spill_port.writes_outstanding[4], build/flow30, final
    809.8  809.8   clock network delay (propagated)      launch, reference pin
    688.4 1429.1   clock network delay (propagated)      capture
                                                         slack -59.0 ps

At the fast corner the same spread (about 75 ps) has to be made up with hold
buffers on every input path that has little logic, and those buffers are
three times slower at the slow corner.

The tree is long because it is balanced against the tiles. Their pins were
reached at 430 to 461 ps, and their own tree adds 356 ps. Below the root the
register branches are padded with several delay stages to match, so two
neighbouring registers on different branches share little of their clock
path.

The three changes
-----------------

The clock multiplexer. Synthesis builds each test-clock multiplexer as one
OA222 in consensus form with the functional clock on two pins, and the timer
takes the faster pin for the early clock and the slower for the late one.
The floorplan rewrites it as an AND2 and an OA22 with the clock on one pin.
The function is unchanged (see Checks). The
tree builder now moves the core multiplexer to the tree's root, mid-die, where
the OA222 had stayed at the clock port.

The hold trim. ``remove_buffers`` keeps a hold buffer on a port's net
(RSZ-0097, 231 buffers in flow30), but the trim counted each one as taken, so
the other hold buffers on the same path were judged against slack that was
never freed. ``spill_rdata[201]`` to ``u_spill_port.r_data[201]`` kept six
hold buffers, with 34.5 ps of fast-corner hold left and -38.4 ps of setup.
The trim now leaves such buffers out of its choice.

Late launch registers. Once routed, the tree's branches are no longer as
balanced as the tree stage had them. In flow37 ``u_distributor.main_valid``
was clocked 56 ps after most of the distributor registers that it feeds,
which hang on another branch from the root (the tree stage of flow33 had
the same two branches 1 ps apart). Its paths out missed setup by 77.4 ps and its path in by 13.2 ps.
After the hold trim, every register that starts a failing path and whose
paths out miss by 60 ps (``CLOCK_TAP_GAIN``) more than its paths in is moved
from its leaf buffer onto the leaf's input net, one stage earlier, where the
leaf is a plain buffer and the register's paths out keep 14 ps of hold at the
fast corner. flow39 moved 18 registers, among them ``main_valid``,
``class_q[1][1]`` of the distributor and two ``order_read`` bits of the spill
port.

.. list-table:: Top flow figures (slow-corner setup, fast-corner hold)
   :header-rows: 1

   * - Build folder
     - Change
     - Tree WNS / TNS
     - Global route WNS / TNS
     - Final WNS / TNS
     - Hold (ps)
     - Overflow
     - DRC
   * - ``flow20``
     - run 10, reference
     - -143.1 / -71.1
     - -187.4 / -341.6
     - -80.29 / -55.6
     - +1.25
     - 1,094
     - 0
   * - ``flow30``
     - clock multiplexer
     - -159.7 / -21.6
     - -161.9 / -224.8
     - -68.63 / -20.2
     - +2.46
     - 1,972
     - 0
   * - ``flow37``
     - and the hold trim
     - as flow30
     - as flow30
     - -66.80 / -15.0
     - +2.47
     - 1,972
     - 0
   * - ``flow39``, ``flow45``
     - and late launch registers
     - as flow30
     - as flow30
     - -58.81 / -12.3
     - +2.47
     - 1,972
     - 0

WNS in ps, TNS in ns. The worst setup path of flow30 moved from the spill
port's outstanding counts to the distributor; the spill port's read data
ends improved from -38.4 to -12.6 ps with the trim. flow45 holds 175,887
cells (19.1% SLVT) and 304,870 um2 of cell area with the tiles.

Tried and not kept
------------------

.. list-table::
   :header-rows: 1

   * - Build folder
     - Trial
     - Result
   * - ``flow31``
     - M6 and M7 for every net over 200 um at placement (376 nets)
     - The clock root net was among them and the whole tree took the layers
       over: final -145.67 ps, TNS -80.6 ns.
   * - ``flow32``
     - The same after taking off the buffers that global placement had strung
       along each net (8,760 nets, 26,620 buffers)
     - Placement met (+2.8 ps) and the tree stage read -102.2 ps, but the
       router was left with 536,165 violations, mostly shorts on M6. Stopped.
   * - ``flow33``
     - M6 and M7 after the tree, only for nets on failing paths (422 nets,
       2,386 buffers taken off), with the hold trim
     - Tree -91.5 ps / -11.3 ns, global route -145.8 ps with 559 overflow
       edges, but final -92.86 ps / -21.0 ns: ``main_valid`` came out 48 ps
       late against the registers that it feeds.
   * - ``flow41``
     - flow33's layers with the hold trim and late launch registers
     - Final -71.06 ps / -15.6 ns, against -58.81 ps / -12.3 ns without
       the layers. In flow33 ``main_control`` from ``row_end`` had improved
       (-57.6 to -45.2 ps); here the spill port's counts ended at -71.1 ps.
   * - ``flow35``
     - ``repair_clock_tree`` on the global routes
     - It changed 11 cells of reg_clk and none of clk (skew 295.2 ps before
       and after). Stopped.
   * - ``flow36``
     - The tiles on a clock branch of their own, rooted at the clock
       multiplexer (as in an earlier trial)
     - The multiplexer now sits mid-die, so the tiles' pins came at 571 ps
       and the registers' mean at 940.7 ps (800.4 in flow30); tree stage
       -115.9 ps / -69.0 ns. Stopped.
   * - ``flow38``
     - Input port registers clocked up to 20 ps after the mean, at the tree
       stage, where their paths out allowed
     - 1,618 registers took a delay stage before repair; tree stage
       -160.5 ps / -29.8 ns. Stopped.
   * - ``flow40``
     - Late launch registers, and also port registers clocked over 30 ps
       after the mean, one stage earlier
     - 53 registers moved; final -76.79 ps / -11.6 ns. Two port registers
       stayed over sign-off's bar.
   * - ``flow42``
     - A delay buffer at the clock pins of registers whose paths in miss
       60 ps worse than their paths out
     - 620 registers; the hold repair that followed cost setup: final
       -78.43 ps / -20.1 ns.
   * - ``flow43``
     - ``CLOCK_TAP_GAIN`` of 40 ps
     - 20 registers moved; final -59.04 ps / -12.0 ns.
   * - ``flow44``
     - Three trim rounds
     - The third took 10 buffers; final -58.81 ps / -12.0 ns.
   * - ``flow46``
     - ``set_effort high`` for the repairs of the tree and global route
       stages
     - Tree stage -159.2 ps / -22.1 ns, global route -140.8 ps / -54.2 ns
       (663 overflow edges), final -87.31 ps / -12.9 ns with +8.50 ps of
       hold; the distributor's search paths ended worst.

Worst paths of build/flow39
---------------------------

From ``report_failing_paths`` on the final extraction (ps at the slow
corner; skew is the capture clock less the launch clock, derates included):

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Slack
     - Skew
     - Logic
     - Buffers
     - Cause
   * - ``u_spill_port.reads_outstanding[8]``
     - ``spill_arready``
     - -58.8
     - -121.3
     - 174.3
     - 28.9
     - a ripple of full adders behind the handshake, and the derates
   * - ``u_spill_port.writes_outstanding[4]``
     - ``spill_awready``
     - -58.7
     - -121.4
     - 176.7
     - 27.1
     - as above
   * - ``u_distributor.main_control[8]``
     - ``row_end``
     - -57.4
     - -69.2
     - 67.9
     - 241.5
     - 477 um from the west pins, eleven buffers
   * - ``u_distributor.candidate[2][3]``
     - ``u_distributor.main_control[0]``
     - -56.2
     - -134.1
     - 450.7
     - 22.5
     - 23 gates, launched on a late branch
   * - ``u_distributor.candidate_onehot[2]``
     - ``u_distributor.class_q[1][6]``
     - -53.4
     - -29.2
     - 593.8
     - 0
     - 23 gates of the search
   * - ``row_ready`` (output)
     - ``u_distributor.row_ready_q``
     - -49.0
     - -142.4
     - 4.8
     - 179.4
     - 447 um to the west pins

Port registers against the mean
-------------------------------

Sign-off holds every register on a port path within 37 ps (5% of the period)
of its clock's mean arrival, at every corner. On the flow's own extraction
(read with ``report_arrival`` midway between early and late), the
distributor's row registers lie up to 38.5 ps after the mean at the slow
corner in flow30 (seven registers over 37 ps, ``stream_open`` the worst) and
41.2 ps in flow39 (six, ``slot_full[1]`` the worst). At the fast corner every
one lies within 23 ps. The tree stage had them within 5 ps of the mean; they
drift once routed, like ``main_valid``. Moving them a stage earlier
(flow40) cost 18 ps of setup and left two over the bar.

Checks
------

- The router left no violation in any kept run.
- ``make check-floorplan-wru`` on flow39 fails only on the scan chain
  lengths (16 chains of 1,880 flops against 1,500), as in run 9.
- ``make check-routed-wru`` on flow45 reads the flow's final report and fails
  on setup (-58.81 ps).
- ``make equiv-wru`` on flow45 ended undecided at its 2,400 s budget
  (exit 2): the search found no relation for 4,608 registers, with
  ``test_mode`` and ``scan_en`` held at 0. The rewritten multiplexer,
  (clk | (test_mode & test_clk)) & (~test_mode | test_clk), equals
  test_mode ? test_clk : clk for all eight input values, so the OA222 it
  replaces and the new cells agree in the test modes too.
- The hold margin: flow45 ends at +2.47 ps on
  ``u_spill_port.reads_outstanding[0]``, under the ECO's 10 ps, the same end
  and figure as flow30 (flow20 +1.25 ps).
- Sign-off and the flat checks ran on flow45 afterwards (below).

Sign-off and flat timing on flow45
----------------------------------

``signoff run signoff/wru.toml -D build=build/flow45 --only slack,electrical -j 2``
(electrical passes, 19 of 19):

.. code-block:: text

   OPEN  slack        49 of 54 items passed, 3517 s
     fail setup/func/SS: -0.080649 ns, row_end to u_distributor.main_control[8]$_DFF_P_/D; 1190 of 66631 endpoints miss
     fail hold/shift/SS: -0.027413 ns, scan_in[61] to u_spill_port.slot_payload[4][684]$_DFFE_PP_/SI; 251 of 66695 endpoints miss
     fail hold/shift/TT: -0.021304 ns, spill_arready to u_spill_port.reads_outstanding[0]$_DFF_P_/D; 336 of 66695 endpoints miss
     fail hold/shift/FF: -0.032014 ns, u_registers.stage_ntile[5]$_DFFE_PP_/QN to u_registers.active_query[7]$_DFFE_PP_/D; 828 of 66695 endpoints miss
     fail setup/mbist/SS: -0.080649 ns, row_end to u_distributor.main_control[8]$_DFF_P_/D; 1190 of 66631 endpoints miss

``make -k -j2 check-levels BUILD=build/flow45`` gave the SLVT share (top
19.06%, unit 16.98%), and failed flat timing and the clock levels:

.. code-block:: text

   flat timing: FAIL func ss: setup WNS -73.94 ps (1443 ends) | shift ss: hold WNS -45.51 ps (327 ends)
                | shift ff: hold WNS -70.15 ps (140 ends) | mbist ss: setup WNS -73.94 ps
   clock levels: FAIL func ss: top mean 770.0 ps, u_tile_s0 skew +61.4 ps over 60 ps, u_tile_s1 skew -62.1 ps
                 | func ff: top mean 490.6 ps, u_tile_s0 mean +33.3 ps, u_tile_s0 skew -66.6 ps over 60 ps

.. list-table::
   :header-rows: 1

   * - Top, sign-off and flat timing
     - flow20 (run 10; run 11's rebuild)
     - flow45
   * - Sign-off setup, func and mbist SS (ps, ends)
     - -68.2, 1,895
     - -80.6, 1,190
   * - Sign-off hold, worst mode and corner (ps)
     - +5.0 (FF)
     - -32.0 (shift, FF; 828 ends)
   * - Flat setup, func SS (ps)
     - -72.02
     - -73.94
   * - Flat hold, shift (ps)
     - -5.11 (FF, one end)
     - -70.15 (FF, 140 ends)
   * - Clock levels
     - pass
     - fail (tile skew over 60 ps)

The flow times the functional clock alone, so it neither sees nor repairs
shift mode. With the rewritten multiplexer the tree builder moved the core
clock multiplexer to the middle of the die, while the register clock's stays
at the port, and ``test_clk`` now reaches the two trees about 116 ps apart:
in shift mode ``u_registers.stage_ntile[5]`` is clocked at 576.9 ps and
``u_registers.active_query[7]`` at 693.2 ps at the fast corner (flat report),
so paths between the two trees miss hold. Sign-off's setup is also 12 ps
worse than flow20's, though the flow reads 21 ps better, because the worst
end moved to ``row_end`` and the distributor's row registers, which drift
from the mean once routed. The three changes were therefore not landed; the
multiplexer rewrite needs shift-mode hold repair in the flow, or a root that
keeps both trees' test clock together, before it can be judged again.

Open
----

- Top setup: the spill port's outstanding counts, the distributor's row
  inputs and search, and ``row_ready``, all within 10 ps of each other.
- The row registers' clock drift past sign-off's port bar after routing.
- The top's equivalence proof, undecided as in earlier runs.
- Shift-mode hold with the rewritten multiplexer, which the flow does not
  time.
