Integration notes
=================

These notes are for the chip top that places ``edge_smoother``. The block is one hardened
macro of 2162.88 x 1096.20 um with nine SRAMs inside, supplied on TopMetal1 and clocked by
``clk`` and ``pclk``. It comes in two revisions with the same outline, pins and abstract:
the 115 MHz base and the 120 MHz ECO. The ports and registers are described in the
interface specification, the function and budgets in the specification.

Hand-off views
--------------

``make views`` writes the views of both revisions from the routed databases, under
``build/views/base`` (8.695 ns) and ``build/views/eco`` (8.333 ns). Each file is written
by one tool session, and each corner's model and each mode's constraints by a session of
their own, because with several corners loaded a model of the fast corner takes the slow
clock-to-output.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/views/base`` and ``build/views/eco``
     - between the revisions
   * - layout
     - ``edge_smoother.gds``
     - differs by the ECO's cells and wires
   * - routed database
     - ``edge_smoother.odb``
     - differs by the ECO's cells and wires
   * - abstract
     - ``edge_smoother.lef``
     - identical, and equal to the committed ``views/edge_smoother.lef``
   * - pin order
     - ``edge_smoother.pins``
     - identical, and equal to the committed ``views/edge_smoother.pins``
   * - netlist
     - ``edge_smoother.v``
     - differs by the ECO's cells
   * - timing models
     - ``edge_smoother_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - differ in the arcs that the ECO touched and in the clock period
   * - parasitics
     - ``edge_smoother_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - differ on the ECO's nets
   * - constraints
     - ``edge_smoother_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - shift and capture identical, func differs in the ``clk`` period

The ECO revision is the base with one hold buffer added (``hold8920``, on the write data of
line buffer 0) and its two nets routed again. Sign-off's ``frozen`` check counts five nets
rerouted, because three clock nets next to the buffer lost the TAPER marks of their pin
ends while keeping their shapes. No cell was resized or moved.

