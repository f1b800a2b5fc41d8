Window ranking unit: interface
==============================

The window ranking unit (``wru``) takes rows sorted by window group and order
key and returns, for every row, one of NTILE, PERCENT_RANK or CUME_DIST together
with its LEAD and LAG payloads. This document gives what is seen at the ports
of ``wru`` and of the hardened tile ``wru_tile``, the register map, and the
outcome wherever two requests can meet on one address or resource. Sizes come
from the package ``wru_pkg``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.35 GHz (740.7 ps). Every port but ``csr_*`` is sampled on its rising edge.
   * - ``reg_clk``
     - in
     - Register clock, ``clk`` divided by two outside the unit, rising edges aligned with rising edges of ``clk``. The ``csr_*`` port is sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, synchronous to ``clk``, active low.
   * - ``reg_rst_n``
     - in
     - Register reset, synchronous to ``reg_clk``, active low.
   * - ``spill_aresetn``
     - in
     - Spill channel reset, synchronous to ``clk``, active low. Asserted with the fabric's own reset.
   * - ``test_clk``
     - in
     - Scan shift clock, 100 MHz. Used only while ``test_mode`` is high.

No clock is asynchronous to another. Transfers between ``clk`` and ``reg_clk``
are timed as synchronous paths.

Row input
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``row_valid``
     - 1
     - in
     - A beat is offered.
   * - ``row_ready``
     - 1
     - out
     - The unit takes the beat. A beat is accepted in a cycle where both are high.
   * - ``row_mask``
     - 4
     - in
     - Lane ``i`` carries a row. Valid lanes are packed from lane 0 (``0000``, ``0001``, ``0011``, ``0111`` or ``1111``).
   * - ``row_start``
     - 4
     - in
     - The row in lane ``i`` is the first row of a new window group. Ignored on lanes without a row.
   * - ``row_end``
     - 1
     - in
     - The stream ends after this beat's rows. A beat may carry ``row_end`` with no rows.
   * - ``row_id``
     - 4 x 32
     - in
     - Row ID of lane ``i`` in bits ``[32i+31:32i]``.
   * - ``row_key``
     - 4 x 64
     - in
     - Order key of lane ``i`` in bits ``[64i+63:64i]``.
   * - ``row_payload``
     - 4 x 64
     - in
     - Payload of lane ``i`` in bits ``[64i+63:64i]``.

Rows arrive sorted by group and by order key within the group. The unit uses
key equality only: two neighbouring rows of a group with equal keys are peers.
A row without a start flag continues the group of the row before it. The first
row after reset or after a stream end must carry a start flag; if it does not,
it is taken as a start. Valid lanes that are not packed from lane 0 give
undefined results.

A group's end is known to the unit when the next start flag or a stream end
arrives. A group whose end is never signalled is never output. A stream may
pause at any point (``row_valid`` low) without harm.

``row_ready`` is low while the core domain is in reset or a memory test runs,
for two cycles while a memory test start is decided, while the engine that
owns the next row has no free ring slot, and while a spill configuration change
waits for spilled groups to finish (see Spill configuration).

Result output
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``res_valid``
     - 1
     - out
     - A beat of results is offered. Once high it stays high, with the beat unchanged, until accepted.
   * - ``res_ready``
     - 1
     - in
     - The receiver takes the beat.
   * - ``res_mask``
     - 4
     - out
     - Lane ``i`` carries a result. Valid lanes are packed from lane 0.
   * - ``res_data``
     - 4 x 192
     - out
     - Result of lane ``i`` in bits ``[192i+191:192i]``.

.. list-table:: Result format
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - Row ID
   * - ``[63:32]``
     - Value: NTILE bucket, PERCENT_RANK or CUME_DIST
   * - ``[127:64]``
     - LEAD payload
   * - ``[191:128]``
     - LAG payload

Every accepted row gives exactly one result, except the rows of a group dropped
for spill overflow, which give none. Results of one group leave in row order:
across beats, and from lower to higher lanes within a beat. The order between
groups is free, and beats may carry results of several groups.

Functions
---------

For a group of ``N`` rows at positions ``p = 0 .. N-1``, a peer group is a
maximal run of rows with equal keys. For each row:

- ``rank`` is one plus the position of the first row of its peer group;
- ``peer_end`` is one plus the position of the last row of its peer group.

