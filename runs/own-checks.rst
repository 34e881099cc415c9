Own sign-off checks: first runs and forced failures
===================================================

The project's own checks cover what ``signoff`` does not: a scan shift through every
chain, a four-state simulation after reset, the clock arrival of the port registers
and the SRAM clock pins at each corner, and the TopMetal2 spacing of wide lines. They
run from ``scripts/checks.mk`` (``make own-checks``, 13 s with ``-j4``). They were
written on the placed and clock-tree databases, then run on the first routed database and
its GDS as soon as the flow wrote them.

Icarus and the kit's cell models
--------------------------------

Icarus stops on the kit's standard-cell models::

    sg13g2_stdcell.v:42: sorry: ifnone with an edge-sensitive path is not supported.

The two simulations compile a run-time copy of the models under ``build/checks``
without those ``ifnone`` paths, which carry zero delays. With that fix alone, the scan
shift on the clock-tree netlist lost bits in two chains, because a flop behind more
zero-delay clock buffers sampled its neighbor's new Q::

    chain 2 FAIL length 401, walking one out after 398 shifts, 41 of 165 bits wrong (0 unknown), first at shift 401
    chain 7 FAIL length 402, walking one out after 396 shifts, 19 of 164 bits wrong (0 unknown), first at shift 429

The copy therefore also gives every flop and latch output a 0.1 ns delay, and all nine
chains then passed on the same netlist. The RTL compiles with
``-gsupported-assertions``, which keeps Icarus away from the SRAM wrappers' concurrent
assertions. None of this touches the repository's RTL or the kit.

Results on the routed database
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift
     - final netlist (written from ``6_final.odb``), placed netlist
     - pass on both, nine chains (397, 398, 397, 398, 397, 399, 398, 398 on ``clk``, 78
       on ``pclk``), 3,260 scan flops, each walking one out after exactly its chain's
       length in 561 shifts of its own clock, with the other clock stopped
   * - four-state
     - RTL, synthesized netlist, final netlist
     - pass on all three, 309 samples with every output known, six APB reads (PARAMS
       reads 4, the unmapped address ends with ``apb_pslverr``). Before reset 45 of 77
       output bits of the final netlist were unknown.
   * - port skew
     - ``6_final.odb`` with the flow's ``6_final.spef``
     - pass at all three corners, 267 port registers
   * - TopMetal2
     - ``6_final.gds``
     - pass, 0 TopMetal2 shapes (5,653 TopMetal1 shapes)

