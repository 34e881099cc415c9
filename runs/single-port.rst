Single-port derivative: trial synthesis, floorplan and closure
==============================================================

The derivative ``edge_smoother_single_port`` replaces the four two-port line buffers and the
two-port tag buffer by single-port macros that hold two columns per word. It is built by the
same flow scripts as the base, selected by ``LEVEL=single_port`` (``make sp-TARGET``), in
``build/flow-sp``, on 8 threads. This record covers the runs that decided its RTL and
layout, in order, with the commit of each.

Locked bench first
------------------

At commit 9b99745, ``signoff run signoff/edge_smoother_single_port.toml --only
lock,design,bench`` passed all 12 runs of the locked bench on the derivative with the base's
figures: 992 pixels per 1,000 cycles and a latency of 10 cycles in every run.

Trial synthesis and outline
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first RTL (9b99745)
     - final RTL (0c9fc3a)
     - base
   * - logic cells
     - 17,394
     - 17,377
     - 16,328
   * - ``line_buffers`` logic cells, flops
     - 1,363, 661
     - 1,344, 661
     - 315, 193
   * - standard cells with scan flops
     - 369,858 um2
     - 369,555 um2
     - 331,115 um2
   * - macros
     - 603,448 um2
     - 603,448 um2
     - 872,319 um2
   * - core at 53%
     - 1920.48 x 960.12 um
     - 1920.48 x 960.12 um
     - 2132.16 x 1065.96 um
   * - die
     - 1951.20 x 990.36 um
     - 1951.20 x 990.36 um (1,932,390 um2)
     - 2162.88 x 1096.20 um

The plan estimated 0.35 mm2 of cells and a die of 1.88 mm2. The holding and half registers
(432 flops) and their scan twins make the cells 0.37 mm2, and the die 1.93 mm2, under the
specification's 1,950,000 um2. The outline follows the cell area at 53%, so a second
holding register per macro (about 290 flops, some 18,000 um2 of cells) would have pushed
the die past that limit. This decided how the schedule treats the first two columns of a
strip (below).

Floorplan and placement
-----------------------

The base's floorplan script puts the pulse tables in the corners beyond the line-buffer
rows. On the derivative's core that leaves 306 um east of the rows, too little for a table
column with its channel, so ``flow/floorplan_single_port.tcl`` places the four tables as a
2x2 block at the east end of the band between the rows, pairs facing each other across a
113.3 um gap that holds the pulse stage and the ``vm_`` pins. The outline, tracks and pin
placement are shared with the base (``flow/floorplan_outline.tcl``,
``flow/floorplan_pins.tcl``). ``scripts/check_floorplan.py --level single_port`` passes
(401 items) and fails on the derivative's database with ``--level base`` (the tables are
not at the core edges), with ``--field 300`` (the south field is 266.08 um) and with
``--channel 120``.

Placed at the slow corner with ideal clocks (``make sp-report``), the worst setup slack is
+1.017 ns at 8.695 ns, on ``sr_sol`` into the strip input. At 8.333 ns the line-buffer read
has 1.704 ns and the pulse-table read 0.735 ns, against about 0.69 ns and 0.56 ns in the
base's trial. Global routing has no overflow (22.8% of the capacity used).

.. image:: single_port_layout_units.png
   :width: 100%

