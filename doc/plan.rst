Window ranking unit: implementation plan
========================================

The window ranking unit evaluates NTILE, PERCENT_RANK, CUME_DIST, LEAD and
LAG over rows that arrive sorted by window group and order key. It is built on
ASAP7 at 1.35 GHz as a top level ``wru`` holding six copies of one hardened
tile, ``wru_tile``. Each tile holds ``ENGINES_PER_TILE`` engines (two), so the
unit has 12 engines and 96 SRAM macros. The ports, the register map and the
behaviour seen from outside are specified in the Window ranking unit:
interface document. This plan gives the structure, the pipelines, the clocking
and the floorplan, and derives the main sizes and margins.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Contents
   * - top
     - ``wru``
     - 1
     - input register, distributor, spine stages, merger, spill port, registers, clock muxes, reset pipelines
   * - tile
     - ``wru_tile``
     - 6
     - tile port registers, two engines, 16 collars with their macros, one BIST controller

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Where
   * - input register and group distributor
     - ``wru_distributor``
     - top, west end of the spine
   * - spine pipeline stages
     - ``wru_spine_stage``
     - top, along the spine
   * - result merger and lane buffers
     - ``wru_merger``
     - top, west end
   * - spill port (AXI4 master)
     - ``wru_spill_port``
     - top, east end
   * - registers (AXI4-Lite slave)
     - ``wru_registers``
     - top, east end
   * - clock muxes, reset pipelines
     - ``wru_clock_mux``, ``wru_reset_pipe``
     - top, east end
   * - engine
     - ``wru_engine``
     - tile, two
   * - ingest buffer, rank stage
     - ``wru_ingest_fifo``, ``wru_rank``
     - engine
   * - ring pointers, descriptor queue, bank arbiter
     - ``wru_ring``, ``wru_bank_arbiter``
     - engine
   * - LEAD and LAG readers, emission
     - ``wru_offset_reader``, ``wru_emit``
     - engine
   * - ratio arithmetic
     - ``wru_ratio``, ``wru_divider``
     - engine
   * - engine spill unit
     - ``wru_engine_spill``
     - engine
   * - BIST collar
     - ``wru_collar``
     - tile, one per macro
   * - BIST controller
     - ``wru_bist_controller``
     - tile, one
   * - tile port registers and local arbitration
     - ``wru_tile_ports``
     - tile

