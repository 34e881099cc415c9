Antenna diodes at the SRAM edges
================================

A strict antenna check of the released layout streams found gates over the technology LEF's
cumulative limit of 200 that neither OpenROAD's ``check_antennas`` nor sign-off's antenna
check saw: three address nets of the pulse tables PT0 and PT1 in the base and both ECO
revisions, from Metal2, and one address net of line buffer 2 in the derivative, from Metal4.
OpenROAD reads an SRAM input as the gate area of its LEF and leaves out the macro's own wire
from the pin to its gates, which takes up to 82.4 of the 200 (the macros'
ANTENNAMAXAREACAR). The kit's deck counts a driver that only a higher metal joins, so it
passes these nets too.

Fix
---

``flow/macro_diodes.tcl`` places an ``sg13g2_antennanp`` at the nearest free site beside
every SRAM input that logic or the clock tree drives and beside every standard-cell input
that an SRAM output drives. SRAM inputs held by a tie cell keep the tie cell, within 100 um,
as their driver. ``flow/global_route.tcl`` places the diodes before the first global route,
so that the repairs see their load. The repairs split nets and move pins, so a second pass
gives the new nets their diodes, the design is repaired once more for the slew that those
diodes add, and a third pass follows. Where that repair leaves a setup violation at the
global-route estimate, timing is repaired again and a last pass follows. The stage stops if a
target's nearest diode stands beyond 80 um; the 20 um halo keeps every diode at an SRAM pin
20 um or more from it. The ECO rounds call the same passes after their repairs.

``make check-antenna`` (``scripts/check_antenna.py``, in the own checks of every level and
revision) runs a copy of the kit's antenna deck, written at run time, in which a driver or
diode counts only from the metal that joins it and the SRAMs' own gates and wiring are read
from the stream. Its first runs and its self-test are in ``runs/own-checks.rst``.

