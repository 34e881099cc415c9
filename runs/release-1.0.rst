Release 1.0
===========

Release 1.0 was built by ``make signoff`` in a fresh clone of commit e701f4f, with the locked
limits beside it and an empty ``build/``, on 8 threads (the ECO round on 4). The same clone
then ran sign-off's release bars on both configurations. The base and ECO databases and the
ECO DEF are byte-identical to the working runs of the pin-field rebuild (``build/flow-pins``,
``build/eco-pins2``), and the GDS differ from them only in the date stamps of their
records, so the flow repeats exactly at these thread counts.

Commands
--------

::

    git clone REPOSITORY clean && cd clean
    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/edge_smoother.toml --release -j 7 --out build/signoff-release
    signoff run signoff/edge_smoother_eco.toml --release -j 7 --out build/signoff-release-eco

The two release runs ran side by side. ``--record`` wrote ``runs/signoff.csv``, which is
committed from this run.

Verdicts
--------

::

    SIGNOFF PASS edge_smoother: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS edge_smoother_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS edge_smoother: 30 passed; not applicable: frozen, rebuilt, levels, faults         (--release)
    SIGNOFF PASS edge_smoother_eco: 32 passed; not applicable: levels, faults                      (--release)

``record`` is not applicable in the first two because they wrote the table, and passes
(19 of 19 items) in the release runs. Nothing is on a pending list. The project's
own checks passed on both databases::

    SCAN PASS 9 chains, 561 shifts                                   (4_place, 6_final, round1)
    FOUR STATE PASS 309 samples, 0 with an unknown output, 6 reads   (RTL, synthesis, 6_final, round1)
    port_skew slow: PASS 266 port registers within 0.300 ns of the mean   (largest offset -0.192 ns, vm_data[3])
    check_tm2: PASS                                                  (6_final, round1)
    PASS changed cells 1 = 0.00% of the base, limit 4.00%
    abstract ... PASS: obstructions cover 0 0 2162.88 1096.2 on Metal1 to TopMetal1, none on TopMetal2, 269 signal pins with antenna areas

Figures
-------

.. list-table:: Slack in ns, sign-off, each mode at each corner
   :header-rows: 1

   * - figure
     - base, 8.695 ns, slow / typ / fast
     - ECO, 8.333 ns, slow / typ / fast
   * - setup, func
     - 0.439 / 2.109 / 3.047
     - 0.077 / 1.747 / 2.685
   * - setup, shift
     - 6.846 / 7.320 / 7.570
     - 6.846 / 7.320 / 7.570
   * - setup, capture
     - 6.846 / 7.320 / 7.570
     - 6.846 / 7.320 / 7.570
   * - hold, func
     - 0.029 / 0.027 / 0.011
     - 0.272 / 0.155 / 0.069
   * - hold, shift
     - 0.029 / 0.027 / 0.011
     - 0.241 / 0.114 / 0.041
   * - hold, capture
     - 0.029 / 0.027 / 0.011
     - 0.241 / 0.114 / 0.041

TNS is 0 in every mode and corner of both revisions.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - die
     - 2162.88 x 1096.20 um, 2,370,949 um2
     - same
   * - standard-cell area, utilization
     - 434,776 um2, 57.5%
     - 434,792 um2, 57.5%
   * - cells
     - 16,328 logic cells, 23,216 placed
     - same logic, 23,217 placed
   * - ECO changes
     -
     - 1 hold buffer added, 0 resized, 0 moved, 5 nets rerouted (``frozen``)
   * - south pin field
     - x = 1452.96 to 1607.04 um, steps of 0.48 and 0.96 um, clocks 2.88 um clear
     - same
   * - power on the workload, typical
     - 32.5 mW (SRAMs 16.2, clock 9.9)
     - 33.2 mW (SRAMs 16.5, clock 10.2)
   * - IR drop, fed from TopMetal2 every 200 um
     - 0.97 mV (0.081%)
     - 1.01 mV (0.084%)
   * - worst current density, VDD / VSS
     - Metal1 17.0% / 14.6% of the kit's limit, every other layer under 1.5%
     - Metal1 17.8% / 15.3%, every other layer under 1.5%
   * - port skew (sign-off), clock skew
     - 0.271 ns, 0.528 ns
     - 0.271 ns, 0.528 ns
   * - overflow, router markers, DRC, LVS, antennas
     - 0, 0, 0, clean, clean
     - 0, 0, 0, clean, clean
   * - coverage, mutants
     - 100% lines and branches, 93.3% mutants (control 90%)
     - same

Run time
--------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, floorplan, power grid, placement
     - 1 min 17 s
   * - clock trees
     - 40 s
   * - global route with repair and antenna diodes
     - 5 min 10 s
   * - detailed route
     - 11 min 56 s (a CI run shared the machine for its first 7 minutes)
   * - final, GDS, clock reports
     - 53 s
   * - base sign-off
     - 17 min 27 s
   * - own checks on the base
     - about 3 min
   * - ECO round and its GDS
     - about 2 min
   * - ECO views and ECO sign-off
     - about 19 min
   * - base views, port timing table, own checks on the ECO database
     - about 2 min
   * - whole ``make signoff``
     - 63 min 37 s
   * - release runs, side by side
     - 9 min 2 s (base), 8 min 58 s (ECO)

Not run
-------

The release runs leave out the kit's extra DRC rules, as sign-off does for a release of
over 10,000 cells. The ``make signoff`` runs before them gave no such note, found no
marker, and took about 17 minutes for DRC against 7 in the release runs. Sign-off checks
no metal density and nothing inside the kit's SRAMs, which it reads as black boxes. The
kit's stricter antenna deck at a chip top, and flat timing with a chip top, were not run,
since there is no chip top here. The IR drop and current density rest on the typical
corner's power of the bench's workload. The ECO round's setup repair has run only as a
development trial (``runs/eco-round1.rst``), because the 120 MHz round needed only a hold
buffer.
