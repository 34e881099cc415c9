ECO round 1 at 120 MHz
======================

Round 1 is ``eco/round1.tcl``, run by ``make -f Makefile -f eco/eco.mk eco`` on a held
copy of the routed base (``build/eco/base``). It reads the base's SPEF from
``views/extract.tcl`` (the kit's reference rules, capacitance times 1.12 at slow and 0.88
at fast), sets ``::CLK_PERIOD`` to 8.333 before ``func.sdc``, repairs setup and hold where
the extracted timing misses, legalizes with every unchanged cell locked, removes the wires
of the touched nets and routes them again, runs antenna passes, places fill and writes
``round1.odb``, ``.def`` and, by ``flow/gds.py``, ``round1.gds``. The round ran on two bases.

First base (07:56)
------------------

At 8.333 ns this base missed setup at the slow corner on three input paths, all on the
``sr_valid`` net, which reaches ``u_strip_input`` through a chain of 17 repeaters after the
3.7 ns input budget::

    u_strip_input.marker0[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.32    9.56   -0.23 (VIOLATED)
    u_strip_input.column0[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.38    9.55   -0.17 (VIOLATED)
    u_strip_input.line_event$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.42    9.50   -0.08 (VIOLATED)

Hold missed by up to 39 ps at the line-buffer write data (``B_DIN``). The repair could
not run on the extracted parasitics. With them alone, ``repair_timing`` took global-route
estimates from routes restored from the base's guides, and stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_strip_input._272_/Y' and net 'u_strip_input._108_' at grid (1054800, 781200): found route to 3 pins, expected 7

Placement estimates set ahead of the SPEF gave ``[ERROR EST-0104] inconsistent parasitics
state``, and with no incremental global route the resizer crashed in the router's callback
(``grt::GlobalRouter::addDirtyNet``). Placement estimates after the SPEF went through once::

    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 62 hold buffers.

Detailed route closed in four passes (354, 267, 279, 0 markers). The round's own timing
read -0.074 ns of setup at slow, and sign-off read +0.025 ns on the same path
(``marker0[1]``), with hold at +0.023 ns. Every check passed except ``record``, which had
no row yet. A second round on global-route estimates showed no setup miss and a 0.33 ns
hold miss at ``B_DIN[8]``, then stopped in ``global_route -end_incremental`` with GRT-0116.
It is not kept.

The same placement-estimate repair then hit RSZ-0074 on the next base, so the round now
repairs only where the extracted timing misses, on estimates from a full global route, and
lets the incremental route finish with congestion for the detailed router to clear. That
repair path has not run to the end on a base that needed it.

On the 07:07 base the round met 16 nets over the antenna ratio that the base itself
carried. Diode passes cleared 15. The last, ``pixel1[32]``, kept a 317 um Metal2 run, and
the router joined its diodes from Metal3, where they protect nothing. Moving that run's
guide to Metal4, with Metal3 tiles at the ends, cleared it in a trial, and the round does
so for any net left over the ratio after three diode passes. That step has not run since.

Signed-off base (08:18)
-----------------------

The base that passed sign-off at 8.695 ns already meets 8.333 ns on the round's extraction,
so the round changed nothing::

    extracted at start: setup 0.124 ns, hold 0.015 ns
    changed cells 0, nets to reroute 0, old wires removed 0
    detailed route: 0 violations, 0 nets over the antenna ratio
    PASS changed cells 0 = 0.00% of the base, limit 4.00%

The detailed route still cleared 235 markers in its first pass on the unchanged wiring, so
some base nets were rerouted.

.. list-table:: Slack in ns at 8.333 ns, functional mode, round's own session
   :header-rows: 1

   * - corner
     - 07:56 base setup WNS / TNS
     - 07:56 base hold
     - 08:18 base setup WNS / TNS
     - 08:18 base hold
     - round 1 setup WNS / TNS
     - round 1 hold
   * - slow
     - -0.234 / -0.483
     - -0.039
     - 0.124 / 0
     - 0.021
     - 0.124 / 0
     - 0.021
   * - typ
     - 1.578 / 0
     - -0.014
     - 1.786 / 0
     - 0.028
     -
     -
   * - fast
     - 2.609 / 0
     - -0.016
     - 2.755 / 0
     - 0.015
     - 2.755 / 0
     - 0.015

The cell count (``eco/count_changes.py``) was seen to fail on a copy of the base with every
twentieth cell shifted by one site (1,073 of 21,455 cells, 5.00%, exit 1).

Sign-off
--------

``signoff run signoff/edge_smoother_eco.toml -j 4 --record --out build/signoff-eco`` on
round 1 of the 08:18 base ended::

    SIGNOFF PASS edge_smoother_eco: 31 passed; not applicable: levels, faults, record

``frozen`` counted 0 cells added, removed, resized or moved, and 167 nets rerouted.
Equivalence with the frozen netlist and with the RTL passed, as did DRC, LVS, antenna and
the 0-marker route. Worst slack per corner at 8.333 ns, every mode:

.. list-table::
   :header-rows: 1

   * - corner
     - func setup
     - func hold
     - shift and capture hold
   * - slow
     - 0.273
     - 0.068
     - 0.068
   * - typ
     - 1.876
     - 0.066
     - 0.066
   * - fast
     - 2.808
     - 0.046
     - 0.047

The 17 figures were recorded in ``runs/signoff.csv`` under ``edge_smoother_eco``.

Not run or open
---------------

The round's own session reads 0.10 to 0.15 ns worse than sign-off on the worst setup path
(0.124 against 0.273 ns here), and takes no margin from that. Typical-corner hold is not repaired by the round, which loads
the slow and fast corners only.
