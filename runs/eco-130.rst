ECO round 2 at 130 MHz
======================

Round 2 is ``eco/round2.tcl``, run by ``make eco130`` (``eco/eco.mk``) on the routed
database of round 1. It times round 1 at 7.692 ns on sign-off's parasitics of round 1
(``build/signoff-eco/parasitics``), with the crossing and reset bounds at one 130 MHz period
(``constraints/bounds_130.sdc``), and writes ``build/eco/round2.odb``. The base and round 1
are rebuilt unchanged by make. The figures below come from the development runs on the
working round 1 (``build/eco130-dev2`` and a repeat in ``build/eco130-dev3`` after the
class report was added, byte-identical in database and DEF) and from sign-off of that
round (``build/signoff-130-dev2``). The release 1.1 run rebuilt round 1 and round 2 from a
clean checkout byte for byte, and its sign-off gave the same figures.

Start of the round against sign-off
-----------------------------------

Sign-off timed round 1 at 7.692 ns with the 130 MHz configuration
(``signoff run signoff/edge_smoother_130.toml --only slack -D round=round1``). The round's
own start reads the same parasitics and agrees within 4 ps.

.. list-table:: Round 1 at 7.692 ns, functional mode, worst slack in ns
   :header-rows: 1

   * - corner
     - round start, setup / hold
     - sign-off, setup / hold
   * - slow
     - -0.5653 / 0.2722
     - -0.5643 / 0.2722
   * - typ
     - 1.1074 / 0.1549
     - 1.1057 / 0.1549
   * - fast
     - 2.0476 / 0.0692
     - 2.0438 / 0.0692

Sign-off counted 25 of 7,282 endpoints failing at the slow corner, by 8.546 ns in all. The
round sorts the failing endpoints by the class of their worst path:

.. list-table:: Setup at the slow corner on round 1, by class
   :header-rows: 1

   * - class
     - failing endpoints
     - worst slack
     - worst path
   * - ``sr_`` inputs
     - 25 (TNS -8.571 ns)
     - -0.565 ns
     - ``sr_valid`` to ``u_strip_input.read_address[1]``
   * - other inputs
     - 0
     - 1.505 ns
     - ``scan_in[0]`` to ``line_data1[121]``
   * - register to register
     - 0
     - 0.109 ns
     - LB0 ``A_DOUT[18]`` to ``u_line_buffers.line_data1[18]``
   * - outputs
     - 0
     - 1.522 ns
     - ``line_data1[66]`` to ``scan_out[0]``
   * - pulse-table read into ``vm_data``
     - 0
     - 0.405 ns
     - PT1 ``A_DOUT[0]`` to ``u_pulse_stage.vm_data[10]``

The failing endpoints are ``read_address[8:0]``, ``running``, ``line[2:0]``, the line,
drop and error events, ``valid0``, ``marker0[0]`` and seven ``pixel0`` bits, all in
``u_strip_input``. Only the strip-reader inputs fail.

Diagnosis
---------

