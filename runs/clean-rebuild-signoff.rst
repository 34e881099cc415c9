Base revision from a clean checkout
===================================

``make signoff FLOW_THREADS=8`` ran in a fresh clone of commit d99af0b, with an empty
``build/``. It rebuilt synthesis, floorplan, grid, placement, both clock trees, global and
detailed route, fill, the final database and the GDS, then ran the sign-off command and the
project's own checks. The whole target took 34 minutes, 16 of them in the command's DRC.

The rebuilt ``synth.v``, ``6_final.odb`` and ``6_final.def`` are byte-identical to the ones
of the working checkout, so the flow repeats exactly at a pinned thread count.

The command's last line::

    SIGNOFF PASS edge_smoother: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in this clone only, because the locked limits are looked up
beside the checkout and the clone had none there. The same check passes in the working
checkout and in CI, where they are present.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func
     - 0.636 / 2.239 / 3.171
     - 0.068 / 0.066 / 0.047
   * - shift
     - 6.852 / 7.317 / 7.566
     - 0.068 / 0.066 / 0.047
   * - capture
     - 6.852 / 7.317 / 7.566
     - 0.068 / 0.066 / 0.047

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells (synthesized, buffers and ties aside)
     - 16,328
   * - placed cells, cell area
     - 23,242, 435,247 um2
   * - die, core
     - 2162.88 x 1096.20 um, 2132.16 x 1065.96 um
   * - utilization (cells and macros over the core)
     - 57.5%
   * - router violations, DRC markers, LVS
     - 0, 0, clean
   * - power on the workload, of which SRAMs and clock
     - 32.5 mW, 16.2 mW and 9.9 mW
   * - static IR drop
     - 0.72 mV (0.06%)
   * - clock latency, skew, port skew
     - 1.828 ns, 0.420 ns, 0.251 ns
   * - clock slew at typical
     - 79 ps

Own checks, same run::

    scan_shift_sim: PASS          (placed and final netlists, nine chains)
    four_state_sim: PASS          (RTL, synthesized and final netlists)
    port_skew slow: PASS 267 port registers within 0.300 ns of the mean
    port_skew typ: PASS 267 port registers within 0.300 ns of the mean
    port_skew fast: PASS 267 port registers within 0.300 ns of the mean
    check_tm2: PASS               (0 TopMetal2 shapes)

Not covered by this run: the 120 MHz ECO, which is rebuilt by its own targets.
The IR figure is fed over all 28 TopMetal1 pin shapes of each supply, as the chip top joins
them; the block's share of the drop limit is therefore small, and the top's own drop comes on
top of it.

Both revisions from a clean checkout
------------------------------------

``make signoff FLOW_THREADS=8 ECO_THREADS=4`` then ran in a second fresh clone, this time
with the locked limits beside it, so ``lock`` was judged too. It started at commit 8f15327
and was fast-forwarded to c3e2d83 during the base flow. That commit changed only the ECO
targets (the ECO sign-off now builds the ECO views that its ``rebuilt`` check reads), so
the base part is the same as at 8f15327. The whole target took 69 minutes.

::

    SIGNOFF PASS edge_smoother: 30 passed; not applicable: frozen, rebuilt, levels, faults
    round1 slow: setup wns 0.124 ns, tns 0.000 ns, hold wns 0.021 ns
    PASS changed cells 0 = 0.00% of the base, limit 4.00%
    SIGNOFF PASS edge_smoother_eco: 32 passed; not applicable: levels, faults

The own checks passed on both databases (scan shift through all nine chains, four-state
runs, port skew at three corners, TopMetal2). The ECO round's database is byte-identical to
the one of the working checkout.

.. list-table:: ECO revision at 8.333 ns
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow / typ / fast
     - 0.273 / 1.876 / 2.808 ns
   * - hold, worst
     - 0.046 ns
   * - cells resized, added, moved
     - 0, 0, 0
   * - nets rerouted
     - 167
   * - port skew, power, IR drop, DRC
     - 0.252 ns, 33.2 mW, 0.06%, 0

The top-level recipe of this run predates the line that builds the base revision's views,
so ``make views-base`` was not part of it; ``make views`` builds them.