.. list-table::
   :header-rows: 1

   * - Function code
     - Value
   * - 0, NTILE
     - Bucket number, from 1. With ``n`` buckets (``n`` = 0 is taken as 1), ``q = N / n`` and ``r = N mod n``: the first ``r`` buckets hold ``q + 1`` rows and the rest ``q`` rows. Row ``p`` is in bucket ``p / (q+1) + 1`` if ``p < r (q+1)``, else ``r + (p - r (q+1)) / q + 1``.
   * - 1, PERCENT_RANK
     - ``floor((rank - 1) * 2^31 / (N - 1))``, and 0 when ``N`` = 1.
   * - 2, CUME_DIST
     - ``floor(peer_end * 2^31 / N)``.
   * - 3
     - 0.

PERCENT_RANK and CUME_DIST are exact truncated Q1.31 quotients, so 1.0 is
``0x8000_0000``. The LEAD payload is the payload of row ``p + lead`` if that
row is in the group, else the default payload. The LAG payload is the payload
of row ``p - lag`` if ``p >= lag``, else the default payload. An offset of 0
gives the row's own payload.

Spill master
------------

The spill port is an AXI4 master with 256-bit data, 40-bit addresses and a
4-bit ID. Signals not listed (cache, protection, QoS, lock, region, user) are
absent and are taken as zero by the fabric.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Value driven by the unit
   * - ``spill_awvalid``, ``spill_awready``
     - 1, 1
     - out, in
     - Write address handshake
   * - ``spill_awid``
     - 4
     - out
     - Engine number
   * - ``spill_awaddr``
     - 40
     - out
     - Byte address, a multiple of 32
   * - ``spill_awlen``
     - 8
     - out
     - Beats minus one, 0 to 15
   * - ``spill_awsize``
     - 3
     - out
     - 5 (32 bytes)
   * - ``spill_awburst``
     - 2
     - out
     - 1 (INCR)
   * - ``spill_wvalid``, ``spill_wready``
     - 1, 1
     - out, in
     - Write data handshake
   * - ``spill_wdata``
     - 256
     - out
     - Write data
   * - ``spill_wstrb``
     - 32
     - out
     - All ones; all zeros on beats that finish a burst while the core domain drains for reset
   * - ``spill_wlast``
     - 1
     - out
     - Last beat of a burst
   * - ``spill_bvalid``, ``spill_bready``
     - 1, 1
     - in, out
     - Write response handshake
   * - ``spill_bid``, ``spill_bresp``
     - 4, 2
     - in
     - Engine number, response
   * - ``spill_arvalid``, ``spill_arready``
     - 1, 1
     - out, in
     - Read address handshake
   * - ``spill_arid``, ``spill_araddr``, ``spill_arlen``, ``spill_arsize``, ``spill_arburst``
     - 4, 40, 8, 3, 2
     - out
     - As for writes
   * - ``spill_rvalid``, ``spill_rready``
     - 1, 1
     - in, out
     - Read data handshake
   * - ``spill_rid``, ``spill_rdata``, ``spill_rresp``, ``spill_rlast``
     - 4, 256, 2, 1
     - in
     - Read data

A burst never crosses a 4 KiB boundary. Write data of a burst follows its
address in order and can be offered before the address is accepted. The
bursts' data is not interleaved. Each engine's transactions carry its engine
number as ID, so the fabric returns each engine's read data and write
responses in order. Reads are not ordered against
writes: an engine reads a spilled group back only after the write responses of
all of that group's rows and peer ends have arrived. ``spill_bready`` and
``spill_rready`` are high whenever the port is out of reset, because every read
is issued only with room for its data. A response other than OKAY sets the
error flag ``ERROR.spill_response`` and the data is used as returned.

Register port
-------------

An AXI4-Lite slave on ``reg_clk`` with 32-bit data and 12-bit byte addresses.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``csr_awvalid``, ``csr_awready``, ``csr_awaddr``
     - 1, 1, 12
     - in, out, in
   * - ``csr_wvalid``, ``csr_wready``, ``csr_wdata``, ``csr_wstrb``
     - 1, 1, 32, 4
     - in, out, in, in
   * - ``csr_bvalid``, ``csr_bready``, ``csr_bresp``
     - 1, 1, 2
     - out, in, out
   * - ``csr_arvalid``, ``csr_arready``, ``csr_araddr``
     - 1, 1, 12
     - in, out, in
   * - ``csr_rvalid``, ``csr_rready``, ``csr_rdata``, ``csr_rresp``
     - 1, 1, 32, 2
     - out, in, out, out