First routed runs and what they found
-------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - sign-off result
     - cause and fix
   * - 1
     - 9b99745
     - electrical: one clock buffer drives 16 loads, one pulse-table output 68.98 fF
     - see runs 3 and 2
   * - 2
     - 3979944
     - electrical: ``u_pulse_table0`` ``A_DOUT[9]`` 69.21 fF (at most 64); setup -0.157 ns,
       ``bist_request`` to ``A_MEN`` of LB3; hold -2.8 ps at fast, ``bist_wdata[10]``
     - The schedule waited for the wrappers' ready signal, which put the BIST request, five
       guards and the schedule in series ahead of every ``A_MEN``. It no longer does, and
       assertions hold that no access falls in a guard cycle. The derivative repairs with a
       capacitance margin of 45% and a hold margin of 0.15 ns (``CAP_MARGIN``,
       ``HOLD_MARGIN``; the base keeps 30% and 0.1 ns).
   * - 3
     - 0c9fc3a
     - slack, capacitance and every other check pass; electrical: the same clock buffer
       drives 16 loads
     - The tree builder's H-tree gives the root buffer of one gradient engine's stage-5
       gate 16 branches. ``flow/cts.tcl`` now gives such a buffer a twin fed from the same
       net, placed amid the eastern half of the loads, so the branch keeps its depth. No
       clock net of the base goes over 8, and the base's tree database rebuilt byte for
       byte with the change.

Between runs 1 and 2, a trace of the RTL found that two strip starts on consecutive edges,
after an even column, put three writes on three edges with reads on the first and last, and
the holding register was overwritten (``hold_not_overwritten``). The waiting column is now
replaced without a write when the next even column falls in its word, and a waiting column
goes out alone only into a free edge (specification, single-port derivative). The own
bench's ``strip_start`` run holds the case, and ``verif/single_port/schedule_check.py``
enumerates every input sequence of up to 15 edges (43,046,718 sequences, 0 failing). The
check fails on the earlier rule (40,206 of 1,594,320 sequences of up to 12 edges) and on a
schedule that reads word 0 after each strip start (325,496), which is why the first two
columns of a strip read an undefined word.

Routed and signed off
---------------------

The fourth routed run (commit 2766b72, ``make sp-gds`` then ``signoff run
signoff/edge_smoother_single_port.toml``) passed every check but ``record``, which needs the
first ``--record`` run. Its figures, slow / typ / fast:

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
     - base (release 1.1)
   * - setup slack, func
     - 0.631 / 2.403 / 3.236 ns
     - 0.439 / 2.109 / 3.047 ns
   * - setup slack, shift and capture
     - 6.782 / 7.282 / 7.550 ns
     - 6.846 / 7.320 / 7.570 ns
   * - hold slack, every mode
     - 0.099 / 0.056 / 0.015 ns
     - 0.029 / 0.027 / 0.011 ns
   * - standard-cell area, utilization
     - 499,659 um2, 59.8%
     - 434,776 um2, 57.5%
   * - wire length
     - 1.59 m
     - 1.42 m
   * - power on the workload (SRAMs, clock)
     - 24.3 mW (5.8, 11.2)
     - 32.5 mW (16.2, 9.9)
   * - static IR drop
     - 0.76 mV (0.063%)
     - 0.97 mV (0.081%)
   * - clock latency, skew (sign-off)
     - 2.135 ns, 0.546 ns
     - 0.528 ns skew

The worst setup path is the BIST request into the enable of a clock gate in the APB
registers (0.631 ns). Timed in a session of our own on sign-off's slow-corner
parasitics, the line-buffer read into ``line_data1[112]`` has 2.437 ns, close to the 2.47 ns
of the budget, the tag-buffer read 2.861 ns and the pulse-table read into ``vm_data[39]``
1.613 ns (derivative DR-16 and DR-18). The worst hold is 15 ps at the fast corner on the BIST
data inputs (``bist_wdata[8]``). The SRAM clock pins arrive 0.89 ns ahead of the register
mean at the slow corner, against about 0.7 ns in the base.

The derivative's own checks pass on this database (``make sp-own-checks``): scan shift
through all nine chains (454 to 457 flops on ``clk``, 78 on ``pclk``) at placement and
routed, four-state runs on the RTL, the synthesized and the routed netlists, port registers
within 0.300 ns of the mean at three corners (worst 0.218 ns at slow, ``line_data1[115]``
to ``scan_out[0]``), no TopMetal2 spacing marker, and a worst current density of 16.5% of
the kit's limit on a Metal1 rail.

Not run on the derivative: flat timing at a chip top and the stricter antenna deck (no
chip top here), and metal density, as for the base.
