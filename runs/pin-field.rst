South pin field
===============

The 187 pins of the south field (APB, BIST, scan and test controls, clocks and resets) had
been placed by the same routine as the west and east edges. It rounds the step down to whole
tracks, and ``floor(156.27 / 188 / 0.48) x 0.48`` is one track, so every pin sat at a 0.48 um
step and the run filled only the west 89 um of the 156 um field. ``clk`` and ``pclk`` had
neighbours on the next track, and the clocks and resets were split around the scan pins.

The floorplan now places the south field in its own loop (``flow/floorplan.tcl``). The pins
go west to east in four groups (BIST, scan and test controls, clocks and resets, APB), with
six slots between groups and four slots on each side of ``clk`` and ``pclk``. The slots are
then spread over every track of the field, and the pins alternate between Metal2 and
Metal4, so that two pins on one layer are never closer than 0.96 um. West and east pins are
unchanged.

``scripts/check_floorplan.py`` holds the field: pins span at least 90% of the field inside
the halos, no two pins closer than a track, no two pins on one layer closer than two tracks,
a free track on each side of ``clk`` and ``pclk``, and each group in one run in the order
above. On the old placement (``build/flow`` at commit 6897d04) it fails as it should::

    FAIL south pins span 89.28 um of a 156.27 um field
    FAIL clk has no free track toward ['rst_n', 'scan_mode']
    FAIL pclk has no free track toward ['presetn', 'apb_psel']
    FAIL south interfaces are not in single runs in the order BIST, scan, clocks and resets, APB: [0, 2, 1, 2, 3]
    check_floorplan: 352 passed, 4 failed

On the new floorplan every field item passes.

.. list-table:: South field, from the pin order
   :header-rows: 1

   * - figure
     - before
     - after
   * - extent (x, um)
     - 1452.48 to 1541.76 (89.28)
     - 1452.96 to 1607.04 (154.08 of 156.27)
   * - steps between pins
     - 0.48 um (all)
     - 0.48 um (85), 0.96 um (95), 2.88 to 4.32 um between groups (6)
   * - nearest pin to ``clk``, ``pclk``
     - 0.48 um
     - 2.88 um on each side, both on Metal4
   * - order
     - BIST, ``rst_n`` and ``clk``, scan, ``presetn`` and ``pclk``, APB
     - BIST, scan, ``rst_n`` ``clk`` ``presetn`` ``pclk``, APB

Effect on the layout
--------------------

The change moves the clock root 39 um east and the APB pins up to 65 um east, so placement,
the tree and routing all came out differently. The whole base was rebuilt with 8 threads in
``build/flow-pins`` and signed off there (``signoff run signoff/edge_smoother.toml -D
flow=build/flow-pins``), before the clean rebuild.

.. list-table:: Base at 8.695 ns, sign-off figures
   :header-rows: 1

   * - figure
     - old pins (clean rebuild at c3e2d83)
     - new pins (``build/signoff-pins``)
   * - setup, func slow / typ / fast (ns)
     - 0.636 / 2.239 / 3.171
     - 0.439 / 2.109 / 3.047
   * - hold, worst of all modes, slow / typ / fast (ns)
     - 0.068 / 0.066 / 0.047
     - 0.029 / 0.027 / 0.011
   * - clk register arrivals at slow, mean and spread (ns)
     - 1.780, 0.405
     - 1.821, 0.515
   * - port skew (ns)
     - 0.251
     - 0.271
   * - overflow, router markers, DRC, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean

The worst setup path is still ``sr_valid`` into ``u_strip_input`` on the west edge, which the
pins did not touch: a hold delay cell (0.59 ns) on the port and a chain of repeaters. Its
slack moved with the new placement and tree. The worst hold path is a window register into
the write data of line buffer 0 (11 ps at fast), where the next worst is 69 ps. The ECO
round repairs hold below 30 ps (``runs/eco-round1.rst``). The base keeps its 11 ps, which
passes sign-off, and the README lists it.
