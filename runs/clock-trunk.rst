Clock trunk of the derivative
=============================

Release 1.3 left the single-port derivative's ``clk`` tree to the tree builder from the port
down: an H-tree of 19 levels with buf_8 repeaters every 100 um, 2.587 ns of register
insertion at the slow corner and 640 hold delay cells. This record sets the planned trunk of
release 1.4 against its plan (the specification's section on the derivative's clock tree) and
lists every attempt. Each attempt ran from the released placement (``4_place.odb``, unchanged)
through the clock tree, global and detailed route, sign-off's extraction and the hold round,
at 8 threads (the hold round at 4). Figures are from the flow's clock report on the hold
round's extraction and from ``scripts/hold_cells.py`` on the routed database.

Plan against measurement
------------------------

The plan's figure is the insertion of the deepest domain without balancing cells
(``scripts/clock_plan.py flow/clock_plan_single_port.json``). The measured ones are the mean
and spread over all 3,635 registers, the SRAM pins' lead over that mean and the levels from
the pin to a register (clock reports of ``build/flow-sp/6_hold``, release 1.4, and of release
1.3's database).

.. list-table::
   :header-rows: 1

   * - Corner
     - Planned insertion (ns)
     - Mean (ns)
     - Spread (ns)
     - SRAM lead (ns)
     - Port registers (ns)
     - 1.3 mean / spread / lead (ns)
   * - slow
     - 1.460
     - 1.628
     - 0.283
     - 1.090
     - +0.108
     - 2.587 / 0.475 / 1.368
   * - typical
     - 0.951
     - 1.050
     - 0.170
     - 0.681
     - +0.058
     - 1.606 / 0.274 / 0.831
   * - fast
     - 0.655
     - 0.720
     - 0.122
     - 0.452
     - +0.042
     - 1.068 / 0.163 / 0.532

Levels from the pin to a register are 8 to 10 (mean 9.26: 75 registers at 8, 2,550 at 9,
1,010 at 10), against 13 to 19 (mean 15.65) in release 1.3. The SRAM pins are two levels from
the pin. The mean lies 0.17 ns (slow) above the plan. The plan's path has no balancing cell,
and the domains spread across the die (the window's level gates, the pipe and hold gates of
the line buffers) get subtrees of four and five levels with repeaters from the builder (1,314 registers), so the balancing
target lies above the planned path. The wire is cheaper than planned: the extraction reads
0.07 to 0.08 fF/um at typical on the trunk, branch and tap nets (for example
``clock_trunk_net``, 1,658 um routed, 162 fF with its two pins), against the 0.09 fF/um of
the technology LEF used by the plan.

The trunk, branch and tap nets are routed on Metal4 and Metal5 with the 0.40 um rule, as
planned (from the routed DEF: ``clock_trunk_net`` 467 um of Metal4 and 1,188 um of Metal5,
``sram_clk`` 535 and 1,465 um). The leaf nets, the SRAM leaves' nets among them, are on
Metal2 and Metal3.

Tree cells by master, with the clock gates and the SRAM branch:

.. list-table::
   :header-rows: 1

   * - Master
     - 1.3 cells
     - 1.3 area (um2)
     - 1.4 cells
     - 1.4 area (um2)
   * - sg13g2_buf_16
     - 16
     - 726
     - 7
     - 318
   * - sg13g2_buf_8
     - 1,062
     - 25,050
     - 1,045
     - 24,649
   * - sg13g2_buf_4
     - 187
     - 2,714
     - 220
     - 3,193
   * - sg13g2_slgcp_1
     - 62
     - 1,912
     - 62
     - 1,912
   * - Total
     - 1,327
     - 30,402
     - 1,334
     - 30,072

Hold delay cells by the paths they pad (``scripts/hold_cells.py``; a cell counts once, by
its driver first and then by its loads):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3
     - 1.4
   * - Port inputs
     - 113
     - 100
   * - Scan only (``Q`` into the next ``SCD``)
     - 273
     - 8
   * - Shared with a scan input
     - 131
     - 3
   * - Functional
     - 123
     - 103
   * - Total
     - 640
     - 214

The script counts 273 and 131 in release 1.3's database where its record gave 294 and 102
by another reading of the shared nets; the totals agree. The scan classes are gone because
79% of neighbours on a chain now share a leaf buffer (2,933 of 3,704 pairs, against 837) and
14% a gate domain. All 214 cells are placed at global route; the hold round found nothing
under 30 ps (``6_hold: changed cells 0``).

Power on the workload, typical corner, functional mode, 8.695 ns (sign-off's figures, and
``make sp-power-breakdown`` for the parts of the clock):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 1.3
     - 1.4
   * - Total
     - 19.816
     - 19.248
   * - Clock
     - 6.820
     - 6.269
   * - Sequential
     - 6.221
     - 6.227
   * - Combinational
     - 0.942
     - 0.919
   * - SRAM
     - 5.833
     - 5.833
   * - Trunk, branches and taps
     -
     - 0.380
   * - Ungated roots and leaves (1.3: trunk and ungated leaves)
     - 1.998
     - 1.372
   * - Gated subtrees
     - 3.300
     - 3.272
   * - Balancing cells
     - 0.850
     - 0.832
   * - SRAM branch
     - 0.434
     - 0.170

Attempts
--------

All three used the same distribution by query (ungated roots of at most 64 registers, taps and
branches of at most eight sinks at their centroids) and, from the second on, the scan chains
ordered by leaf. They differ in the SRAM branch, the repeaters and the wire model of the
balancing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reached
     - Mean slow (ns)
     - Spread slow (ns)
     - SRAM lead slow (ns)
     - Hold cells
   * - 1: a root buffer at the branches' centroid between trunk and branches, SRAM branch
       from the trunk buffer, stock repeaters
     - clock tree
     - 1.974 (estimate)
     - 0.479 (estimate)
     - 0.332 (estimate)
     -
   * - 2: SRAM branch from the port, no root, stock repeaters, balancing on the flow's clock
       wire (2.49 ohm/um)
     - hold round
     - 1.731
     - 0.443
     - 1.108
     - 315
   * - 3: repeaters left to the plan, balancing on the rule's wire (0.26 ohm/um), released
     - hold round
     - 1.628
     - 0.283
     - 1.090
     - 214

The first attempt put the SRAM branch behind the trunk buffer, where the builder's own
H-tree for the 18 pins (seven buf_16 levels) gave it a lead of only 0.33 ns at the clock-tree
stage's estimate, against the 1.05 ns of hold that the SRAM inputs need. It was stopped at
global route. The second built the SRAM branch itself, two levels from a buf_16 beside the
pin, and the lead came back (1.108 ns). But ``repair_clock_nets``, which judges wire length
by the flow's clock figure of 2.49 ohm/um, put a buf_8 into the trunk 400 um from its driver
and a buf_16 into the SRAM root's net, and the balancing, on the same figure, took the west
branch's 1.7 mm as 0.2 ns slower than the east's. Routed, the west domains came early
(1.47 to 1.57 ns) and the APB domains late (1.91 ns), a spread of 0.443 ns. The third
leaves the planned nets unrepeated (the stock repair runs only on the base's tree) and
estimates the clock wires at the rule's resistance while it balances, which brought the
spread to 0.283 ns and the mean to 1.628 ns.

Timing of the released attempt (sign-off's extraction): setup in the functional mode
0.836 / 2.402 / 3.248 ns at slow / typical / fast, hold 0.071 ns at fast in the test modes
and 0.091 ns in the functional mode (``apb_pwdata[0]`` into
``u_cdc_handshake.request_write_data[0]``). The worst setup path is release 1.3's,
``sr_valid`` into ``u_strip_input.line_event``, 0.23 ns tighter: its register now arrives
0.029 ns before the mean clock arrival instead of 0.114 ns after it (own port-skew report,
slow), and the input budget counts from the mean. SRAM reads (``make sp-macro-paths``): line
buffer 3.054 ns, tag buffer 3.083 ns, pulse table 1.903 ns. The worst IR drop, 1.31 mV
(0.52 mV in 1.3), lies on ``VSS`` at the east branch buffer, a buf_16 that switches 0.2 pF
of branch wire every cycle.

What was not tried: a trunk of two buf_16 in parallel, gate cloning for the domains spread
across the die, and moving late domains up one level of the distribution instead of padding
the early ones.
