Release 1.1
===========

Release 1.1 adds the 130 MHz speed grade, ECO round 2 on the routed 120 MHz round
(``runs/eco-130.rst``). It was built by ``make signoff`` in a fresh clone of commit
0da79f9, with the locked limits beside it and an empty ``build/``, on 8 threads (the ECO
rounds on 4). The same clone then ran sign-off's release bars on the three configurations.
The base database and DEF, round 1 and round 2 (database and DEF) are byte-identical to the
working runs (``build/flow-pins``, ``build/eco-pins2``, ``build/eco130-dev2``). The round 2
GDS has the same size as the working one and differs only in 2,592 bytes of record date
stamps.

Commands
--------

::

    git clone REPOSITORY clean && cd clean
    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/edge_smoother.toml --release -j 5 --out build/signoff-release
    signoff run signoff/edge_smoother_eco.toml --release -j 5 --out build/signoff-release-eco
    signoff run signoff/edge_smoother_130.toml --release -j 5 --out build/signoff-release-130

The three release runs ran side by side. ``--record`` wrote ``runs/signoff.csv``, which is
committed from this run. Against release 1.0 it adds the rows of ``edge_smoother_130``, and
the rows of the other two are unchanged.

Verdicts
--------

::

    SIGNOFF PASS edge_smoother: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS edge_smoother_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS edge_smoother_130: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS edge_smoother: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
    SIGNOFF PASS edge_smoother_eco: 32 passed; not applicable: levels, faults                  (--release)
    SIGNOFF PASS edge_smoother_130: 32 passed; not applicable: levels, faults                  (--release)

``record`` is not applicable in the first three because they wrote the table, and passes
(19 of 19 items) in the release runs. Nothing is on a pending list. ``make signoff``
exited 0, and the project's own checks passed on the three databases::

    SCAN PASS 9 chains, 561 shifts                                   (4_place, 6_final, round1, round2)
    FOUR STATE PASS 309 samples, 0 with an unknown output, 6 reads   (RTL, synthesis, 6_final, round1, round2)
    port_skew slow: PASS 266 port registers within 0.300 ns of the mean   (typ and fast too, each database)
    check_tm2: PASS                                                  (6_final, round1, round2)
    PASS changed cells 1 = 0.00% of the base, limit 4.00%           (round 1)
    PASS changed cells 59 = 0.25% of the base, limit 4.00%          (round 2, both rounds against the base)
    abstract ... PASS: obstructions cover 0 0 2162.88 1096.2 on Metal1 to TopMetal1, none on TopMetal2, 269 signal pins with antenna areas

The port timing table that ``make port-timing`` wrote in the clone is identical to the
committed ``doc/port_timing.rst``.

Figures
-------

.. list-table:: Slack in ns, sign-off, slow / typ / fast. Hold is the worst of hold and removal.
   :header-rows: 1

   * - figure
     - base, 8.695 ns
     - 120 MHz, 8.333 ns
     - 130 MHz, 7.692 ns
   * - setup, func
     - 0.439 / 2.109 / 3.047
     - 0.077 / 1.747 / 2.685
     - 0.166 / 1.705 / 2.430
   * - setup, shift
     - 6.846 / 7.320 / 7.570
     - 6.846 / 7.320 / 7.570
     - 6.538 / 7.012 / 7.262
   * - setup, capture
     - 6.846 / 7.320 / 7.570
     - 6.846 / 7.320 / 7.570
     - 6.538 / 7.012 / 7.262
   * - hold, func
     - 0.029 / 0.027 / 0.011
     - 0.272 / 0.155 / 0.069
     - 0.272 / 0.144 / 0.053
   * - hold, shift
     - 0.029 / 0.027 / 0.011
     - 0.241 / 0.114 / 0.041
     - 0.241 / 0.114 / 0.041
   * - hold, capture
     - 0.029 / 0.027 / 0.011
     - 0.241 / 0.114 / 0.041
     - 0.241 / 0.114 / 0.041

TNS is 0 in every mode and corner of the three revisions. The test modes' setup of the
130 MHz revision is lower because its crossing bound is 7.692 ns, and the worst test-mode
path is the APB answer crossing.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - base
     - 120 MHz
     - 130 MHz
   * - standard-cell area
     - 434,776 um2
     - 434,792 um2
     - 434,458 um2
   * - placed cells
     - 23,216
     - 23,217
     - 23,188
   * - changes against the base (``frozen``)
     -
     - 1 added, 5 nets rerouted
     - 9 added, 37 removed, 13 resized, 4 of them moved, 108 nets rerouted
   * - power on the workload, typical
     - 32.5 mW
     - 33.2 mW
     - 37.9 mW
   * - IR drop, fed from TopMetal2 every 200 um
     - 0.97 mV (0.081%)
     - 1.01 mV (0.084%)
     - 1.08 mV (0.090%)
   * - worst current density, VDD / VSS, Metal1
     - 17.0% / 14.6%
     - 17.8% / 15.3%
     - 19.3% / 16.4%
   * - port skew (sign-off), clock skew
     - 0.271 ns, 0.528 ns
     - 0.271 ns, 0.528 ns
     - 0.271 ns, 0.528 ns
   * - overflow, router markers, DRC, LVS, antennas
     - 0, 0, 0, clean, clean
     - 0, 0, 0, clean, clean
     - 0, 0, 0, clean, clean

The die (2162.88 x 1096.20 um, 2,370,949 um2), the pins, the 16,328 logic cells, the
coverage (100% of lines and branches) and the mutant score (93.3%) are the same for the
three revisions. On every layer other than Metal1 the current density stays under 1.6% of
the kit's limit.

Run time
--------

From the modification times of the stages' logs and results in the clone:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, power grid, placement
     - 1 min 2 s
   * - clock trees
     - 29 s
   * - global route with repair and antenna diodes
     - 3 min 6 s
   * - detailed route
     - 9 min 22 s
   * - final, GDS, clock reports
     - 43 s
   * - base sign-off
     - 14 min 0 s
   * - own checks on the base
     - about 1 min
   * - ECO round 1 and its GDS
     - about 3 min
   * - 120 MHz views and sign-off
     - 15 min 8 s
   * - ECO round 2 and its GDS
     - 3 min 57 s
   * - 130 MHz views and sign-off
     - 13 min 47 s
   * - base views, port timing table, own checks on both ECO databases
     - about 3 min
   * - whole ``make signoff``
     - 68 min 26 s
   * - release runs, side by side
     - 8 min 44 s (base), 8 min 57 s (120 MHz), 8 min 41 s (130 MHz)

A CI run (``.ci/run`` in a fresh clone with an empty HOME) shared the machine during the
first stages and passed in 6 min 3 s (exit 0).

Not run
-------

The release runs leave out the kit's extra DRC rules, as sign-off does for a release of
over 10,000 cells ("the kit's extra rules were not run"). The ``make signoff`` runs before
them included those rules and found no marker. Sign-off checks no metal density and nothing
inside the kit's SRAMs, which it reads as black boxes. The kit's stricter antenna deck at a
chip top, and flat timing with a chip top, were not run, since there is no chip top here.
The IR drop and current density rest on the typical corner's power of the bench's
workload.
