ECO round 1 at 120 MHz
======================

Round 1 is ``eco/round1.tcl``, run by ``make eco`` (``eco/eco.mk``) on a held copy of
the routed base. It times the base at the ECO period on sign-off's own parasitics of the
base (``build/signoff-full/parasitics``, one SPEF per corner, read with ``read_spef
-corner``), and repairs only where that timing misses. A base that meets the period is
written back as it was read, and no routing step runs. Otherwise the changed cells are
legalized with every other cell locked, their nets lose their wires and are routed
again, and the round counts the nets whose wiring differs from the base.

Router markers on an unchanged base
-----------------------------------

On the signed-off base, with no cell changed, the round's detailed route used to find
235 markers in its first pass, while sign-off's routing check found none::

    [INFO DRT-0199]   Number of violations = 235.
    Viol/Layer      Metal1 Metal2 Metal3
    Metal Spacing      159     75      1

Removing the fill was not the cause: the same route on the base with its fill in place
gave the same 235 markers, and ``check_drc`` found none with or without fill. Every
marker has a clock net on one side, mostly against ``VDD`` or ``VSS`` on Metal1::

    violation type: Metal Spacing
        srcs: net:VDD net:delaynet_0_pclk
        bbox = (1515.5800, 17.4800) - (1515.6950, 17.6600) on Layer Metal1

The 142 clock nets carry the tree's non-default rules (``CTS_NDR_*``), which keep the
default widths and double the spacing (Metal1 0.36 um, Metal2 to Metal5 0.42 um). The
router routed their pin ends tapered to the default rule, and the DEF keeps the mark
(``NEW Metal1 TAPER ( 1515840 17220 ) Via1_XY`` is the via under the marker above). A
router that reads the wiring back checks those pin ends against the full rule. It then
reroutes the clock nets and their neighbours to clear the markers. In the earlier round,
145 of the 169 nets whose DEF wiring changed were clock nets, and 61 of them changed
only in their taper marks.

Sign-off's own note says the same: "nets with a non-default rule were held to the
LEF's spacing, not to that rule's". The round now gives the rules the default spacing
while it routes, and their own spacing afterwards. The first pass then found 4 markers,
all at new wiring. The router still wrote all 142 clock nets back without their taper
marks, with their shapes unchanged, so the round copies their base wiring aside before
the route and puts it back after. A round with no changed cell runs no routing step
at all.

Timing on sign-off's parasitics
-------------------------------

The round's slack was still 0.14 ns short of sign-off's on the same SPEF. The cause
is the Liberty: sign-off reads the platform's copy of the standard-cell library, whose
pin capacitance ranges are narrower than those of the kit's copy that the flow reads.
The round now reads the platform's copy.

.. list-table:: Start of the round at 8.333 ns, functional mode, worst slack in ns
   :header-rows: 1

   * - corner
     - kit Liberty setup / hold
     - platform Liberty setup / hold
     - sign-off setup / hold
   * - slow
     - 0.124 / 0.021
     - 0.261 / 0.068
     - 0.274 / 0.068
   * - typ
     - 1.786 / 0.028
     - 1.875 / 0.066
     - 1.877 / 0.066
   * - fast
     - 2.755 / 0.015
     - 2.815 / 0.047
     - 2.809 / 0.047

Sign-off's figures are from ``--only timing`` on the round's database, which is the base
unchanged. Hold agrees to 0.1 ps at every corner and setup to 2 ps at typ. At slow the
round reads 13 ps less setup slack (0.2614 against 0.2741 ns on ``u_strip_input.line[1]``),
and at fast 6 ps more. The cause was found on the rebuilt base (below): the round read the
constraints before the parasitics.

That base met 8.333 ns with 47 ps of hold, so the round changed nothing::

    round1 start slow: setup wns 0.2614 ns, tns 0.000 ns, hold wns 0.0679 ns
    round1: changed cells 0, rerouted nets 0

Repair trial at 7.9 ns
----------------------

To exercise the repair, the round ran at ``ECO_PERIOD=7.9`` into ``build/eco-dev/trial``
(a development trial, not the target)::

    round1 start slow: setup wns -0.1716 ns, tns -0.675 ns, hold wns 0.0679 ns
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    round1: changed cells 3, nets to reroute 6, old wires removed 0
    round1: rerouted nets 7, of which 1 outside the changed cells' nets
    round1: detailed route 0 violations, 0 nets over the antenna ratio
    round1 end slow: setup wns -0.0076 ns, tns -0.008 ns, hold wns 0.0679 ns

The resizer estimates the nets that it changes from a fresh global route, and
sign-off's SPEF is read again on top, so the unchanged nets keep sign-off's figures.
Routes restored from the base's guides stopped it with RSZ-0074, and placement
estimates alone replaced every net's parasitics (slow setup read -0.268 ns for -0.172).
The resized cells' nets had already lost their wires to the incremental router's
callback, so the round destroyed none itself.

.. list-table:: Trial at 7.9 ns
   :header-rows: 1

   * - figure
     - round
     - sign-off (``--only frozen,routing``)
   * - cells resized / moved
     - 3 / 1 (placement)
     - 3 / 1
   * - nets rerouted
     - 7
     - 7
   * - router markers, antennas
     - 0, 0
     - 0 markers
   * - slow setup WNS, end
     - -0.008 ns (views extraction)
     - not run

