Integration notes
=================

These notes are for the chip top that places ``edge_smoother``. The block is one hardened
macro of 2162.88 x 1096.20 um with nine SRAMs inside, supplied on TopMetal1 and clocked by
``clk`` and ``pclk``. It comes in three revisions with the same outline and pins: the
115 MHz base, the 120 MHz ECO and the 130 MHz ECO. The abstract of the 130 MHz revision
differs from the other two only in the antenna gate areas of some ``sr_`` pins. A
single-port derivative with the same ports on a smaller outline (1951.20 x 990.36 um) is
described in its own section below. The ports and registers are described in the interface specification, the function and budgets in
the specification.

Hand-off views
--------------

``make views`` writes the views of the three revisions from their routed databases, under
``build/views/base`` (8.695 ns), ``build/views/eco`` (8.333 ns) and ``build/views/eco130``
(7.692 ns), and those of the single-port derivative under ``build/views/single_port``
(section below). Each file is written by one tool session, and each corner's model and each
mode's constraints by a session of their own, because with several corners loaded a model
of the fast corner takes the slow clock-to-output.

.. list-table::
   :header-rows: 1

   * - view
     - file in each revision's directory
     - between the revisions
   * - layout
     - ``edge_smoother.gds``
     - the 120 MHz revision has the base's cells and wires, since round 1 changed nothing.
       The 130 MHz layout differs by round 2's cells and wires.
   * - routed database
     - ``edge_smoother.odb``
     - identical for base and 120 MHz. The 130 MHz database differs by round 2's cells and wires.
   * - abstract
     - ``edge_smoother.lef``
     - identical for base and 120 MHz, and equal to the committed ``views/edge_smoother.lef``.
       The 130 MHz abstract differs only in the antenna gate area of 35 ``sr_`` pins, and
       equals the committed ``views/edge_smoother_130.lef``.
   * - pin order
     - ``edge_smoother.pins``
     - identical for all three, and equal to the committed ``views/edge_smoother.pins``
   * - netlist
     - ``edge_smoother.v``
     - identical for base and 120 MHz. The 130 MHz netlist differs by round 2's cells.
   * - timing models
     - ``edge_smoother_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - identical for base and 120 MHz. The 130 MHz models differ from them only in the arcs
       of the ``sr_`` inputs.
   * - parasitics
     - ``edge_smoother_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - differ on the nets that each round routed again and in the coupling of their neighbours
   * - constraints
     - ``edge_smoother_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - ``func`` differs in the ``clk`` period. In the 130 MHz revision it also bounds both
       crossings and the release of ``rst_n`` and ``presetn`` at 7.692 ns instead of 8.0 ns.
       ``shift`` and ``capture`` are identical for base and 120 MHz, and the 130 MHz ones
       differ from them only in the two crossing bounds.

We made these comparisons on the development views of the 130 MHz round
(``build/views-130dev``), with ``diff`` between the revisions and against the committed
abstracts and pin order. The release 1.1 run rebuilt the same databases byte for byte, and
its port timing table is identical to the one below.