The worst path, from the start report::

                          3.70    5.66 ^ input external delay
                  0.03    0.00    5.67 ^ hold8693/A (sg13g2_dlygate4sd3_1)
     1    0.00    0.06    0.59    6.26 ^ hold8693/X (sg13g2_dlygate4sd3_1)
     1    0.00    0.04    0.11    6.37 ^ fanout1748/X (sg13g2_buf_1)
     2    0.02    0.07    0.14    6.51 ^ place4755/X (sg13g2_buf_2)
     2    0.06    0.19    0.25    6.77 ^ wire8625/X (sg13g2_buf_2)
     1    0.03    0.08    0.25    7.03 ^ wire8624/X (sg13g2_buf_4)
     1    0.07    0.13    0.24    7.27 ^ wire8623/X (sg13g2_buf_4)
     4    0.07    0.14    0.27    7.55 ^ wire8622/X (sg13g2_buf_4)
     7    0.03    0.43    0.43    7.98 v u_strip_input._272_/Y (sg13g2_nand3_1)
     ...
                  0.08    0.00    9.39 v u_strip_input.read_address[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                 -0.57   slack (VIOLATED)

It has three parts, and we looked at each.

The delay gate at the pin. Every ``sr_`` input except ``sr_sol`` and ``sr_sos`` had a
``sg13g2_dlygate4sd3_1`` right at the pin, on the net that all branches of the input share
(37 gates, ``hold8693`` on ``sr_valid`` and ``hold6815`` to ``hold6899`` on
``sr_data[35:0]``). Each costs about 0.59 ns at the slow corner. With the gates in place
the worst hold through them at the fast corner was 0.263 to 0.399 ns (0.399 ns on
``sr_valid``), so they were placement-stage hold fixes that the routed wire had made
unnecessary on most branches. With all 37 taken out, the worst ``sr_`` hold at the fast
corner read 0.026 ns (``sr_data[5]`` into ``pixel0[5]``), under the 30 ps target on 10
``pixel0`` endpoints and positive everywhere else.

The distribution. The ``sr_`` pins sit on the west edge (y = 771 to 835 um). The input
register ``pixel0`` is beside them, but the control registers that ``sr_valid``,
``sr_sol`` and ``sr_sos`` steer sit about 1 mm east, under LB1. Each of the three runs
through a chain of ``buf_1`` to ``buf_4`` repeaters, 180 to 300 um apart, at about 0.25 ns
a stage at the slow corner. ``sr_valid`` spends 1.03 ns from ``wire8625`` to
``wire8622``, and the input buffers of ``sr_sol`` and ``sr_sos`` are ``buf_1`` cells
driving 255 and 270 um.

The logic behind it. Eight gates of the strip input's control logic take 1.84 ns, the
first a ``nand3_1`` with a fanout of 7 (0.43 ns). An ECO cannot move the control registers
without touching the clock tree, so this depth stays until an RTL revision registers the
``sr_`` inputs at the west edge (see the specification's timing budgets).

Changes
-------

The round does four things in order, on estimates from a fresh global route with sign-off's
parasitics read on top for every net that the round has not changed. The nets that it
changes are left out of that SPEF (``eco/spef_without.py``), so that their estimates stand.

1. Takes the 37 delay gates out. The resizer keeps buffers on port nets (RSZ-0097), so the
   script moves each gate's loads to the input net and deletes the gate and its net.
2. Sizes the repeaters of ``sr_valid``, ``sr_sol`` and ``sr_sos`` that drive more than
   150 um to ``sg13g2_buf_8`` (12 cells: ``wire8622`` to ``wire8625``, ``wire8627`` to
   ``wire8632``, ``input4887``, ``input4888``). The ``sr_data`` inputs keep theirs, because
   their hold margin is the smallest.
3. Repairs setup with a margin of 0.25 ns, and hold to the 30 ps target of round 1.
4. Legalizes the new and resized cells with every other cell locked, removes the wires of
   every net whose pins or cells changed, and routes them again, as round 1 does.

.. list-table:: Round 2 by stage, the round's own timing in ns
   :header-rows: 1

   * - stage
     - slow setup WNS
     - ``sr_`` inputs
     - line-buffer read
     - pulse-table read
     - fast hold WNS
   * - start (sign-off's parasitics)
     - -0.565
     - -0.565
     - 0.109
     - 0.405
     - 0.069
   * - gates out, trunks sized (estimate)
     - 0.109
     - 0.452
     - 0.109
     - 0.405
     - 0.026
   * - setup repaired (estimate)
     - 0.286
     - 0.452
     - 0.286
     - 0.405
     - 0.026
   * - hold repaired (estimate)
     - 0.286
     - 0.452
     - 0.286
     - 0.405
     - 0.051
   * - end (extracted)
     - 0.166
     - 0.429
     - 0.166
     - 0.405
     - 0.049

The setup repair resized one cell, ``wire8608`` (``buf_2`` to ``buf_4``, on the line-buffer
read into ``line_data1[18]``). The resizer did not stop, and gave no RSZ-0074 or RSZ-0075.
The hold repair added 8 delay gates, all on ``sr_data`` branches into ``pixel0``: at the
pins of ``sr_data[0]``, ``[1]``, ``[4]`` and ``[5]``, and behind the input buffers of
``sr_data[2]``, ``[3]``, ``[6]`` and ``[8]``. None went back on ``sr_valid``, ``sr_sol`` or
``sr_sos``.

.. list-table:: Cells changed against the base
   :header-rows: 1

   * - round
     - removed
     - added
     - resized
     - moved
     - running share of the 4%
   * - 1
     - 0
     - 1
     - 0
     - 0
     - 1 = 0.00% of 23,216
   * - 2
     - 37
     - 8
     - 13
     - 0
     - 59 = 0.25% of 23,216

Legalization shifted four of the resized repeaters (``input4887``, ``input4888``,
``wire8625``, ``wire8632``) by 1.44 to 4.32 um. ``eco/count_changes.py`` counts them as
resized, sign-off's ``frozen`` figures as resized and moved (added 9, removed 37, resized
13, moved 4). No cell that neither round changed moved.

The round's own count gives 66 nets routed again, none outside the nets of the changed
cells. Against the base, ``eco/count_changes.py`` counts 71 nets with new or other wiring
and 37 removed, and sign-off's ``frozen`` figure counts 108 nets rerouted (both rounds,
removed nets included). Detailed routing ended with 0 markers and no antenna pass was
needed.

End figures
-----------

.. list-table:: Sign-off of round 2 at 7.692 ns (``build/signoff-130-dev2``), slack in ns
   :header-rows: 1

   * - check
     - slow
     - typ
     - fast
   * - setup, func
     - 0.166
     - 1.705
     - 2.430
   * - setup, shift and capture
     - 6.538
     - 7.012
     - 7.262
   * - hold, func, shift and capture
     - 0.272
     - 0.144
     - 0.053
   * - removal, shift and capture (``rst_n`` into its synchronizer)
     - 0.241
     - 0.114
     - 0.041

The worst setup is now the line-buffer read into ``line_data1[18]`` (0.166 ns), and the
strip input has 0.43 ns. Sign-off passed every check but ``record`` (31 passed), which
needs a run with ``--record``. The IR drop was 1.08 mV (0.090%) on VDD, the power
37.9 mW on the workload at 7.692 ns, and the project's own checks (scan shift through all
9 chains, four-state run, port skew at three corners, TopMetal2 spacing, current density)
passed on the round. The worst current density was 19.3% of the kit's limit, on a Metal1
rail of VDD.

An earlier development run sized no trunk repeaters and repaired setup with a margin of
0.15 ns (``build/eco130-dev``). Its estimate read 0.225 ns and its extraction 0.063 ns,
with sign-off at 0.064 ns. The 0.16 ns between the estimate and extraction on the strip
input's resized nets is why the margin became 0.25 ns, and the trunk sizing added 0.1 ns
at the end.

Not run or open
---------------

The control logic of ``u_strip_input`` is unchanged, so its 1.84 ns stays until the RTL
registers the ``sr_`` inputs at the edge. The line-buffer read has 0.166 ns at 130 MHz, and
no ECO round can add much there, since the SRAM's own clock-to-output takes 6.96 ns of the
7.692 ns period.
