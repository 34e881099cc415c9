Routing, GDS and the first full sign-off
========================================

The back end runs from the clock tree database in four steps, each a make target:
``global_route.tcl`` (global route on Metal2 to Metal5, repair with routed parasitics,
antenna diodes), ``route.tcl`` (fill cells, detailed route, antenna rounds),
``final.tcl`` (database and DEF, then extraction) and ``gds.py`` (KLayout stream with the
kit's cell and SRAM layouts). Global-route adjustments are 0.65 on Metal2, 0.5 on Metal3 and
0.15 above. Fill is ``sg13g2_fill_*`` only. Four runs were needed. The sign-off command
ran on the first and the last.

Scan enable as one net
----------------------

The first global route took 9 s, but the stage was stopped after 32 minutes in antenna
checking. A stack trace showed ``ant::AntennaChecker::checkAntennas`` busy on one net::

    [WARNING GRT-0281] Net net4990 has a large fanout of 3313 terminals.

That was ``scan_en`` after its port buffer, unbuffered because ``repair_design`` leaves a
net under case analysis alone. ``place.tcl`` now lifts the case on ``scan_en`` while
``repair_design`` builds its tree, and gives each tied pin its own tie cell (the tie
nets had up to 135 loads). The whole global-route stage then took 38 s.

First route and sign-off
------------------------

Global route had no overflow (Metal2 38.7%, Metal3 33.1%, Metal4 12.3%, Metal5 7.3%), and
detailed route ended with 0 violations in 5 min 47 s on 8 threads. The sign-off run
failed three checks::

    FAIL  antenna      fail nets: 16 nets break an antenna rule: line_data1[102] on Metal3 ... (ratio 293.50, at most 200.00)
    FAIL  electrical   worst u_pulse_stage.u_pulse_table1.u_macro/A_DIN[2] 0.6188 ns (at most 0.5952)
                       worst u_line_buffers.line_data1[122]$_DFF_PN0_/Q 315.5 fF (at most 300)
    ERROR record       runs/signoff.csv has no row for edge_smoother

Everything else passed, DRC and LVS included. The diodes from global route did not hold
after detailed routing, and the long read-data nets from the E1 registers to the center
carried both the antenna misses and the capacitance miss.

Fixes, judged run by run
------------------------

``route.tcl`` now checks antennas after detailed routing. For up to three rounds it takes
the fill out, adds diodes, puts the fill back and routes again, and the stage fails if a
violation or an antenna miss is left. ``global_route.tcl`` repairs with 30% slew and
capacitance margins and splits long nets.

.. list-table::
   :header-rows: 1

   * - run
     - longest net (um)
     - hold margin (ns)
     - antenna misses after routing
     - WNS 8.695 ns (ns)
     - worst hold (ns)
   * - 1
     - 1,483 (default)
     - 0.03
     - 16 (sign-off)
     - 0.924 (sign-off)
     - 0.027 (sign-off)
   * - 2
     - 400
     - 0.03
     - 1
     -
     -
   * - 3
     - 200
     - 0.03
     - 0
     - 0.29
     - -0.06
   * - 4
     - 300
     - 0.10
     - 0
     - 0.66
     - -0.01

Figures of runs 2 to 4 come from ``final.tcl`` with nominal extraction and both corners
loaded. In run 2 one net kept its miss through all three rounds::

    Net: pixel1\[32\]  Pin: u_window.tag_write_data\[0\]$_DFF_PN0_/D
      Layer: Metal2  Cumulative area ratio:  280.40  Required ratio:  200.00 (VIOLATED)

A 310 um Metal2 run fed the flop's D pin, and the diodes placed beside the flop were joined
on Metal3, above the segment they had to protect. Run 3 split every net at 200 um. That
cleared the antennas but cost 0.6 ns on the ``sr_valid`` fan-out, a chain of 17 buffers
from the west pins. It also showed hold misses at the line buffers' write data::

    u_line_buffers.u_line_buffer0.g_512x32.u_macro/B_DIN[9]   library hold time 0.99 ns, slack -0.06

The SRAMs need about 1 ns of hold at the slow corner, so a few tens of picoseconds of
change in detailed routing decide them. Run 4 splits at 300 um and repairs hold with
0.1 ns to spare at global route (359 hold buffers).

Run 4
-----

Global route had no overflow, with the same usage per layer as run 1. Detailed route ended
with 0 violations and no antenna miss after one round (7 diodes), and 1,423,197 um of wire.
The flow from the clock tree database to GDS took 14 min 49 s on 8 threads.

``signoff run signoff/edge_smoother.toml --out build/signoff-full -j 8 --record`` ended
with ``SIGNOFF PASS``: 29 checks passed, and frozen, rebuilt, levels, faults and record had
nothing to judge (this run wrote ``runs/signoff.csv``). DRC took 949 s of the run.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - slow
     - 0.636
     - 0.068
   * - func
     - typical
     - 2.239
     - 0.066
   * - func
     - fast
     - 3.171
     - 0.047
   * - shift
     - slow, typical, fast
     - 6.852, 7.317, 7.566
     - 0.068, 0.066, 0.047
   * - capture
     - slow, typical, fast
     - 6.852, 7.317, 7.566
     - 0.068, 0.066, 0.047

No path has negative slack, so TNS is 0 in every mode and corner. Sign-off's other figures:
0 DRC markers, LVS clean (the SRAMs as the kit's black boxes), 0 router violations, no
antenna miss, 1,423,198 um of signal wire and 154,837 vias, 32.5 mW at the workload
(16.2 mW in the SRAMs, 9.9 mW in the clock tree), a static drop of 0.72 mV (0.06%),
57.5% utilization with 435,247 um2 of cells, a clock skew of 0.420 ns, 1.828 ns of
latency, 79 ps of clock slew and a port skew of 0.251 ns. The flow's own report at
8.333 ns on this database (``make report REPORT_STAGE=6_final``, nominal extraction)
gives WNS 0.310 ns, with 1.117 ns on the line-buffer read and 0.957 ns on the pulse-table
read.

Clock arrivals on the routed database (``make clock-report``, nominal extraction):

.. list-table::
   :header-rows: 1

   * - corner
     - register mean
     - register spread
     - SRAM pins ahead of the mean
     - worst port register offset
     - pclk spread
   * - slow
     - 1.780
     - 0.405
     - 0.649
     - -0.229
     - 0.077
   * - typical
     - 1.160
     - 0.259
     - 0.418
     - -0.149
     - 0.057
   * - fast
     - 0.810
     - 0.170
     - 0.281
     - -0.092
     - 0.036

No clock net drives more than eight loads.

Not run: the strict antenna deck on the GDS (the kit's rules passed in ``drc``), the
density rules (``drc`` notes that density was not checked), hold repair after detailed
routing, and ``make signoff`` from a clean checkout, which waits for the own-checks
target.