Clock arrivals, nominal delays without the OCV derates (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` registers min / mean / max
     - ``pclk`` mean
     - SRAM pins mean, against the ``clk`` mean
     - largest port-register offset
   * - slow
     - 1.554 / 1.803 / 1.971
     - 0.807
     - -0.658
     - -0.244
   * - typical
     - 1.015 / 1.180 / 1.286
     - 0.521
     - -0.425
     - -0.160
   * - fast
     - 0.723 / 0.827 / 0.900
     - 0.357
     - -0.285
     - -0.100

The largest offset is always ``u_strip_input.strip_event``, the register that
``sr_valid``, ``sr_sol`` and ``sr_sos`` reach, and it arrives early. The 28 SRAM
clock pins are ahead of the register mean at every corner, by 0.66 ns at the slow
corner against the plan's 0.5 ns. The script reports this and does not judge it.

With ``SPEF`` left empty, the script extracted the routed database itself with the
flow's rules and gave the same slow-corner figures to the picosecond. The extraction
uses one set of rules at every corner.

On an earlier clock-tree database (stock tree, placement parasitics) the same
check passed with a largest offset of -0.262 ns, and the SRAM pins came 0.029 ns after
the register mean.

Each check seen to fail
-----------------------

Scan shift, on a copy of the placed netlist with one flop's ``SCD`` tied low in chain 6::

    chain 6 FAIL  clk, length 398, walking one not seen, 81 of 164 bits wrong (0 unknown), first at shift 399
    SCAN FAIL 9 chains, 561 shifts
    scan_shift_sim: FAIL

Each clock runs alone while its own chains shift, so a chain that crosses into the
other domain stops. With a chain report that gives chain 0 to ``pclk`` and chain 8 to
``clk``::

    chain 0 FAIL pclk, length 397, walking one not seen, 81 of 165 bits wrong (0 unknown), first at shift 398
    chain 8 FAIL  clk, length 78, walking one not seen, 484 of 484 bits wrong (484 unknown), first at shift 78

Four-state, on a copy of the synthesized netlist with the ``vm_valid`` register's D
tied to ``1'bx``. The first attempt passed, which showed a fault in the testbench: the
outputs were packed into 76 bits for 77, and ``vm_valid`` fell off the top. With the
width fixed::

    UNKNOWN at 187.050 ns (clk): vm_valid x vm_sol 0 vm_sos 0 apb_pready 0 apb_pslverr 0 vm_data 0000000000 bist_rdata 00000000
    FOUR STATE FAIL 309 samples, 294 with an unknown output, 6 reads
    four_state_sim: FAIL

Port skew, with the limit set to 1 ps (``LIMIT_NS=0.001``)::

    port_skew slow: FAIL 267 of 267 port registers more than 0.001 ns from the mean

TopMetal2, on GDS files drawn for the purpose, each with two 100 um lines:

.. list-table::
   :header-rows: 1

   * - lines
     - result
   * - 10 um and 10 um wide, 3 um apart
     - FAIL, 2 markers (one from each wide line)
   * - 10 um and 2 um wide, 3 um apart
     - FAIL, 1 marker
   * - 10 um and 10 um wide, 6 um apart
     - pass
   * - 4 um and 4 um wide, 3 um apart
     - pass
   * - 10 um wide, 3 um apart over a 40 um run
     - pass
   * - no TopMetal2
     - pass, 0 shapes

The first version passed the 3 um pair, because KLayout's shielding counted the wide
part's own outline as a shield. The check now measures without shielding.

A missing database, GDS, chain report, layer name or design file fails with a
``FAIL`` line that names it, and so does a compile error, a crash, a time-out, an
unparsed chain report line or a missing summary line.

Antenna ratios in the layout stream
-----------------------------------

``make check-antenna`` (``scripts/check_antenna.py``) runs on the GDS of each level and
revision: ``6_final.gds`` of the base, ``round1.gds`` and ``round2.gds`` of the ECO
revisions, ``6_hold.gds`` of the derivative. It writes a copy of the kit's antenna deck into
its own build folder at run time, with three changes that it applies by exact text and
refuses to write if any one does not apply once: no net counts as protected as a whole;
each layer's ratio in the cumulative sums is taken with the connectivity up to that layer,
and counts as zero where a diffusion of more than 0.16 um2 (a driver or a diode) is joined
by then; the deck's folder points at the kit, for its rule values. A driver or diode thus
counts only from the metal that joins it, and the gates and wiring inside the SRAMs are read
from the stream. The limits are the kit's (cumulative metal 200). The check fails on any
marker, on a KLayout run that fails or ends without its report, on a report that lacks one
of the 31 rules, and after two hours.

First runs, on the GDS files of commit 88c1cc9 rebuilt byte-identical to the released ones
(``6_final.odb`` SHA-256 prefix 94caf64dacedbc3c, ``6_hold.odb`` e955aad9b453c25a), on 2
threads::

    base 6_final.gds:      FAIL 36 markers, Ant.b_Metal2 to Ant.b_TopMetal2 on 6 gate shapes,
                           4 at x = 2010.9 um (inside pulse table PT1) and 2 at x = 1728.7 um
                           (inside PT0), y = 928.6 to 935.5 um, 335 s
    derivative 6_hold.gds: FAIL 8 markers, Ant.b_Metal4 to Ant.b_TopMetal2 on 2 gate shapes
                           at x = 1219.6 um, y = 88.2 to 90.8 um (inside line buffer 2), 306 s

The report gives gate shapes, not net names. The base's lie at the same offset from the
macro origin in PT0 and PT1 (100.5 um in x), 40 to 46 um above the pulse tables' south pin
edge.

``make antenna-selftest`` (``scripts/antenna_selftest.py``, in CI) draws three small
layouts, each a gate of 0.2 um2 whose poly reaches a Metal2 plate of 100 um2 (ratio 500):

.. list-table::
   :header-rows: 1

   * - layout
     - strict check
     - kit's deck, for comparison (run once by hand)
   * - no diffusion on the net
     - FAIL, Ant.b_Metal2 to Ant.b_TopMetal2
     - Ant.b_Metal2 to Ant.b_TopMetal2
   * - a 1 um2 diffusion joined only through Via2 and Metal3
     - FAIL, Ant.b_Metal2
     - no marker
   * - the same diffusion joined on Metal1
     - pass
     - (not run)

Not run
-------

The checks ran on the flow's files as they stood after the first route, not from a
clean rebuild. The four-state simulation holds both resets together, and each reset
alone is left to the testbench. Port skew is measured in functional mode only, since the test modes
use the same tree.
