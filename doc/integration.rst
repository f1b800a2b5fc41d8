Window ranking unit: integration notes
======================================

The unit is delivered as one hardened block, ``wru``, which holds six copies of
the hardened tile ``wru_tile``. The accelerator die carries four such units,
one per query pipeline. This note lists what the chip level must provide and
what it can rely on. Port behaviour is specified in the Window ranking unit:
interface document.

Clocks
------

``reg_clk`` must be ``clk`` divided by two, with its rising edges aligned to
rising edges of ``clk`` within the clock skew that the chip-level tree keeps
between the two pins. The unit times every path between the domains as a
synchronous path, so a phase error between the two clocks comes straight off
those paths' slack. ``test_clk`` is used only while ``test_mode`` is high, and
``test_mode`` must be static in every functional and memory test pattern.

Resets
------

``rst_n`` and ``reg_rst_n`` are synchronous and active low, and each must be
held for its minimum length (16 ``clk`` cycles and 8 ``reg_clk`` cycles). They
may be asserted alone or together, in any cycle.

``spill_aresetn`` must be asserted at power-up together with ``rst_n``. After
power-up it may be asserted again only while ``rst_n`` is also asserted,
because the tiles' credit counters for the spill channel are cleared by
``rst_n`` and would otherwise disagree with the cleared spill port. A fabric
reset during operation must therefore be accompanied by a core reset of the
unit.

Spill fabric
------------

The spill master needs a fabric that returns each ID's read data and write
responses in order, as AXI4 requires. The unit never relies on the order of a
read against a write. The fabric must accept bursts of up to 16 beats of 32
bytes, aligned to 32 bytes, that never cross a 4 KiB boundary. Each engine's
region is ``2^SPILL_SHIFT`` bytes at ``SPILL_BASE + engine x 2^SPILL_SHIFT``,
so the software must reserve ``12 x 2^SPILL_SHIFT`` bytes from ``SPILL_BASE``.

Floorplan and pins
------------------

``row_*`` and ``res_*`` stand on the west edge at the spine, so the neighbours
that feed and drain them abut there. ``spill_*``, ``csr_*``, clocks, resets and
test pins stand on the east edge. The TSV field of the upper die, 120 um by 50
um with a 5 um halo, lies on the spine two-fifths of the way from the west
edge, and the unit keeps cells and M1 to M7 out of it. The M8 and M9 power grid
continues over it.

Test
----

Scan has 64 chains, ``scan_in[63:0]`` to ``scan_out[63:0]``. Chains 0 to 47
run through the tiles (tile ``t`` holds chains ``8t`` to ``8t+7``) and chains
48 to 63 through the top's own logic. Scan bypasses the macros. The memory
test is started and read through the registers ``BIST_CTRL``, ``BIST_STATUS``
and ``BIST_TILE0`` to ``BIST_TILE5``.
