Release 1.3
===========

Release 1.3 recovers the single-port derivative's power (``runs/power-recovery.rst``) and
runs the locked bench on the RTL at ``GRAD_PLANES`` 3 and 2. The base, 120 MHz and 130 MHz
revisions stay as released. The release was built by ``make signoff`` in a fresh clone of
commit 899ae0c, with the locked limits beside it and an empty ``build/``, on 8 threads (the
ECO rounds and the derivative's hold round on 4). The same clone then ran sign-off's release
bars on the four configurations.

Commands
--------

::

    git clone REPOSITORY clean && cd clean
    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/edge_smoother.toml --release -j 4 --out build/signoff-release
    signoff run signoff/edge_smoother_eco.toml --release -j 4 --out build/signoff-release-eco
    signoff run signoff/edge_smoother_130.toml --release -j 4 --out build/signoff-release-130
    signoff run signoff/edge_smoother_single_port.toml --release -j 4 --out build/signoff-release-sp

``make signoff`` finished after 119 minutes with no failing step; a CI run in another clone
shared the machine for its first 15 minutes. The four release runs ran side by side.
``--record`` wrote ``runs/signoff.csv``, committed from this run: against release 1.2 only
the derivative's cell area, hold and setup slack, power and wire length changed. ``make
port-timing`` in the clone wrote ``doc/port_timing.rst``, whose derivative section changed
with the new tree and whose other sections are unchanged.

Verdicts
--------

::

    SIGNOFF PASS edge_smoother: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS edge_smoother_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS edge_smoother_130: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS edge_smoother_single_port: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS edge_smoother: 30 passed; not applicable: frozen, rebuilt, levels, faults            (--release)
    SIGNOFF PASS edge_smoother_eco: 32 passed; not applicable: levels, faults                         (--release)
    SIGNOFF PASS edge_smoother_130: 32 passed; not applicable: levels, faults                         (--release)
    SIGNOFF PASS edge_smoother_single_port: 31 passed; not applicable: frozen, levels, faults         (--release)

``record`` is not applicable in the first four because they wrote the table, and passes
(19 of 19 items) in the release runs. The four release runs took 11 minutes side by side. The
derivative's power goal (at most 22.0 mW) passes with 19.816 mW.

Nothing is on a pending list. The project's own checks passed on the four databases::

    SCAN PASS 9 chains, 561 shifts          (base: 4_place, 6_final; ECO rounds 1 and 2)
    SCAN PASS 9 chains, 619 shifts          (derivative: 4_place, 6_hold)
    FOUR STATE PASS 309 samples, 0 with an unknown output, 6 reads   (RTL, synthesis and routed netlists of every level)
    port_skew slow: PASS 266 port registers within 0.300 ns of the mean   (base and rounds; typ and fast too)
    port_skew slow: PASS 267 port registers within 0.300 ns of the mean   (derivative; typ and fast too)
    check_tm2: PASS                         (6_final, round1, round2, derivative 6_hold)
    PASS changed cells 59 = 0.25% of the base, limit 4.00%          (round 2, both rounds against the base)
    abstract build/views/single_port/edge_smoother.lef.new PASS: obstructions cover 0 0 1951.2 990.36 on Metal1 to TopMetal1, none on TopMetal2, 269 signal pins with antenna areas

Byte comparison
---------------

The release changed shared scripts: the clock-tree steps of both levels moved to
``flow/cts_common.tcl``, the clock-tree stage's hold repair became a level setting, the
global-route script lost the derivative's margins, ECO round 1 takes its macro list from the
environment, and the clock report reads a stage's per-corner SPEF. Against the clean run of
release 1.2, these files of the clone are byte-identical: the base's ``synth.v``,
``6_final.odb`` and ``6_final.def``, ECO round 1 and round 2 (database and DEF), and in the
views of the base, 120 MHz and 130 MHz revisions the netlist, database, abstract and pin
order. The derivative's ``synth.v``, ``4_place.odb``, ``6_final.odb``, ``6_final.def``,
``6_hold.odb`` and ``6_hold.def`` are byte-identical to the working run, so the figures of
``runs/power-recovery.rst`` are this release's. Its built abstract equals the committed
``views/edge_smoother_single_port.lef``.

Figures of the derivative
-------------------------

.. list-table:: Slack in ns, sign-off, slow / typ / fast
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - setup, func
     - 1.069 / 2.522 / 3.312
     - 0.631 / 2.403 / 3.236
   * - setup, shift and capture
     - 6.840 / 7.314 / 7.567
     - 6.782 / 7.282 / 7.550
   * - hold, every mode
     - 0.112 / 0.088 / 0.049
     - 0.099 / 0.056 / 0.015

TNS is 0 in every mode and corner. The worst setup path runs from ``sr_valid`` into
``u_strip_input.line_event``, and the worst hold path from ``u_line_buffers.marker1[0]``
into the scan input of ``u_strip_input.marker0[0]`` at the fast corner. ``make
sp-macro-paths`` on this run's slow extraction gives the line-buffer read 3.052 ns, the
tag-buffer read 3.383 ns and the pulse-table read 2.076 ns.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - power on the workload, typical (clock)
     - 19.816 mW (6.820)
     - 24.305 mW (11.212)
   * - standard-cell area, utilization
     - 452,392 um2, 57.3%
     - 499,659 um2, 59.8%
   * - clock latency, clock skew, port skew (sign-off)
     - 2.588 ns, 0.475 ns, 0.288 ns
     - 2.135 ns, 0.546 ns, 0.331 ns
   * - hold delay cells
     - 640
     - 1,862
   * - IR drop, fed from TopMetal2 every 200 um
     - 0.52 mV (0.043%)
     - 0.76 mV (0.063%)
   * - worst current density
     - 13.2% of the kit's limit, Metal1
     - 16.5%, Metal1
   * - wire length
     - 1.545 m
     - 1.591 m

The die, pins, logic cells (17,377; sign-off's count 17,999), coverage and mutant figures
are those of release 1.2.

What was not run
----------------

Flat timing and the stricter antenna deck at a chip top (there is none), and metal density,
which sign-off does not check. The release runs leave out the kit's extra DRC rules for
blocks over 10,000 cells, which the ``make signoff`` runs included.