The slave takes one write and one read at a time. Every ``csr_*`` output is
driven by a flop, so a ready can be high before its valid. Write address and
data are accepted in whichever cycles they arrive, and the write is performed
and answered once both are in. A read address is accepted when no read
response is waiting. Address bits ``[1:0]``
are ignored. Byte strobes select the bytes written. An address outside the map
gives SLVERR; its read data is zero and its write has no effect. A write to a
read-only register is answered OKAY and has no effect. When a read and
a write of one register are accepted in the same cycle, the read returns the
value from before the write.

The port closes when either reset is asserted, as given in Resets. A transfer
in flight when ``reg_rst_n`` falls is abandoned.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5752_0206
     - [31:16] 0x5752, [15:8] engines per tile, [7:0] tiles
   * - 0x004
     - ``STATUS``
     - RO
     - 0x1
     - [0] idle (a running memory test does not clear it, see [1]), [1] memory test running, [2] spill configuration change pending, [3] any ``ERROR`` bit set
   * - 0x010
     - ``Q_FUNCTION``
     - RW
     - 0
     - [1:0] function code (staging)
   * - 0x014
     - ``Q_NTILE``
     - RW
     - 1
     - [15:0] NTILE bucket count (staging)
   * - 0x018
     - ``Q_OFFSETS``
     - RW
     - 0
     - [7:0] LEAD offset, [15:8] LAG offset (staging)
   * - 0x01C
     - ``Q_DEFAULT_LO``
     - RW
     - 0
     - [31:0] default payload bits 31:0 (staging)
   * - 0x020
     - ``Q_DEFAULT_HI``
     - RW
     - 0
     - [31:0] default payload bits 63:32 (staging)
   * - 0x024
     - ``SPILL_BASE_LO``
     - RW
     - 0
     - [31:5] spill base address bits 31:5 (staging); bits 4:0 read as 0
   * - 0x028
     - ``SPILL_BASE_HI``
     - RW
     - 0
     - [7:0] spill base address bits 39:32 (staging)
   * - 0x02C
     - ``SPILL_SHIFT``
     - RW
     - 20
     - [4:0] log2 of the per-engine region in bytes (staging); below 12 acts as 12, above 30 as 30, but the value written reads back, as it does in ``ACTIVE_SPILL_SHIFT``
   * - 0x030
     - ``COMMIT``
     - WO
     - 0
     - [0] copy the query staging registers to the active set, [1] copy the spill staging registers to the active set; reads 0
   * - 0x040 to 0x05C
     - ``ACTIVE_*``
     - RO
     - as staging
     - the active set, in the order of 0x010 to 0x02C
   * - 0x080
     - ``ERROR``
     - W1C
     - 0
     - [0] spill overflow (a group was dropped), [1] spill response error
   * - 0x084
     - ``DROPPED_ROWS``
     - RO
     - 0
     - rows of dropped groups, saturating
   * - 0x088
     - ``ROWS_IN``
     - RO
     - 0
     - rows accepted at the row input, wrapping
   * - 0x08C
     - ``RESULTS_OUT``
     - RO
     - 0
     - results accepted at the result output, wrapping
   * - 0x100
     - ``BIST_CTRL``
     - RW
     - 0
     - [0] start (write 1; reads 0), [1] session mode: 0 all 16 macros of a tile at once, 1 four sessions of four
   * - 0x104
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] running, [1] done, [2] pass (every tile), [3] last start refused
   * - 0x110 to 0x124
     - ``BIST_TILE0`` to ``BIST_TILE5``
     - RO
     - 0
     - [0] done, [1] pass, [7:4] first failing macro, [15:8] first failing address ([15:4] read 0 when the tile passes)

Tiles 0 to 5 are ``u_tile_n0``, ``u_tile_n1``, ``u_tile_n2``, ``u_tile_s0``,
``u_tile_s1`` and ``u_tile_s2``. Engine ``e`` is engine ``e mod 2`` of tile
``e / 2``. ``ERROR``, the counters, the active set, ``BIST_STATUS`` and the
tile status registers live in the core domain and are cleared by ``rst_n``. The
staging registers and ``BIST_CTRL`` live in the register domain and are cleared
by ``reg_rst_n``. A counter read returns a value at most eight core cycles old.
Bits outside the listed fields read 0 and ignore writes.

Query configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group uses one active set from its first row to its last. The write
response of a ``COMMIT`` with bit 0 is given once the core domain has copied
the staging registers. A group whose first row is accepted after that response
uses the new set; a group whose first row was accepted before the ``COMMIT``
write data was accepted uses the old one; a group in between uses one of the
two, whole. ``rst_n`` clears the active set even when it meets a ``COMMIT`` in
flight, whose response can then come after the reset.