``ENGINES_PER_TILE`` is a localparam of ``wru_pkg``, never a port parameter,
because the tile is hardened once and instantiated without overrides. SRAMs
stand behind ``wru_sram_256x128`` (``fakeram_256x128``, 16.72 x 84.0 um) and
``wru_sram_256x32`` (``fakeram7_256x32``, 8.36 x 42.0 um), and clock gates
behind ``wru_clock_gate`` (the kit's ICG cell).

Wide registers that hold their value between loads sit behind clock gates
instead of load multiplexers. At the top these are the spill port's beat
buffers, the distributor's two input slots, and the two output entries of the
result and W channels. Each output entry is written while it is free, through
a gate whose enable comes from registers alone, and a registered one-hot
select picks the entry that drives the pins. ``res_ready`` and
``spill_wready`` therefore drive no gate enable, only the select and a few
single-bit flops, because a gate's own clock arrives about 200 ps before its
registers' and leaves an input no time to reach it. The merger's lane buffers
stay on load multiplexers: behind 36 gates they moved the top's mean clock
arrival at the slow corner from about 0.83 to 0.99 ns, some 60 ps further
behind the registers at its ports, whose budgets count from that mean.

Every top input port reaches its flops through at most one or two gates, with
the other terms prepared in registers. The port budgets count from the mean
clock arrival of the top's registers, about 0.8 ns down the tree at the slow
corner, and the derate of both clock paths, with no reconvergence credit
between the reference register and the capturing one, costs an input about
110 to 130 ps of the cycle at the slow corner. At the fast corner the same
derate asks about 90 ps of delay of every input path, which the hold buffers
give at about twice that cost at the slow corner. A 400 ps spill input
therefore keeps little more than one gate's delay.

Data flow
---------

A beat of up to four rows is registered at the west edge when it is accepted.
The distributor gives every new group an engine that has a free descriptor, a
ring credit, no spilled group and nothing else in the same beat. The group
that a beat leaves open may run to a whole ring, and its engine writes every
cycle and so cannot emit, so that group takes an engine with an empty ring,
where one is free, preferably one whose tile neighbour has little left to emit.
The groups that end within their beat take engines whose rings are in use, so
that they leave the empty rings to the long groups. The distributor tags each
lane with its engine number and a last-row flag, and broadcasts the beat along
the spine. When a group's end becomes known only
in a later beat (a start flag in lane 0, or a stream end without rows), the
distributor sends the group's engine an end marker in a field of its own beside
the four lanes, so a marker never takes a lane.

The tile port register passes each lane to its engine. The engine's ingest
buffer feeds the rank stage, which compares each key with the row before it in
the group, counts the position ``p`` and sets the rank. The record {row ID,
payload, rank} is written at the ring's running write pointer ``w``, in bank
``w mod 4`` at address ``(w / 4) mod 256``. Four consecutive rows always fall
in four banks, so a beat is written in one cycle. Peer-group ends go to the
peer-end FIFO, which is the four 256x32 macros interleaved the same way.

When a group's end arrives, ``N`` is known and the group's descriptor becomes
ready. Emission takes groups in order and reads three streams in position order
(the rows themselves, the LEAD rows ``p + lead`` and the LAG rows ``p - lag``),
each as four consecutive rows from the four banks in one cycle. The ratio unit
divides once per peer group and once per group for NTILE, and the result goes
to the tile's result lane. The merger gathers up to four results a cycle from
the six tile lanes.

Input to bank latency
~~~~~~~~~~~~~~~~~~~~~

A row accepted at clock edge ``k`` is written into its bank at edge ``k + 8``,
within the 9-cycle budget of the Statement of work, Targets.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - k
     - input register (west edge)
   * - k + 1
     - distributor register
   * - k + 2
     - spine stage 1 (west of the TSV field)
   * - k + 3
     - spine stage 2 (one per tile column)
   * - k + 4
     - tile port register
   * - k + 5
     - ingest buffer
   * - k + 6
     - rank stage
   * - k + 7
     - collar register (the macro's input register)
   * - k + 8
     - macro write edge

Every tile column has its own second spine stage, so the latency is the same
for every engine.

Credits and descriptors
~~~~~~~~~~~~~~~~~~~~~~~

Flow control to the engines is by credit, so no ready signal crosses the die in
one cycle. Each engine has 1,024 ring credits, one per slot, and 8 descriptors.
Each tile has 6 result credits towards the merger and 4 spill beat credits
towards the spill port. The result loop takes 6 cycles: three registers to the
merger (tile port and two spine stages), which can pop a result in the cycle it
arrives, and three back, where the tile grants against the returning credit in
the same cycle. A tile therefore sends ``6 / 6 = 1`` result a cycle, the rate of
its lane, and any four busy tiles fill the output. The spill loop takes 8 cycles
(send, three registers back, the pop, three forward).
A slot is freed once its row has been read for the last time (as its own row
and as the LEAD and LAG row of later rows), and a descriptor once the group's
last row has been emitted.

Each resident peer-end entry belongs to a peer group whose last row is still
in the ring, and two entries never share a last row, so the peer-end FIFO
cannot hold more entries than the ring holds rows. The slot credit therefore
also covers the peer-end FIFO, and no second credit is kept.

A one-row group needs no division (its values are 1, 0 and 1.0), so it holds
its descriptor from the distributor register to its emission: seven cycles to
the bank, about three to become ready and be read, two to be emitted, and four
to return through the tile port, the two spine stages and the distributor,
about 16 cycles in all. Twelve engines with 8 descriptors each hold 96 groups,
so one-row groups are admitted at ``96 / 16``, about 6 groups a cycle, against
the 4 that the input can bring. Four groups a cycle allow a descriptor lifetime
of at most 24 cycles. With two descriptors an engine the figure would be 1.5.

Emission rate
~~~~~~~~~~~~~

Each bank takes one access a cycle. Four rows cost one write cycle and at
most three read cycles (the own, LEAD and LAG blocks; a stream with offset 0
reuses the own block). An engine therefore emits at least one row a cycle
while it is not ingesting, and four rows in four cycles while it ingests at the
full input rate. Twelve engines must each sustain one row in three cycles for
the unit to take four rows a cycle, so an engine has a margin of three against
the group overheads (descriptor turn-around, peer-end pops and divider issue).

The ratio unit divides once for each peer group (PERCENT_RANK and CUME_DIST)
and once for each group (NTILE). A one-row group needs no division, because
its values are 1, 0 and 1.0.

Divider
~~~~~~~

The quotient ``floor(a * 2^31 / d)`` with ``a <= d`` has 32 bits (``0x8000_0000``
when ``a = d``). Each engine holds twelve serial radix-2 dividers that take
divisions in turn, each giving one quotient bit a cycle, so an engine completes
``12 / 32 = 0.375`` divisions a cycle. That covers the worst case of every row
being its own peer group at the one row in three cycles that an engine must
sustain. The divisor and remainder are 25 and 24 bits wide, because a group of
more than ``2^24`` rows is longer than any half region and is dropped before it
is divided. The subtraction is split into three carry-select blocks to fit the
slow-corner cycle. NTILE's ``N / n`` uses the same units with the remainder
starting at zero and ``N`` shifted in. A pipeline of 32 stages was tried first
and held 3,056 flops an engine (Runs, run 1).

Long groups
~~~~~~~~~~~

A group goes past the ring at its 1,025th row. The distributor counts the open
group's rows. When the waiting beat would take the group past 1,024 rows, it
sends the group's engine a spill marker that needs no credit, in a cycle where
it holds the beat, because the ring may be full of that group alone and no slot
would otherwise ever be freed. From then on the group's rows still enter the
ring and leave it for the spill port in order, and their credits return as they
leave, so the input slows to the spill port's rate and no buffer overflows. A
row that closed a peer group leaves only after its peer end has been written
out, which keeps the peer-end FIFO within the ring.

A group of exactly 1,024 rows fills the ring but never spills, whether its end
comes in the same beat as its last row or in a later one, because the marker
is sent only when a 1,025th row is waiting.

After its end, the spilled group is read back only when the write responses of
all its row and peer-end writes have arrived, because AXI4 does not order reads
against writes even with the same ID. Read-back fills the ring as a window
around the emission position and the peer-end FIFO ahead of it, and LEAD and
LAG read within the window (at most 255 rows each way).

While an engine holds a spilled group, the distributor gives it no new group.
The spilled group is then the engine's last, so read-back can use every slot,
no later group can take the slots that read-back needs, and the two half
regions of the engine are never both in use. Spilled groups of one engine still
use the halves in turn.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port ``clk``
     - 740.7 ps
     - datapath, tiles, BIST controllers, spill port
   * - ``reg_clk``
     - port ``reg_clk``, ``clk`` divided by two outside the unit
     - 1481.4 ps
     - registers and the AXI4-Lite port
   * - ``test_clk``
     - port ``test_clk``
     - 10 ns
     - scan shift in both domains

The rising edges of ``reg_clk`` coincide with every other rising edge of
``clk``. Paths between the two domains are timed as synchronous paths: a path
from ``reg_clk`` to ``clk`` has one ``clk`` period, and one from ``clk`` to
``reg_clk`` also has one ``clk`` period in the worst phase. A level set in the
register domain lasts two core cycles, so events cross as toggles or as
request and acknowledge pairs, never as single-cycle pulses.

``wru_clock_mux`` at the east end selects ``test_clk`` onto both trees while
``test_mode`` is high. Tiles have one clock port, ``clk``, which carries
``test_clk`` in shift mode.

Macro clock advance
~~~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold at every corner, with a 10% derate because they
have a single timing view, and 8 ps of hold uncertainty. The collar register
that drives a macro pin has a clock-to-output of about 15 ps at the fast
corner. Macro clock pins therefore hang on their own branch of the tile's tree,
ahead of the collar registers, so that hold is met by useful skew and not by a
wall of delay cells. The advance ``A`` must satisfy, for the worst collar and
macro pair at the fast corner,
``A >= 1.1 * 50 + 8 - t_cq,min + OCV``, which gives about 40 ps with 5% OCV on
the unshared part of the tree. The same branch gives about 80 ps at the slow
corner, which the read path (macro, bank select, capture flop) gains and the
collar to macro setup path (about 600 ps of room) loses. Both corners' setup
and hold are checked on the collar to macro and macro to capture paths.

The flow builds the register tree first, with the SRAM clock pins taken off
it, and then a tree of its own for the 16 SRAM clock pins from the clock port.
Delay buffers then go ahead of the register tree's root, or ahead of the SRAM
tree, until the latest SRAM clock pin leads the registers' mean latency by 90
to 150 ps at the slow corner. The band is wider than the 80 ps derived above
because each delay buffer moves the advance by about 20 ps, and the fast
corner keeps a little over half of the slow corner's advance. The clock tree
stage reports the advance at both corners.

Clocks across the levels
~~~~~~~~~~~~~~~~~~~~~~~~

The tile's own tree takes about 330 ps at the slow corner from its ``clk``
pin to its registers, and each tile view carries that latency. The top's tree
is built against those views, so it drives each tile pin early enough that the
tile's registers land on the top's registers. It is built of SLVT buffers and
inverters, since a tree of LVT cells ended some 120 ps later at the slow
corner and every port budget pays the derate of the whole tree. Every path across a tile edge
runs from a register to a register, through the spine stage on one side and
the tile port register on the other, so the two levels' mean register latency
must agree within about 30 ps at the slow corner, and the skew on any one such
path must stay within 60 ps, which is the hold margin that the tile port
registers' input buffers and the spine wire give at the fast corner.

``reg_clk`` has its own small tree at the east end. Because its paths to and
from the core domain are timed as synchronous, its root gets delay buffers
until its registers' mean latency matches the core clock's, taken over the
slow and the fast corner together, since the buffers and the tree's wires do
not scale alike between corners.

Bank read path
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - macro clock to read data, 218 ps with a 10% derate
     - 240
   * - bank select and test bypass (AND-OR, three levels)
     - 60
   * - wire from the macro pins to the capture flops, with 5% OCV
     - 40
   * - capture flop setup
     - 25
   * - setup uncertainty
     - 25
   * - total
     - 390
   * - less the macro clock advance at the slow corner
     - 80
   * - slack in a 740.7 ps cycle
     - about 430

Collars sit on the address, data and read paths of every macro. The BIST mux
stands in front of the collar register, so functional address, data and
controls reach the macro pin straight from a flop, and the BIST comparator taps
the read data in parallel. Test muxing therefore adds nothing to the functional
arrival times.

Resets
------

Resets are synchronous and active low, because ASAP7 scan flops have no
asynchronous reset. ``rst_n`` and ``reg_rst_n`` are registered at the east edge
and distributed through ``wru_reset_pipe`` (at most four stages, the last inside
each tile). The minimum lengths in the interface document (16 core cycles and 8
register cycles) cover the pipeline and every valid bit of the ingest,
emission, divider and merger pipelines, which are all reset directly. Every
clock-gate enable is forced on while its domain's reset is asserted, so gated
registers see the reset edge.

The spill port drains on ``rst_n``. Because it cannot tell a power-up state from
one with transactions open, it has its own reset, ``spill_aresetn``, which
clears its channel logic within two ``clk`` cycles and is asserted at power-up.

Memory test
-----------

Each tile's ``wru_bist_controller`` runs March C- (ten operations an address)
on its 16 macros, one operation a cycle. In session mode 0 the 16 macros run
together, ``10 x 256 = 2,560`` cycles plus a few cycles of start and
compare pipeline. In mode 1 four sessions of four run in turn, ``4 x 2,560 =
10,240`` cycles plus the same overhead. All six tiles run at once, so both modes
stay within the 20,000 core cycles of the Statement of work, Targets.

All 16 macros of a tile active at once draw ``8 x 3.0 + 8 x 1.0 = 32`` mW, and
the unit 192 mW. The IR budget counts every macro as active, so it also bounds
an all-at-once session.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement, because ASAP7 has no scan replacement that
the layout tools can run. The first allocation is 8 chains a tile and 16 at the
top (64 in all), each at most 1,500 flops, so a tile may hold 12,000 flops and
the top 24,000. ``scan_en`` gets a buffer tree. Scan bypasses the macros: in
test mode the bank select takes the collar's registered write data through its
existing AND-OR terms.

Floorplan
---------

The die is a 3:2 rectangle. Tiles sit in two rows of three, ``n0 n1 n2`` to the
north and ``s0 s1 s2`` to the south, along an east-west spine, with channels of
at most 12 um between tiles. South tiles are placed R0 with their ports on
their north edge, north tiles MX, so every tile's ports face the spine.

In a tile the 16 macros stand in a band along the edge away from the spine,
engine 0's eight in the west half and engine 1's in the east half, in facing
pairs (R0 beside MY) with a pin channel between them for the collars. Engine
logic lies between the macro band and the port edge, and the BIST controller in
the middle. Macros sit on the manufacturing grid, flush with the core edge
where a row beside them would be too short for a tap.

Spine height
~~~~~~~~~~~~

The TSV field, 120 um east-west by 50 um north-south with a 5 um halo, sits on
the spine centre line with its centre two-fifths of the die width from the west
edge. It blocks cells and M1 to M7, so every wire that runs along the spine
through its x-range must pass in a corridor north or south of it.

The field lies in the middle tile column, west of its centre. Each corridor
serves one row of tiles: the two eastern tiles of the row are fed across the
field from the west end, and the western tile reaches the spill port and the
registers at the east end across it.

.. list-table:: Wires crossing the field in one corridor
   :header-rows: 1

   * - Bus
     - Wires
   * - row beat and active configuration, once a corridor
     - tile ``dist_`` and ``cfg_`` inputs
   * - results, credits, group done and idle of the two eastern tiles
     - 2 x (``merge_`` ports + 9)
   * - spill channel and memory test of the western tile
     - ``spill_`` and ``bist_`` ports
   * - total, from the tile's port list (run 2)
     - 1,825

Horizontal routing in the top's corridors is taken on M4 and M6, at 48 and 64
nm pitch, 36.5 tracks a micrometre together, and 60% of them is given to these
buses (M2 is left to the standard cells). A corridor then needs
``1,825 / (0.6 x 36.5) = 83.4`` um, and with the field and its halo (60 um)
the spine must be at least 227 um high. The floorplan script computes this
from the tile's ports and fails the outline if the spine would come out
smaller.

Die and tile outline
~~~~~~~~~~~~~~~~~~~~

The first estimate was a tile of about 215 x 155 um and a die of about 675 x
450 um. The tile is set by its macro band: eight 256x128 macros in facing pairs
with collar channels, and the eight 256x32 macros, make it 295.5 um wide, and
62% utilization then gives 153.4 um (run 2). Three tiles, two 10 um channels
and room at both ends for the distributor, merger, spill port and registers
give a die 988.2 um wide, and the 3:2 outline makes it 658.8 um high, which
leaves a spine of 342 um, above the 227 um derived. Tiles route on M1 to M6
with their power pins on M6; the top routes on M1 to M7, and its power grid is
on M8 and M9, which continue over the field.

Pins: ``row_*`` and ``res_*`` on the west edge at the spine's end; ``spill_*``,
``csr_*``, clocks, resets and test pins on the east edge; tile ports on each
tile's spine-side edge.

Power and IR drop
-----------------

The static drop limit of 2% per rail is shared between the levels, because
their drops add: 0.5% inside the tile (from its M6 pins to every cell and macro
pin) and 1.5% in the top grid (from the supply sources to the tile pins and the
top's cells). It holds in the functional mode and in the memory test mode, with
every macro counted as active at 3.0 mW (256x128) or 1.0 mW (256x32). These
macro figures are estimates on abstract models, so every drop figure that rests
on them is an estimate too.

The tile is fed at its M6 supply pins. The top is fed from the stacked die's
supply bumps. Each rail has its bumps on a grid of about 39 um over the whole
unit (25 x 17 for VDD, the die divided evenly), and the VSS grid is offset
from the VDD grid by half a pitch in both directions, so that a bump of either
rail stands about every 27 um. This is what the unit asks of the upper die's
bump map. The pitch puts the bump rows of both rails 8 to 12 um from the
centre lines of the tile rows, where the drop at the tiles is worst. Each bump
lands on a 16 um square pad, centred on the nearest M9 strap of its rail, and
the pad meets every strap of that rail that it covers along the pad's height.
The sign-off configuration takes feed points every 4 um along those straps
under each pad, generated from the top's floorplan (``make power-sources``).
Runs 7 and 8 put VDD and VSS in alternate columns of one 50 um grid, so that
each rail had half as many bumps, 100 um apart across the die: the drop then
read 6.3% at the top (run 8), mostly across the M8 and M9 mesh between one
rail's bumps. Run 9 gave each rail its own 50 um grid, and run 10 the 39 um
grid.

The top grid (run 10): M1 and M2 rails; M5 straps of 0.312 um every 5.4 um;
M8 straps of 0.544 um every 5.4 um; M9 straps of 1.6 um every 5.2 um; M7
straps of 0.544 um every 5.4 um over each tile, onto the tile's M6 pins. Each
crossing of an M5 and an M8 strap holds a stack of vias through M6 and M7,
and M6 routing cannot pass under an M8 strap where one stands, so the M8
straps are narrow: the layout rules allow an M6 piece of at most 0.64 um in
the stack, and the M8 metal blocks a fifth of the M6 tracks (a sixth with
run 8's 1.6 um straps every 20 um). A denser M8 of 1.6 um straps every
5.2 um overflowed global routing on 3,061 to 4,149 edges and lost 73 to
163 ps of setup (run 8). The stack's M7 piece is 40 nm narrower than the M5
strap and may not be an even multiple of 32 nm wide, which the 0.216 um M5
straps of run 9 broke; 0.312 um straps give a 0.272 um piece.

A tile's current enters the top grid along the whole length of each of its M6
pin straps, through every M7 strap that crosses it (1,595 crossings a rail in
each tile). The project's own drop check (``make check-ir``) models the top
grid in that way, from the routed top and the tile's LEF. Each rail is fed only
at its bump points, each tile copy draws the tile's sign-off power in equal
shares at its crossings, and the top's own cells draw their figures from
sign-off's power report, or a share of the top's sign-off power by cell area
where no report is given. The worst drop on each rail, in func and in mbist,
must stay within the top grid's share. The check also runs the same grid with
each tile's current drawn at the middle of each pin strap, which shows what the
spreading is worth, and does not judge that figure. Sign-off's own analysis
draws the tile's current at the middle of each pin shape, so its figure at the
tiles is the larger one.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - row and result ports
     - 300 ps outside, in and out, against the mean clock arrival
   * - spill port
     - 400 ps outside, in and out
   * - register port
     - 700 ps outside, in and out, against ``reg_clk``
   * - tile ports
     - registered inside the tile; 60% of the cycle outside the tile, 40% inside for the pin to the first flop
   * - placed timing, first milestone
     - slow-corner setup slack no worse than -37 ps (5% of the period) with scan flops, clock gates, OCV and uncertainty in
   * - SLVT
     - at most 25% of cells at each level and over the unit
