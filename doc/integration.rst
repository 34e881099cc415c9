Integration notes
=================

These notes are for the chip top that places ``edge_smoother``. The ports and registers
are in the interface specification, the function and budgets in the specification.

Views
-----

``make views`` writes the hand-off views of both revisions, ``build/views/base`` for the
115 MHz base and ``build/views/eco`` for the 120 MHz ECO. Each holds the GDS, the abstract
LEF, a Liberty timing model for the slow, typical and fast corners (each written in its own
session, from constraints without a driving cell, so that the fast model carries the fast
clock-to-output), the final Verilog netlist, SPEF for each corner and the SDC. The abstract
and the pin order are the same for both revisions and are kept in ``views/``, where the ECO
sign-off holds them equal to the built ones.

The block is 2162.88 x 1096.20 um. Pins sit on Metal3 (west and east) and on Metal2 and
Metal4 (south, alternating, because the south field between LB2 and PT3 is only 165 um
wide). ``views/edge_smoother.pins`` lists every pin with its edge, layer and coordinate in
order along the edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``sr_valid``, ``sr_data``, ``sr_sol``, ``sr_sos``
   * - east
     - ``vm_valid``, ``vm_data``, ``vm_sol``, ``vm_sos``
   * - south
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``bist_*``, ``scan_*``
   * - north
     - none

Power
-----

The supply pins are the block's vertical TopMetal1 straps, 4 um wide at a 75.6 um pitch,
28 for ``VDD`` and 28 for ``VSS``. The chip top joins them from TopMetal2, which the block
never uses, so the top's TopMetal2 is free above the whole block. The block's own static
drop, fed over every strap, is 0.72 mV (0.06%) at 32.5 mW on the bench's workload. The
top's drop adds to it within the 3% limit. There are no decap cells in the block.

Clocks and resets
-----------------

``clk`` and ``pclk`` enter at the south field and are asynchronous to each other. The block
balances its own trees. The clk insertion delay at the slow corner is 1.81 ns mean (1.55 to
1.97 ns over the registers), and the Liberty models include it. Port budgets count from the
mean arrival at the registers: inputs on ``sr_`` may arrive 3.7 ns after the clock at the
pin, outputs on ``vm_`` must be captured 4.2 ns before the next edge, ``apb_`` has 9 ns on
``pclk`` and ``bist_`` 4 ns on ``clk``.

Both resets are asserted asynchronously and released inside the block. Each must be held
low for at least 5 ``pclk`` periods and 5 ``clk`` periods with both clocks running. After
a core reset the pulse tables are undefined and must be reloaded before ``enable`` is set.

Software sequence
-----------------

1. Release both resets. Accesses to the core end with ``apb_pslverr`` until it is out of
   reset, so poll a register read until it completes without error.
2. Write CONFIG, EDGE, TRAP, THIN and OVERRIDE, and all 2,048 table words (or load the
   tables through BIST).
3. Write CTRL ``enable`` = 1. The path starts at the next strip start.
4. To change configuration or tables, clear ``enable``, read STATUS until ``busy`` is 0,
   then write. Writes while enabled or busy end with ``apb_pslverr`` and have no effect.
5. After BIST, read STATUS until ``bist_active`` is 0 before setting ``enable``.

Test
----

Scan uses the functional clock ports: eight chains on ``clk`` (397 to 399 flops) and
chain 8 on ``pclk`` (78 flops), ``scan_in[i]`` to ``scan_out[i]``, 25 MHz in shift and
capture. ``scan_mode`` must be 1 in both test modes and 0 in functional use, and
``scan_en`` 0 in functional use. In test modes the reset ports reach the flops directly.
BIST gives direct access to all nine macros through ``bist_*`` with a read latency of three
cycles.