Spill configuration
~~~~~~~~~~~~~~~~~~~

A ``COMMIT`` with bit 1 is answered at once and sets ``STATUS[2]``. The base
and shift staged at the ``COMMIT`` are applied when no engine holds a spilled
group, and ``STATUS[2]`` then clears. While the change is pending and no group
is open at the input, ``row_ready`` stays low, so no new group starts. Rows that
continue an open group still flow, and so does the beat that ends it, because
refusing that beat could hold a spilled group open for ever. A new group that
starts in the beat that ends the open group waits inside the unit until the
change is applied.

Memory test
~~~~~~~~~~~

Writing ``BIST_CTRL`` with bit 0 set starts the March C- test on every macro
of every tile, in the session mode of bit 1 of the same write. The start is
accepted only when the unit is idle (``STATUS[0]``): no row between the row
input and the banks, no group held by any engine, no result waiting in the
merger, and no spill transaction open. It is decided two core cycles after the
core domain sees the write, with ``row_ready`` low from that cycle on, so every
beat taken before the decision counts against the idle condition. Otherwise,
and always while a test runs, the start is refused. A refused start sets
``BIST_STATUS[3]`` and changes nothing else, ``row_ready`` is low for two
cycles, and the stream then goes on untouched. An accepted start clears
``BIST_STATUS[3:1]`` and the tile status registers, sets ``BIST_STATUS[0]``,
and holds ``row_ready`` low until every tile is done. The test overwrites the
banks, whose contents are not used after it.

March C- is ``w0; up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); r0``,
one operation a cycle over 256 words, with all-zero and all-one words. The
first failing macro and address are those of the first read that mismatches,
the lower macro number first among reads of one cycle. A tile numbers its
macros as engine ``x 8`` plus the bank (0 to 3 for the 256x128 ring banks, 4
to 7 for the 256x32 peer-end banks).

Spill memory layout
-------------------

Engine ``e`` owns the region at ``SPILL_BASE + e * 2^SPILL_SHIFT``, split into
two halves of ``2^(SPILL_SHIFT-1)`` bytes. Spilled groups of one engine use the
halves in turn, and an engine's first spilled group after ``rst_n`` uses the
lower half. In a half at address ``H``:

.. list-table::
   :header-rows: 1

   * - Address
     - Content
   * - ``H + 16 p``
     - Record of row ``p``: [31:0] row ID, [95:32] payload, [127:96] rank
   * - ``H + 2^(SPILL_SHIFT-2) + 4 k``
     - ``peer_end`` of peer group ``k``, for every peer group but the last

When a spilled group has an odd number of rows, the record after its last row
is written as zero.

A half holds at most ``M = 2^(SPILL_SHIFT-6)`` rows. A group of more than
``M`` rows is dropped whole, and none of its rows gives a result.
``ERROR.spill_overflow`` is set once, when the group is found to pass ``M``
rows. All its rows are counted in ``DROPPED_ROWS``, at up to four a cycle for
each engine from then on, so ``DROPPED_ROWS`` and ``STATUS[0]`` settle up to
``M/4`` cycles after the group's end.

A group of at most 1,024 rows never uses the spill port. A group that goes past
1,024 rows spills from its 1,025th row on. Its rows still pass through the
ring, and leave it for the spill port in order; its peer ends go to the second
area. After its end, and after the write responses of all its writes, the
engine reads it back in order and emits it. While an engine holds a spilled
group, the distributor assigns it no new group. Spilled groups run at the spill
port's rate, at most two rows a cycle each way for the unit.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Kept
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Row input, distributor, spine, tiles (engines, rings, BIST controllers), merger, spill port after its drain, active set, ``ERROR``, counters
     - Register domain: staging registers, ``BIST_CTRL``
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - Register port state, staging registers, ``BIST_CTRL``
     - Core domain
   * - ``spill_aresetn``
     - 16 ``clk`` cycles
     - The spill port's channel state within two ``clk`` cycles, with no drain
     - Everything else

Each reset is registered at the east edge and passed on through a pipeline of
at most four stages, so 16 core cycles reach every register that it clears and
flush the ingest, emission, divider and merger pipelines. Every clock-gate
enable is forced on while its domain's reset is asserted.

