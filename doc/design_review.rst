Design review
=============

The plan was reviewed against the Statement of work by working concrete cases
through it. Each finding below holds for the plan as first written, and each
was fixed in the plan without easing a requirement. The last column names the
testbench run (``+test=NAME`` of ``wru_tb``) or the flow run that covers it.
Findings R1 to R13 come from the first review and S1 to S6 from the second.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Group A (6 rows) is being emitted when group B starts on the same engine. B's row 0 overwrites A's row 0 in bank 0 before A reads it.
     - serious
     - Running write pointer for the ring and the peer-end FIFO, a base per group, slots freed only after their last read, one credit per slot.
     - ``workload``, ``short`` (back-to-back groups, LAG 252)
   * - R2
     - A beat ends group A in lanes 0 and 1 and starts B in lanes 2 and 3. A's engine never sees a start flag and waits for its next group.
     - serious
     - Last-row flag per lane, and an end marker when the end is learned in a later beat.
     - ``lanes``
   * - R3
     - With offsets 0 or 4, the three reads of a row hit one bank and each ingest beat stalls emission: 3.69 rows a cycle for the unit.
     - serious
     - Each stream reads four consecutive rows from the four banks in one cycle; offset 0 reuses the own record.
     - ``workload`` (FIGURE rows_per_kcycle, offsets 0, 1, 4, 252)
   * - R4
     - One-row groups: two descriptors an engine admit 2.2 groups a cycle against four.
     - serious
     - Eight descriptors an engine; one-row groups skip the divider, and the dividers take divisions across group boundaries.
     - ``short``
   * - R5
     - A second long group on one engine spills over the first while it is read back; a spill base commit moves a region under a resident group.
     - serious
     - Two half regions used in turn, overflow against one half, base and shift applied only with no spilled group resident.
     - ``spill``, ``commit``
   * - R6
     - A 1,024-row group whose end arrives in a later beat fills the ring and spills.
     - serious
     - Spill starts only when a 1,025th row is waiting.
     - ``spill`` (1,023, 1,024, 1,025 rows, end in the same and a later beat)
   * - R7
     - A 1,500-row group arrives at four rows a cycle, faster than the spill port drains.
     - serious
     - Credits of spilled rows return only as they leave for the spill port.
     - ``spill`` (fabric stalled for 1,000 cycles)
   * - R8
     - Useful skew of 50 ps built at SS shrinks to about 25 ps at FF and misses macro hold.
     - serious
     - The macro clock advance is a minimum at FF for the worst pair, with both corners checked.
     - run 4: the clock tree stage reports a least advance of 54 ps at FF and 113 ps at SS, and sign-off's slack check passes hold and setup at both corners in every mode on the routed tile
   * - R9
     - Spine stages and merger buffers make the top larger than its estimate and flop-heavy.
     - minor
     - Unit table corrected; chains split 8 a tile and 16 at the top.
     - first synthesis cell and flop counts, chain lengths after stitching
   * - R10
     - ``rst_n`` falls with a write burst 5 beats in and reads outstanding; the fabric completes old bursts with new data.
     - serious
     - The spill port drains before it enters reset.
     - ``reset_core`` (AXI4 monitor)
   * - R11
     - A BIST start during a group corrupts the stream.
     - serious
     - A start is accepted only when the unit is idle; ``row_ready`` stays low until done.
     - ``bist_traffic``
   * - R12
     - With ``rst_n`` low and ``reg_rst_n`` high a commit is acknowledged and lost.
     - serious
     - The register port takes no transfer after the first ``reg_clk`` edge at which either reset is low; the active set lives in the core domain.
     - ``reset_reg``
   * - R13
     - A flop behind a closed clock gate sees no edge during reset and keeps a stale valid bit.
     - serious
     - Every clock-gate enable is forced on while its domain's reset is asserted.
     - gate-level runs from random start states; mutant on the forcing term
   * - S1
     - A 5,000-row group with one peer group writes its only peer end last; the fabric serves the read-back before that write, so every CUME_DIST is wrong.
     - serious
     - Read-back starts only after the write responses of all the group's writes.
     - ``spill`` (fabric that updates memory at the write response and lets reads overtake)
   * - S2
     - Groups A (20,000 rows), B (2,000) and C (20,000) on one engine: C spills into A's half while A is read back.
     - serious
     - No new group for an engine while it holds a spilled group, so at most one spilled group is resident.
     - ``spill`` (two long groups on one engine)
   * - S3
     - After A has spilled, a 1,024-row group B takes every slot that A's read-back needs; each waits for the other.
     - serious
     - As S2: the engine takes no new group until the spilled group is emitted.
     - ``spill``
   * - S4
     - At power-up the spill port's counters hold random values and its drain waits for responses that never come.
     - serious
     - A separate ``spill_aresetn`` clears the channel logic within two ``clk`` cycles; the drain is for ``rst_n`` alone.
     - ``reset_core``; gate-level runs from random start states
   * - S5
     - A group holds all 1,024 slots with its end unknown; the next row needs a credit that only spilling can free, and spilling waits for that row.
     - serious
     - The distributor sends a spill marker that needs no credit when the waiting beat would pass 1,024 rows.
     - ``spill`` (groups of 1,025 and several thousand rows on an empty ring)
   * - S6
     - End markers take a lane: four one-row groups a beat give 3.2 rows a cycle, and 1,024-row groups 3,984 rows per 1,000 cycles.
     - serious
     - The end marker has its own field beside the four lanes, at the spine and at the tile ports.
     - ``short``, ``workload``