The models are written without a driving cell on the inputs, so the top's own drivers
apply to their arcs. The SPEF is the kit's nominal extraction with the capacitance scaled by
1.12 at slow and 0.88 at fast. The constraints are resolved against the built tree (port
budgets count from the registers' mean clock arrival), and scan is held off in ``func``.

The 120 MHz revision is the base unchanged. At 8.333 ns the routed base meets setup
(0.127 ns at the slow corner) and the rounds' 30 ps hold target (42 ps at the fast corner),
so round 1 writes it back as it read it. Sign-off's ``frozen`` check refuses a round whose
layout is its start, so the 120 MHz sign-off stands open on that check alone (README).

The 130 MHz revision is a second ECO round on the first. Timed at 7.692 ns, the first
round failed setup at 25 endpoints of the strip input at the slow
corner, the worst from ``sr_valid`` to the read address. The round removes the 37 delay
gates (``sg13g2_dlygate4sd3_1``) that the base's hold repair had put at the pins of
``sr_valid`` and ``sr_data[35:0]``, sizes the 12 long trunk repeaters of ``sr_valid``,
``sr_sol`` and ``sr_sos`` to ``sg13g2_buf_8`` (the input buffers ``input4887`` and
``input4888`` among them) and resizes one more repeater (``wire8629``) in setup repair. It
then puts 12 delay gates back where hold needs them: at the pins of ``sr_data[0]``, ``[1]``,
``[5]`` and ``[9]``, behind the input buffers of ``sr_data[2]``, ``[3]``, ``[4]``, ``[6]``,
``[8]`` and ``[10]``, and after two registers of the window (``window[864]`` and
``window[871]``), and gives one new SRAM-driven gate its antenna diode. Round 1 changes
nothing, since the base meets 8.333 ns as routed. Against the base, 63 standard cells
changed (0.26% of 24,434).
Cells that neither round changed kept their places, and legalization shifted four of the
resized repeaters by 1.44 to 4.32 um. Pins, macros, the power grid and the clock tree are
those of the base.

Most ``sr_`` pins now reach an input buffer instead of a delay gate, and ``sr_sol`` and
``sr_sos`` reach a larger one, so 35 pins of the 130 MHz abstract carry a different antenna
gate area. Every other line of the two abstracts is the same.

.. list-table:: ANTENNAGATEAREA of the ``sr_`` pins on Metal3, in um2
   :header-rows: 1

   * - pins
     - first cell at the pin, 130 MHz
     - base and 120 MHz
     - 130 MHz
   * - ``sr_valid``, ``sr_data[35:10]``, ``sr_data[8:6]``, ``sr_data[4:2]`` (33)
     - ``sg13g2_buf_1``
     - 0.1092
     - 0.1807
   * - ``sr_sol``, ``sr_sos``
     - ``sg13g2_buf_8``
     - 0.1807
     - 0.7254
   * - ``sr_data[9]``, ``sr_data[5]``, ``sr_data[1:0]``
     - ``sg13g2_dlygate4sd3_1`` of round 2
     - 0.1092
     - 0.1092

At the ports the round shows as a shorter setup and a longer hold requirement on the
``sr_`` inputs. In the development views the worst ``sr_`` setup at the slow corner falls
from 2.432 to 1.532 ns and the worst hold at the fast corner rises from 0.338 to 0.562 ns
(see Port timing). All other port figures are those of the 120 MHz revision.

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
crossings (``signoff/power_feed.toml``, 200 um pitch) and holds its drop at 1%. In the release run the block's worst
static drop was 0.97 mV (0.081%) on the base and 1.01 mV (0.084%) on the 120 MHz revision,
at about 33 mW on the bench's workload, and 1.08 mV (0.090%) on the 130 MHz revision at
37.9 mW. The worst current density was 19.3% of the kit's limit, on a Metal1 rail of the
130 MHz revision, and under 1.6% on every other layer. Fed only at the strap ends the drop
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
     - each signal pin of the abstract carries ANTENNAGATEAREA (inputs) or ANTENNADIFFAREA (outputs) from the cells it reaches inside the block. The 13 inputs that no cell reads have a gate area of 0. Inside the block, every SRAM input driven by logic and every gate driven by an SRAM has an antenna diode beside it, and the GDS of each revision passes a strict copy of the kit's antenna deck that counts a driver or diode only from the metal that joins it (specification, floorplan). The top's own nets into the block's pins are the top's to check.
   * - clocks
     - ``clk`` and ``pclk`` from separate, asynchronous sources, with a shield or a free track beside each pin
   * - test
     - ``scan_mode`` and ``scan_en`` held at 0 in functional use

Clocks
------

The block balances its own trees, and the Liberty models carry the insertion delay. The
port budgets of the specification count from the mean clock arrival at the block's
registers, sign-off's mean below, which the constraints use.

.. list-table:: Clock arrivals from the pin, in ns, all three revisions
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
on ``clk``, 78 on ``pclk``). Neither ECO round adds, removes or resizes a clock-tree cell,
and no cell that they change drives a clock pin, so the three revisions share these
figures. For the 130 MHz revision we compared the clock-tree arcs of ``clk`` and ``pclk``
(minimum and maximum insertion delay, pin capacitance) in the Liberty models of the
development views, and they are identical in all three revisions at every corner.

.. list-table:: Port budgets against the mean arrival
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``sr_`` inputs
     - ``clk``
     - valid 3.7 ns after the mean clock arrival
   * - ``vm_`` outputs
     - ``clk``
     - captured by the top 4.2 ns before the next mean clock arrival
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
     - 5 ``pclk`` periods and 5 ``clk`` periods (100 ns, set by ``pclk`` at 50 MHz)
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
     - ``clk`` 115, 120 or 130 MHz, ``pclk`` 50 MHz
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

Single-port derivative
----------------------