From the fourth ``clk`` edge at which ``rst_n`` is low until its pipeline is
done, ``row_ready`` and ``res_valid`` are low. Rows taken at the first three
such edges are cleared by the reset and give no result. The register port takes
no transfer after the first ``reg_clk`` edge at which either reset is low, until
that reset's pipeline is done. With ``rst_n`` alone, a register transfer in
flight is answered after the core reset, and a read answered so returns the
value of the cycle that accepted it.

On ``rst_n`` the spill port first drains. It issues no new address, finishes
every accepted write burst with ``spill_wstrb`` zero, and accepts and discards
every outstanding read and write response. Responses discarded in the drain set
no ``ERROR`` bit. The core domain counts as in reset until the drain ends, which
takes at most 16 bursts of 16 write beats plus the fabric's longest response
time after ``rst_n`` falls. ``spill_aresetn`` must be asserted at power-up
together with ``rst_n``, because the spill port cannot tell a power-up state
from one with transactions open.

A core-domain operation already started when ``reg_rst_n`` falls (a commit
being copied, a memory test) completes.

After a reset of minimum length, from any state, the domain behaves as after
power-up. The first transfer may be offered in the first cycle after a reset
ends; it is accepted once the port's ready rises.

Tile ports
----------

All tile ports are registered inside the tile and stand on its spine-side
edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - Core clock (``test_clk`` in shift mode) and the tile's core reset
   * - ``dist_valid``
     - 1
     - in
     - The beat below is valid
   * - ``dist_lane_valid``, ``dist_start``, ``dist_last``
     - 4 each
     - in
     - Per lane: a row, the first row of its group, the last row of its group
   * - ``dist_engine``
     - 4 x 4
     - in
     - Per lane: the engine number (0 to 11) that owns the row
   * - ``dist_id``, ``dist_key``, ``dist_payload``
     - 4 x 32, 4 x 64, 4 x 64
     - in
     - Per lane: the row
   * - ``dist_mark_valid``, ``dist_mark_spill``, ``dist_mark_engine``
     - 1, 1, 4
     - in
     - A marker for one engine: the end of its open group (``dist_mark_spill`` 0), or that its open group spills from the next row (1). Needs no credit.
   * - ``dist_credit``
     - 2 x 3
     - out
     - Per engine: ring slots freed this cycle, 0 to 4
   * - ``dist_group_done``
     - 2
     - out
     - Per engine: a group finished emission (or was dropped) and freed its descriptor
   * - ``dist_idle``
     - 1
     - out
     - Both engines hold no row, group or spill transaction
   * - ``cfg_tile``
     - 3
     - in
     - Tile number, tied at the top
   * - ``cfg_query``
     - 98
     - in
     - Active query set, valid with the beat: {default payload 64, LAG 8, LEAD 8, NTILE 16, function 2}
   * - ``cfg_spill_base``, ``cfg_spill_shift``
     - 40, 5
     - in
     - Active spill set
   * - ``merge_valid``, ``merge_data``
     - 1, 192
     - out
     - One result a cycle to the merger
   * - ``merge_credit``
     - 1
     - in
     - One result slot freed in the merger; the tile starts with 6
   * - ``spill_up_valid``, ``spill_up_kind``, ``spill_up_engine``, ``spill_up_addr``, ``spill_up_len``, ``spill_up_data``, ``spill_up_last``
     - 1, 2, 4, 40, 4, 256, 1
     - out
     - One spill beat: write address (kind 0, with length), write data (1, with last), or read address (2)
   * - ``spill_up_credit``
     - 1
     - in
     - One spill beat slot freed in the spill port; the tile starts with 4
   * - ``spill_down_valid``, ``spill_down_kind``, ``spill_down_engine``, ``spill_down_data``, ``spill_down_last``, ``spill_down_resp``
     - 1, 1, 4, 256, 1, 2
     - in
     - Read data (kind 0) or a write response (1) for an engine; always taken
   * - ``spill_drop_rows``, ``spill_overflow``
     - 2 x 3, 2
     - out
     - Per engine: rows of dropped groups this cycle; a group was dropped
   * - ``bist_start``, ``bist_mode``
     - 1, 1
     - in
     - Start pulse and session mode
   * - ``bist_done``, ``bist_pass``, ``bist_fail_macro``, ``bist_fail_addr``
     - 1, 1, 4, 8
     - out
     - Tile result, held until the next start
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - Test mode and scan shift enable
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - Scan chains

In every beat an engine receives the rows of at most one group, packed in
neighbouring lanes, or a marker, never both. The distributor sends an engine a
row only against a ring credit, and a new group only against a free
descriptor; markers need neither.
