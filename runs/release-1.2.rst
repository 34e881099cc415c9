Release 1.2
===========

Release 1.2 adds the single-port derivative ``edge_smoother_single_port`` as a fourth level
(``runs/single-port.rst``). It was built by ``make signoff`` in a fresh clone of commit
5235b12, with the locked limits beside it and an empty ``build/``, on 8 threads (the ECO
rounds on 4). The same clone then ran sign-off's release bars on the four configurations.

Commands
--------

::

    git clone REPOSITORY clean && cd clean
    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/edge_smoother.toml --release -j 4 --out build/signoff-release
    signoff run signoff/edge_smoother_eco.toml --release -j 4 --out build/signoff-release-eco
    signoff run signoff/edge_smoother_130.toml --release -j 4 --out build/signoff-release-130
    signoff run signoff/edge_smoother_single_port.toml --release -j 4 --out build/signoff-release-sp

``make signoff`` exited 0 after 103 minutes 51 seconds. The four release runs ran side by
side. ``--record`` wrote ``runs/signoff.csv``, which is committed from this run: against
release 1.1 it adds the rows of ``edge_smoother_single_port``, and the rows of the other
three are unchanged. ``make port-timing`` in the clone wrote ``doc/port_timing.rst``, which
gains the derivative's section and is otherwise unchanged.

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

``record`` is not applicable in the first four because they wrote the table, and passes in
the release runs. The four release runs took 15 minutes side by side.

Nothing is on a pending list. The project's own checks passed on the four databases::

    SCAN PASS 9 chains, 561 shifts          (base: 4_place, 6_final; ECO rounds 1 and 2)
    SCAN PASS 9 chains, 619 shifts          (derivative: 4_place, 6_final)
    FOUR STATE PASS 309 samples, 0 with an unknown output, 6 reads   (RTL, synthesis and routed netlists of every level)
    port_skew slow: PASS 266 port registers within 0.300 ns of the mean   (base and rounds; typ and fast too)
    port_skew slow: PASS 267 port registers within 0.300 ns of the mean   (derivative; typ and fast too)
    check_tm2: PASS                         (6_final, round1, round2, derivative)
    PASS changed cells 59 = 0.25% of the base, limit 4.00%          (round 2, both rounds against the base)
    abstract build/views/single_port/edge_smoother.lef.new PASS: obstructions cover 0 0 1951.2 990.36 on Metal1 to TopMetal1, none on TopMetal2, 269 signal pins with antenna areas

Byte comparison
---------------

The derivative changed shared flow scripts (macro list, floorplan split, tree-buffer twin,
repair margins as level settings, port-skew pin count). Against the clean run of release
1.1, these files of the clone are byte-identical: the base's ``synth.v``, ``6_final.odb``
and ``6_final.def``, ECO round 1 and round 2 (database and DEF), and in the views of the
base, 120 MHz and 130 MHz revisions the netlist, database, abstract and pin order. The
derivative's ``synth.v``, ``4_place.odb``, ``6_final.odb`` and ``6_final.def`` are
byte-identical to the working run, so its figures below equal those of
``runs/single-port.rst``.

Figures of the derivative
-------------------------

.. list-table:: Slack in ns, sign-off, slow / typ / fast
   :header-rows: 1

   * - figure
     - derivative, 8.695 ns
     - base, 8.695 ns
   * - setup, func
     - 0.631 / 2.403 / 3.236
     - 0.439 / 2.109 / 3.047
   * - setup, shift and capture
     - 6.782 / 7.282 / 7.550
     - 6.846 / 7.320 / 7.570
   * - hold, every mode
     - 0.099 / 0.056 / 0.015
     - 0.029 / 0.027 / 0.011

TNS is 0 in every mode and corner. The worst setup path runs from the BIST request into the
enable of a clock gate in the APB registers, and the worst hold is on the ``bist_wdata``
inputs at the fast corner.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - derivative
     - base
   * - logic cells (sign-off's count)
     - 17,377 (17,999)
     - 16,328 (16,907)
   * - standard-cell area, utilization
     - 499,659 um2, 59.8%
     - 434,776 um2, 57.5%
   * - die
     - 1951.20 x 990.36 um, 1,932,390 um2 (limit 1,950,000)
     - 2162.88 x 1096.20 um, 2,370,949 um2
   * - power on the workload, typical
     - 24.3 mW
     - 32.5 mW
   * - IR drop, fed from TopMetal2 every 200 um
     - 0.76 mV (0.063%)
     - 0.97 mV (0.081%)
   * - worst current density
     - 16.5% of the kit's limit, Metal1
     - 17.0%, Metal1
   * - port skew (sign-off), clock skew
     - 0.331 ns, 0.546 ns
     - 0.271 ns, 0.528 ns
   * - coverage, mutants
     - 100% lines and branches, 96.7% (90% by the locked bench alone)
     - 100%, 93.3%

What was not run
----------------

Flat timing and the stricter antenna deck at a chip top (there is none), and metal density,
which sign-off does not check. The release runs leave out the kit's extra DRC rules for
blocks over 10,000 cells, which the ``make signoff`` runs included.