The derivative ``edge_smoother_single_port`` has the base's ports, port budgets, clocks,
resets, software sequence, scan modes and BIST interface, and signs off at 115 MHz. Only its
outline, pin positions, supply straps and timing models differ. ``make views`` writes its
views under ``build/views/single_port`` with the same file names as the revisions above,
from ``build/flow-sp/6_hold.odb``, the routed database after its hold round. Its abstract and pin order are committed as
``views/edge_smoother_single_port.lef`` and ``views/edge_smoother_single_port.pins``, and
its sign-off holds them equal to the built ones.

.. list-table::
   :header-rows: 1

   * - item
     - derivative
     - base
   * - die
     - 1951.20 x 990.36 um
     - 2162.88 x 1096.20 um
   * - ``sr_`` pins, west, Metal3
     - y = 726.18 to 821.94
     - y = 771.12 to 834.96
   * - ``vm_`` pins, east, Metal3
     - y = 459.90 to 512.82, 1.26 um apart, in the gap between the pulse-table pairs
     - y = 240.66 to 840.42
   * - south field, Metal2 and Metal4
     - x = 1651.20 to 1914.24, same groups and order, ``clk`` at 1794.24 and ``pclk`` at 1803.84
     - x = 1452.96 to 1607.04
   * - ``VDD`` straps, TopMetal1
     - 25, first at x = 83.16, 75.6 um pitch
     - 28
   * - ``VSS`` straps, TopMetal1
     - 26, first at x = 45.36, 75.6 um pitch
     - 28

The ``vm_`` pins are closer than in the base because they sit between the pulse tables,
next to the output registers, so the top should fan them out on Metal3 and Metal5 before
it turns them. The supply feed requirement is the base's (TopMetal2 straps of each net at
most 200 um apart across every block strap). Sign-off feeds the derivative at those
crossings (``signoff/power_feed_single_port.toml``).

.. list-table:: Clock arrivals of the derivative from the pin, in ns, flow's clock report on the extraction of its hold round
   :header-rows: 1

   * - clock
     - corner
     - registers, mean
     - registers, minimum
     - registers, maximum
     - SRAM clock pins, mean
   * - ``clk``
     - slow
     - 1.628
     - 1.452
     - 1.735
     - 0.537
   * - ``clk``
     - typ
     - 1.050
     - 0.937
     - 1.107
     - 0.368
   * - ``clk``
     - fast
     - 0.720
     - 0.641
     - 0.763
     - 0.268
   * - ``pclk``
     - slow
     - 0.726
     - 0.709
     - 0.739
     -
   * - ``pclk``
     - typ
     - 0.457
     - 0.446
     - 0.465
     -
   * - ``pclk``
     - fast
     - 0.309
     - 0.299
     - 0.316
     -

Release 1.4 planned the derivative's clock tree from its pin (specification, clock tree of the
derivative), so its ``clk`` insertion is 1.63 ns at the slow corner, shorter than the base's
1.82 ns and than the 2.59 ns of release 1.3, with 3,635 registers on it. The top must balance
against the derivative's own Liberty models rather than the base's or those of an earlier
release. The abstract of release 1.4 differs from release 1.3's only in the antenna gate areas
of 21 input pins, whose first cells changed with the new repair, and the pin order is the same.
With the SRAM diodes, seven more input pins changed their antenna gate area (``apb_paddr[12]``,
``apb_pwdata[13]``, ``scan_in[0]``, ``sr_data[21]``, ``[22]``, ``[27]`` and ``[30]``), again by
the first cell that the repairs put behind them.

In BIST the derivative's line buffers and tag buffer look as in the base (512x32 and
512x16), so a BIST program for the base runs unchanged. In functional use the buffers differ
in one respect that the top cannot see at the ports: columns 0 and 1 of a strip's first line
take an undefined word as their context, which feeds no output (specification, single-port
derivative).

The port timing tables below were written by ``scripts/port_timing.py`` (the recipe of
``make port-timing``) from the views of the layouts with the SRAM diodes: the base and ECO
revisions of the clean run of commit 0c3518b and the derivative of commit bacce26
(``runs/antenna-diodes.rst``). The diodes and the repairs around them moved the port figures
by up to a few tens of ps against release 1.4. The clock arrival tables above are release
1.4's; with the diodes the base's register arrivals moved by at most 5 ps, and the
derivative's mean by 4 ps (maximum 1.775 ns at slow, SRAM clock pins 0.549 ns).

.. include:: port_timing.rst