Runs
----

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 0c3518b with an empty
``build/`` on 8 threads (ECO rounds and the derivative's hold round on 4).

The base, its sign-off, its own checks, both ECO rounds and their sign-offs ran to the end
at that commit. The later commits change ``flow/global_route.tcl`` and
``flow/macro_diodes.tcl`` only where the base never goes: the stop distance (60 to 80 um,
the base's farthest target is 59.2 um from its diode) and the timing repair after the second
design repair (the base's estimate has no setup violation there). The base's global-route
database built by the final flow in another folder equals this run's byte for byte (SHA-256
prefix 87cc1ff72c511f22), so the base, 120 MHz and 130 MHz results below stand for the final
flow.

Diodes, base (``scripts/diode_count.py`` on ``6_final.odb``): 1,028 for 754 SRAM inputs
driven by logic and 228 gates driven by SRAMs (passes of 998, 28 and 2; 60 of them are no
longer the nearest diode of any target), 1,046 SRAM inputs held by a tie cell, 20 diodes of
the router's repair. The farthest target is 59.2 um from its diode. Round 2 adds one.

.. list-table:: Results, base and ECO revisions (sign-off, slow / typ / fast, ns)
   :header-rows: 1

   * - figure
     - base, 115 MHz, before
     - base, 115 MHz
     - ECO, 120 MHz
     - ECO, 130 MHz
   * - verdict
     - PASS (29)
     - PASS (29), ``--release`` PASS (30)
     - FAIL (30 passed): ``frozen`` refuses a round that changes nothing; with the pending row
       OPEN (31 passed), ``--release`` FAIL (31 of 32)
     - FAIL (30 passed): ``rebuilt``, abstract renewed; ``--release`` PASS (32)
   * - setup, func
     - 0.439 / 2.109 / 3.047
     - 0.490 / 2.139 / 3.057
     - 0.128 / 1.777 / 2.695
     - 0.241 / 1.699 / 2.437
   * - hold, worst mode
     - 0.029 / 0.027 / 0.011
     - 0.117 / 0.080 / 0.042
     - 0.117 / 0.080 / 0.042
     - 0.252 / 0.123 / 0.047
   * - strict antenna check
     - 36 markers (6 gates)
     - 0 markers
     - 0 markers (the base's layout)
     - 0 markers
   * - standard cells
     - 23,216
     - 24,434
     - 24,434 (round 1 changed nothing)
     - 24,410 (63 changed, 0.26%)
   * - standard-cell area, utilization
     - 434,776 um2, 57.5%
     - 442,933 um2, 57.9%
     - same
     - 442,674 um2, 57.9%
   * - power, clock, SRAMs (mW)
     - 32.5, 9.9, 16.2
     - 32.55, 9.96, 16.23
     - 33.28, 10.24, 16.53
     - 37.90, 11.47, 19.04
   * - IR drop, VDD / VSS
     - 0.081% / 0.064%
     - 0.081% / 0.063%
     - 0.084% / 0.066%
     - 0.090% / 0.072%
   * - current density, worst (Metal1)
     - 17.0%
     - 17.2%
     - 17.9%
     - 19.4%

The base gained 1,218 standard cells, most of them the 1,028 diodes and the 167 buffers of
the second design repair. Its hold at the fast corner rose from 11 to 42 ps, and setup at
8.333 ns is 0.127 ns, so round 1 finds nothing to repair and writes the base back unchanged
(``round1.odb`` and ``round1.def`` equal ``6_final.odb`` and ``6_final.def``). Sign-off's
``frozen`` check then stops with "frozen.start is the final layout itself". That row is in
``signoff/pending`` with reason 'tool:', and ``eco/count_changes.py`` stands in for it (0
cells resized, added, removed or moved, 0 nets rerouted). Round 2 at 7.692 ns started at
-0.514 ns on 25 strip-input endpoints, as before, and ended at 0.241 ns: it removed the 37
delay gates on the ``sr_`` nets, sized 12 trunk repeaters and ``wire8629``, put 12 delay
gates back and gave one new SRAM-driven gate its diode. Its abstract differs from the
committed one in the antenna gate areas of ``sr_data[4]`` and ``sr_data[9]``, since round 2's
delay gate now sits at the pin of ``sr_data[9]`` instead of ``sr_data[4]``; the renewed
abstract is committed.

The derivative
--------------

The clean run at 0c3518b stopped the derivative at global route (one target's diode 68.8 um
away, past the first stop distance of 60 um), and the same chain rerun at b7236d4 read
-0.217 ns of setup at the slow corner after the hold round (below). With commit bacce26 the
derivative was rebuilt in the working folder from global route on, its earlier stages left
as the clean run had built them (``synth.v`` and ``4_place.odb`` equal release 1.4's,
SHA-256 prefixes 87e904515b11c4fd and 32e63ce229d57049), by ``make signoff-single-port
SIGNOFF_FLAGS=--record``, then ``make sp-macro-paths``.

The second design repair chains buffers on the BIST address nets that reach the line
buffers' ``A_BIST_BM`` pins, and the timing repair after it brings the global-route estimate
from -1.18 to -0.18 ns (8 endpoints, ``bist_address[0]`` to line buffer 0's
``A_BIST_BM``). Sign-off's extraction reads those paths faster: the hold round starts at
0.148 ns at the slow corner, repairs nothing, and sign-off's worst setup path is the same
0.148 ns.

Diodes (``scripts/diode_count.py`` on ``6_hold.odb``): 2,232 for 1,513 SRAM inputs driven by
logic and 378 gates driven by SRAMs (passes of 1,891, 238, 99 and 4; 447 of them are no
longer the nearest diode of any target), 137 SRAM inputs held by a tie cell, 24 diodes of the
router's repair. The farthest target is 68.8 um from its diode.

.. list-table:: Derivative, release 1.4 against this run (sign-off, slow / typ / fast)
   :header-rows: 1

   * - figure
     - release 1.4
     - with the diodes
   * - verdict
     - PASS (30)
     - FAIL on ``rebuilt`` alone (29 passed), abstract renewed; ``--release`` PASS (31)
   * - setup, func (ns)
     - 0.836 / 2.402 / 3.248
     - 0.148 / 2.396 / 3.238
   * - hold, worst mode (ns)
     - 0.274 / 0.140 / 0.071
     - 0.268 / 0.137 / 0.068
   * - electrical (slew, capacitance, fanout)
     - pass
     - pass
   * - strict antenna check
     - 8 markers (2 gates)
     - 0 markers
   * - clock insertion, spread (slow, ns)
     - 1.628, 0.283
     - 1.624, 0.327
   * - hold delay cells
     - 214
     - 207
   * - line-buffer read slack (ns)
     - 3.054
     - 2.803
   * - power, clock (mW)
     - 19.248, 6.269
     - 19.284, 6.289
   * - standard-cell area, utilization
     - 446,012 um2, 56.9%
     - 464,007 um2, 57.9%
   * - IR drop, worst
     - 0.109% (VSS, ``clock_branch_1``)
     - 0.107% (VSS, ``clock_branch_1``)
   * - current density, worst (Metal1)
     - 13.6%
     - 24.0% (VSS, x = 1347.5 um, y = 377.5 um)
   * - port registers, own check (slow)
     - 0.099 ns
     - 0.140 ns

Every target of release 1.4 still holds (insertion at most 1.8 ns, spread at most 0.40 ns,
clock power at most 6.82 mW, total at most 19.82 mW, line-buffer read at least 1.0 ns, hold
cells at most 500, fast-corner hold at least 15 ps). The abstract's antenna gate areas
changed on seven input pins (``apb_paddr[12]``, ``apb_pwdata[13]``, ``scan_in[0]``,
``sr_data[21]``, ``[22]``, ``[27]``, ``[30]``); the pin order is the same.

The first attempts
------------------

* Diodes placed after the global-route repairs (commit d0c5a4e): the base passed sign-off
  (29) and the strict check, with setup 0.379 ns and hold 20 ps at 115 MHz; the derivative
  failed sign-off's ``electrical`` check with 43 SRAM inputs over the 0.595 ns slew limit at
  the slow corner (line buffer 2's ``A_BIST_BM`` up to 0.830 ns), since the diodes' load came
  after ``repair_design``. Its GDS passed the strict check.
* Diodes placed before the repairs, with a second pass and no second repair (working tree,
  derivative only): 9 inputs over the slew limit (the tag buffer's ``A_BIST_DIN[10]`` at
  0.662 ns), on fanout buffers whose split nets got their diodes after the repair.
* A second design repair after the second pass (commit 0c3518b): the derivative's repair
  chained buffers on the BIST address nets into the line buffers' ``A_BIST_BM`` pins, and the
  global-route estimate read -1.18 ns; after the hold round's setup repair -0.217 ns at the
  slow corner (``u_bist_mux.bist_address[0]`` to line buffer 0's ``A_BIST_BM[7]``, 40
  buffers). One target's diode was legalized 68.8 um away, past the first stop distance of
  60 um.

Verdicts and outputs
--------------------

::

    SIGNOFF PASS edge_smoother: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL edge_smoother_eco (not signed off): 30 passed; failed: frozen; not applicable: levels, faults, record
    SIGNOFF FAIL edge_smoother_130 (not signed off): 30 passed; failed: rebuilt; not applicable: levels, faults, record
    SIGNOFF FAIL edge_smoother_single_port (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
    SIGNOFF PASS edge_smoother: 30 passed; not applicable: frozen, rebuilt, levels, faults            (--release)
    SIGNOFF PASS edge_smoother_130: 32 passed; not applicable: levels, faults                         (--release)
    SIGNOFF PASS edge_smoother_single_port: 31 passed; not applicable: frozen, levels, faults         (--release)
    SIGNOFF FAIL edge_smoother_eco (not signed off): 31 passed; failed: frozen; not applicable: levels, faults   (--release)
    SIGNOFF OPEN edge_smoother_eco (not signed off): 31 passed; open: frozen; not applicable: levels, faults

The clean run took 110 minutes (6,634 s) to the end of the base's chain, with the
derivative's chain stopped early. The release runs and the run with the pending row used
the clean clone at commit 809d786, whose flow builds the same base; the derivative's ran in
the working folder at bacce26 with its renewed abstract.

First 16 hex digits of the SHA-256 of the main outputs::

    9e6bc8bfe9980c7d  build/flow/synth.v
    87cc1ff72c511f22  build/flow/5_3_global_route.odb
    011082c85a0056f8  build/flow/6_final.odb (and build/eco/round1.odb)
    3fbfe4b3bf36671d  build/flow/6_final.def (and build/eco/round1.def)
    4103e5c374ad9bd6  build/eco/round2.odb
    bee9c99ba91a9d53  build/eco/round2.def
    87e904515b11c4fd  build/flow-sp/synth.v
    32e63ce229d57049  build/flow-sp/4_place.odb
    8c79646a13d5afb5  build/flow-sp/6_hold.odb
    de6150d724886a2b  build/flow-sp/6_hold.def

Not run: one ``make signoff`` of the final commit from a clean checkout, with all four
levels in one run.