Before the taper copy, the same trial rerouted 149 nets by its own count, 142 of them
clock nets that differed only in taper marks.

Round on the rebuilt base
-------------------------

The south pin field moved the clock root, and the rebuilt base (``build/flow-pins``,
signed off at 8.695 ns in ``build/signoff-pins``) meets 8.333 ns with 77 ps of setup but
keeps only 11 ps of hold at fast, on a window register into the write data of line buffer 0.
The round's log lines below are from its second run, with the fix described further down.
A chip top's flat timing reads hold a few ps worse than the block alone, so the round now
repairs hold wherever it is under 30 ps, with a 50 ps repair margin, as well as any setup
miss. On that base it added one hold buffer::

    round1 start slow: setup wns 0.0758 ns, tns 0.000 ns, hold wns 0.0294 ns
    round1 start typ: setup wns 1.7485 ns, tns 0.000 ns, hold wns 0.0269 ns
    round1 start fast: setup wns 2.6886 ns, tns 0.000 ns, hold wns 0.0110 ns
    round1: changed cells 1, nets to reroute 2, old wires removed 0
    [INFO DRT-0199]   Number of violations = 0.
    round1: rerouted nets 2, of which 0 outside the changed cells' nets
    round1: detailed route 0 violations, 0 nets over the antenna ratio
    round1 end fast: setup wns 2.6886 ns, tns 0.000 ns, hold wns 0.0692 ns

The full ECO sign-off of that round (``build/signoff-eco-pins``) passed every check but
``record``, whose table still held the old base's figures.

.. list-table:: Rebuilt base at 8.333 ns, functional mode, ns
   :header-rows: 1

   * - figure
     - round, start
     - round, end
     - sign-off of the round
   * - setup slow / typ / fast
     - 0.076 / 1.749 / 2.689
     - 0.076 / 1.748 / 2.689
     - 0.077 / 1.747 / 2.685
   * - hold slow / typ / fast
     - 0.029 / 0.027 / 0.011
     - 0.272 / 0.155 / 0.069
     - 0.272 / 0.155 / 0.069
   * - cells added / resized / moved
     -
     - 1 / 0 / 0
     - 1 / 0 / 0
   * - nets rerouted
     -
     - 2
     - 5

Hold does not depend on the period, so the round's start can be held against the base's own
sign-off at 8.695 ns (``build/signoff-pins``): 0.0294 / 0.0269 / 0.0110 ns there, the same
to 0.1 ps as the round's start. The round's end figures are on sign-off's parasitics of the base, with the new buffer's
nets estimated.

In this first run on the rebuilt base the round read 43 ps less setup at slow than
sign-off, on the ``sr_valid`` input paths. The port budgets take as reference the register
nearest the mean clock arrival at the moment the constraints are read. Sign-off reads its
SPEF first, and the round read it after the constraints, so the two chose different
references (one corner loaded, same SPEF)::

    constraints first:  g_engine2.u_gradient_engine2.ax3_next[0]$_DFF_PN0_/CLK at 2.005 ns   slack 0.0337 ns
    parasitics first:   u_gradient_engine3.column_difference3[24]$_DFF_PN0_/CLK at 1.962 ns  slack 0.0768 ns

The round now reads the parasitics first. Run again on the same base it starts at
0.0758 / 1.7485 / 2.6886 ns of setup (sign-off 0.0767 / 1.7467 / 2.6848) and 0.0294 /
0.0269 / 0.0110 ns of hold, and writes the same DEF, byte for byte, as the first run.

Sign-off counts three more rerouted nets than the round. They are clock nets
(``clknet_1_0_3_clk_regs``, ``u_apb_registers.line_clock``, ``u_neighborhood.stage4_clk``)
near the new buffer, which the router wrote back and the round restored from its copy.
The DEF shows the same shapes, with the TAPER marks of their pin ends gone::

    -      NEW Metal2 TAPER ( 1624800 286770 ) ( * 288120 )
    +      NEW Metal2 ( 1624800 286770 ) ( * 288120 )

The round's own comparison does not see the taper flag, so the restore did not undo it.
The shapes and the DRC result are unchanged, and shift and capture hold stays at 41 ps
(``rst_n`` into its synchronizer, which the round's functional constraints do not time).

Not run or open
---------------

The trial did not close 7.9 ns. The repair's estimate read +0.126 ns after three
resizes, the extracted end read -0.008 ns. With a setup margin of 0.2 ns the repair
reached ``u_strip_input._108_`` and stopped with RSZ-0074 even after the fresh global
route (route to 4 of 7 pins), so repairs past that net are not possible yet. Hold
repair and added buffers ran on the rebuilt base (above). The antenna passes have not run. Sign-off
timing, equivalence, DRC and LVS were not run on the trial, and the GDS of the trial
was not written. The 13 ps at slow setup on the old base came from the order of constraints and parasitics, now fixed.

Sign-off's ``frozen`` check refuses a 0-change round: its database is byte-identical to
the base, and the check stops with "frozen.start is the final layout itself". On the old
base that made the ECO sign-off fail as it stood. On the rebuilt base the round changes a
cell for the hold margin, so the case does not arise, but a future base that meets both
targets would meet it again.

The rerouted-net count of ``eco/count_changes.py`` (DEF wiring compared net by net)
read 169 on the earlier 0-change round, where sign-off's ``frozen`` read 167. It read 7
with sign-off on the trial.