The models are written without a driving cell on the inputs, so the top's own drivers
apply to their arcs. The SPEF is the kit's nominal extraction with the capacitance scaled by
1.12 at slow and 0.88 at fast. The constraints are resolved against the built tree (port
budgets count from the registers' mean clock arrival), and scan is held off in ``func``.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - extent (um)
   * - west
     - Metal3
     - ``sr_valid``, ``sr_sos``, ``sr_sol``, ``sr_data`` (39)
     - y = 771.12 to 834.96
   * - east
     - Metal3
     - ``vm_valid``, ``vm_sos``, ``vm_sol``, ``vm_data`` (43)
     - y = 240.66 to 840.42, between the pulse tables
   * - south
     - Metal2 and Metal4, alternating
     - BIST, scan and test controls, clocks and resets, APB (187)
     - x = 1452.96 to 1607.04
   * - north
     - none
     -
     -

``views/edge_smoother.pins`` lists every pin with its edge, layer and coordinate, in order
along its edge. The south pins come in four groups from west to east: ``bist_`` (80), the
scan and test controls (20), ``rst_n``, ``clk``, ``presetn`` and ``pclk``, and ``apb_``
(83). Within a group they are one or two 0.48 um tracks apart, and never closer than
0.96 um on one layer. ``clk`` and ``pclk`` are on Metal4 with 2.88 um to each neighbour, so
the top can run a shield on either side.

Supply and power feed
---------------------

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - first strap center
   * - ``VDD``
     - 28 vertical TopMetal1 straps, 4 um wide, 75.6 um pitch, full core height
     - x = 83.16 um
   * - ``VSS``
     - 28 vertical TopMetal1 straps, 4 um wide, 75.6 um pitch, full core height
     - x = 45.36 um

The block requires the chip top to feed it from TopMetal2 straps running west to east,
with the straps of each net at most 200 um apart, each crossing all 28 block straps of its
net with TopVia2 at every such crossing. A TopMetal2 strap of 4 um or more takes 2 x 2
TopVia2 cuts at each crossing. Wide TopMetal2 lines that run side by side for more than
50 um must keep the kit's wide-line spacing.

Of the specification's 3% IR limit (36 mV at 1.2 V) the block takes 1% (12 mV) and leaves
2% to the top's grid, TopVia2 and the package. Sign-off feeds the block at exactly those
crossings (``signoff/power_feed.toml``, 200 um pitch). In the release run the block's worst
static drop was 0.97 mV (0.081%) on the base and 1.01 mV (0.084%) on the ECO revision, at
about 33 mW on the bench's workload. The worst current density was 18% of the kit's limit,
on a Metal1 rail, and under 1.5% on every other layer. Fed only at the strap ends the drop
is about twice as high, and from the south ends alone about four times, both still within
the block's share.

The block has no decap cells.

What the block requires of the top
----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - routing over the block
     - none on Metal1 to TopMetal1. The abstract obstructs the whole footprint on those layers.
   * - TopMetal2
     - free above the whole block for the top's supply straps. The block has no TopMetal2 shape.
   * - supply feed
     - TopMetal2 straps of each net at most 200 um apart, crossing every block strap of that net
   * - antennas
     - each signal pin of the abstract carries ANTENNAGATEAREA (inputs) or ANTENNADIFFAREA (outputs) from the cells it reaches inside the block. The 13 inputs that no cell reads have a gate area of 0.
   * - clocks
     - ``clk`` and ``pclk`` from separate, asynchronous sources, with a shield or a free track beside each pin
   * - test
     - ``scan_mode`` and ``scan_en`` held at 0 in functional use

Clocks
------

The block balances its own trees, and the Liberty models carry the insertion delay. The
port budgets of the specification count from the mean clock arrival at the block's
registers.

.. list-table:: Clock arrivals from the pin, in ns, both revisions
   :header-rows: 1

   * - clock
     - corner
     - sign-off's mean (budget reference)
     - registers, mean
     - registers, minimum
     - registers, maximum
     - SRAM clock pins, mean
   * - ``clk``
     - slow
     - 1.868
     - 1.821
     - 1.570
     - 2.085
     - 1.109
   * - ``clk``
     - typ
     - 1.189
     - 1.187
     - 1.029
     - 1.349
     - 0.727
   * - ``clk``
     - fast
     - 0.807
     - 0.827
     - 0.718
     - 0.932
     - 0.517
   * - ``pclk``
     - slow
     - 0.804
     - 0.794
     - 0.763
     - 0.832
     -
   * - ``pclk``
     - typ
     - 0.512
     - 0.511
     - 0.487
     - 0.540
     -
   * - ``pclk``
     - fast
     - 0.346
     - 0.349
     - 0.333
     - 0.366
     -

Sign-off's mean is the clock arrival that it reports and counts the port budgets from. The
register figures come from the flow's clock report on its own extraction (3,182 registers
on ``clk``, 78 on ``pclk``). The ECO added no clock cell, so both revisions share these
figures to the picosecond.

.. list-table:: Port budgets against the mean arrival
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``sr_`` inputs
     - ``clk``
     - valid 3.7 ns after the clock at the pin
   * - ``vm_`` outputs
     - ``clk``
     - captured by the top 4.2 ns before the next edge
   * - ``apb_`` inputs and outputs
     - ``pclk``
     - 9 ns
   * - ``bist_`` inputs and outputs, scan ports
     - ``clk``
     - 4 ns

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - with
   * - ``rst_n``
     - 5 ``pclk`` periods and 5 ``clk`` periods (100 ns at 50 and 115 MHz)
     - both clocks running
   * - ``presetn``
     - 5 ``pclk`` periods and 5 ``clk`` periods (100 ns)
     - both clocks running

Both resets are asserted asynchronously and released inside the block through a two-flop
synchronizer on their own clock. After a core reset the pulse tables are undefined and must
be reloaded before ``enable`` is set.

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

Scan and BIST
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - use
   * - functional
     - 0
     - 0
     - ``clk`` 115 or 120 MHz, ``pclk`` 50 MHz
     - normal operation and BIST
   * - shift
     - 1
     - 1
     - both 25 MHz
     - ``scan_in[i]`` to ``scan_out[i]``
   * - capture
     - 1
     - 0
     - both 25 MHz
     - one capture pulse

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
   * - 0 to 7
     - ``clk``
     - 397 to 399 flops
   * - 8
     - ``pclk``
     - 78 flops

In both test modes the reset ports reach the flops directly. BIST gives direct access to
all nine macros through the ``bist_`` ports in functional mode, with a read latency of three
``clk`` cycles. The interface specification gives the sequence.

.. include:: port_timing.rst
