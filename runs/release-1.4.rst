Release 1.4
===========

Release 1.4 gives the single-port derivative a clock tree planned from its pin, with its
scan chains ordered by clock leaf (``runs/clock-trunk.rst``). The base, 120 MHz and 130 MHz
revisions stay as released. The release was built by ``make signoff`` in a fresh clone of
commit 8a726ea, with the locked limits beside it and an empty ``build/``, on 8 threads (the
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

``make signoff`` now runs the base with its ECO revisions and the derivative side by side,
each step at its fixed thread count, and writes the port timing table when both are done.
It finished after 78 minutes (4,699 s) with no failing step, against 119 for release 1.3; a CI run in another clone shared
the machine for its first 18 minutes. ``--record`` wrote ``runs/signoff.csv``, committed
from this run: against release 1.3 only the derivative's rows changed. ``make port-timing``
in the clone wrote ``doc/port_timing.rst``, whose derivative section changed with the new
tree and whose other sections are unchanged.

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
(19 of 19 items) in the release runs. The four release runs took 16 minutes side by side. The derivative's power goal (at most 22.0 mW) passes with 19.248 mW.

Nothing is on a pending list. The project's own checks passed on the four databases::

    SCAN PASS 9 chains, 561 shifts          (base: 4_place, 6_final; ECO rounds 1 and 2)
    SCAN PASS 9 chains, 619 shifts          (derivative: 4_place, with the placement's chains)
    SCAN PASS 9 chains, 617 shifts          (derivative: 6_hold, with the chains ordered by clock leaf)
    FOUR STATE PASS 309 samples, 0 with an unknown output, 6 reads   (RTL, synthesis and routed netlists of every level)
    port_skew slow: PASS 266 port registers within 0.300 ns of the mean   (base and rounds; typ and fast too)
    port_skew slow: PASS 267 port registers within 0.300 ns of the mean   (derivative, worst +0.099 ns; typ and fast too)
    check_tm2: PASS                         (6_final, round1, round2, derivative 6_hold)
    PASS changed cells 59 = 0.25% of the base, limit 4.00%          (round 2, both rounds against the base)
    abstract build/views/single_port/edge_smoother.lef.new PASS: obstructions cover 0 0 1951.2 990.36 on Metal1 to TopMetal1, none on TopMetal2, 269 signal pins with antenna areas

The derivative's hold round found nothing under 30 ps (``6_hold: changed cells 0, rerouted
nets 0``) and wrote the database back as read, with its extraction. ``make sp-hold-cells``
counts 214 hold delay cells, all from global route.

Byte comparison
---------------

The release changed shared scripts: the clock layer range of the global and detailed route,
the clock-tree stage's SRAM branch and the stock long-wire repair became level settings
(``CLOCK_LAYERS``, ``SRAM_TREE``), ECO round 1 extracts its database also when it changes
nothing, the clock report gained levels and tree cells, and the scan check takes the chain
report of the stage it judges. Against the clean run of release 1.3, these files of the
clone are byte-identical: the base's ``synth.v``, ``6_final.odb`` and ``6_final.def``, ECO
round 1 and round 2 (database and DEF), and in the views of the base, 120 MHz and 130 MHz
revisions the netlist, database, abstract and pin order. The derivative's ``synth.v`` and
``4_place.odb`` equal release 1.3's, and its ``5_1_cts_registers.odb``, ``6_final.odb``,
``6_final.def``, ``6_hold.odb``, ``6_hold.def`` and chain report equal the working run's, so
the figures of ``runs/clock-trunk.rst`` are this release's. Its built abstract equals the
committed ``views/edge_smoother_single_port.lef``.

Figures of the derivative
-------------------------

.. list-table:: Slack in ns, sign-off, slow / typ / fast
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
   * - setup, func
     - 0.836 / 2.402 / 3.248
     - 1.069 / 2.522 / 3.312
   * - setup, shift and capture
     - 6.913 / 7.354 / 7.588
     - 6.840 / 7.314 / 7.567
   * - hold, func
     - 0.308 / 0.172 / 0.091
     -
   * - hold, shift and capture
     - 0.274 / 0.140 / 0.071
     -
   * - hold, every mode
     - 0.274 / 0.140 / 0.071
     - 0.112 / 0.088 / 0.049

TNS is 0 in every mode and corner. The worst setup path in the functional mode runs from
``sr_valid`` into ``u_strip_input.line_event`` at every corner, as in release 1.3, and in the
test modes from ``u_cdc_handshake.answer_data[30]`` into ``u_cdc_handshake.apb_prdata[30]``
at slow and typical. The
worst hold path in the functional mode runs from ``u_line_buffers.column1[6]`` into
``u_strip_input.column0[2]`` at slow and from ``apb_pwdata[0]`` into
``u_cdc_handshake.request_write_data[0]`` at typical and fast (91 ps), and in the test modes
from ``presetn`` into the APB reset synchronizer (71 ps at fast). ``make sp-macro-paths`` on
this run's slow extraction gives the line-buffer read 3.054 ns, the tag-buffer read
3.083 ns and the pulse-table read 1.903 ns.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
   * - power on the workload, typical (clock)
     - 19.248 mW (6.269)
     - 19.816 mW (6.820)
   * - standard-cell area, utilization
     - 446,012 um2, 56.9%
     - 452,392 um2, 57.3%
   * - clock latency, clock skew, port skew (sign-off)
     - 1.628 ns, 0.283 ns, 0.176 ns
     - 2.588 ns, 0.475 ns, 0.288 ns
   * - hold delay cells
     - 214
     - 640
   * - IR drop, fed from TopMetal2 every 200 um
     - 1.31 mV (0.109%)
     - 0.52 mV (0.043%)
   * - worst current density
     - 13.6% of the kit's limit, Metal1
     - 13.2%, Metal1
   * - wire length
     - 1.522 m
     - 1.545 m

The worst drop lies on ``VSS`` at the east branch buffer (``clock_branch_1``), a buf_16 that
switches 0.2 pF of branch wire every cycle. The die, pins, logic cells (17,377; sign-off's
count 17,999), coverage and mutant figures are those of release 1.2.

What was not run
----------------

Flat timing and the stricter antenna deck at a chip top (there is none), and metal density,
which sign-off does not check. The release runs leave out the kit's extra DRC rules for
blocks over 10,000 cells, which the ``make signoff`` runs included.
