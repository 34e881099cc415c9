Derivative power recovery
=========================

Release 1.2's single-port derivative drew 24.30 mW on the workload at the typical corner, of
which 11.21 mW was clock, against 30% clock in the base. This record breaks that figure down,
names the cause of each part, and follows the fixes through the clock-tree stage, global
route and sign-off. The RTL, outline, pins, limits and workload are those of release 1.2,
and power is measured as sign-off measures it: the workload run's activity, functional
mode, typical corner, 8.695 ns.

Where the 24.30 mW went
-----------------------

Sign-off's power check of release 1.2 (``build/signoff-sp`` of the release run) gave, in
its ``report.json``::

   power_mw 24.3045   clock_power_mw 11.2118   sequential_power_mw 6.2375
   combinational_power_mw 1.0221   macro_power_mw 5.8331   leakage_power_mw 0.0090

``scripts/power_breakdown.tcl`` (``make power-breakdown POWER_SIGNOFF=...``) takes
sign-off's own per-instance table (``power/instances.tsv``) and sorts every instance of the
routed database by its place in the clock network, traced from the ``clk`` and ``pclk``
ports, or by what made it. Its sums equal sign-off's groups: clock 11.211 mW is the seven
clock rows, sequential 6.237 mW the registers, combinational 1.022 mW the hold buffers,
repair buffers and other logic.

.. list-table:: Release 1.2, sign-off's instance power by part (mW)
   :header-rows: 1

   * - part
     - cells
     - area (um2)
     - internal
     - switching
     - total
   * - trunk and ungated leaves (from ``clk`` to the gates' tree and the ungated registers)
     - 126
     - 5,715
     - 2.112
     - 1.192
     - 3.304
   * - padding delay buffers (the builder's balancing, ``delaybuf_*``)
     - 51
     - 2,313
     - 0.853
     - 0.353
     - 1.206
   * - clock gates
     - 61
     - 1,882
     - 0.138
     - 0.038
     - 0.175
   * - gated subtrees (below the 61 gates)
     - 973
     - 44,135
     - 3.928
     - 1.760
     - 5.690
   * - dummy loads (``clkload*``)
     - 238
     - 2,063
     - 0.246
     - 0.000
     - 0.246
   * - SRAM branch (18 clock pins)
     - 16
     - 726
     - 0.270
     - 0.168
     - 0.438
   * - ``pclk`` tree
     - 25
     - 1,119
     - 0.114
     - 0.037
     - 0.152
   * - registers (3,713 flops)
     - 3,713
     - 235,819
     - 6.090
     - 0.145
     - 6.237
   * - hold delay buffers
     - 1,862
     - 30,404
     - 0.084
     - 0.025
     - 0.110
   * - repair and port buffers
     - 4,240
     - 41,561
     - 0.103
     - 0.286
     - 0.390
   * - other logic
     - 13,645
     - 132,292
     - 0.271
     - 0.249
     - 0.522
   * - SRAM macros
     - 9
     - 603,448
     - 5.828
     - 0.004
     - 5.833

Of the clock nets' 3.55 mW of switching, 1.58 mW charges wire, 1.39 mW the input pins of
other tree cells, 0.57 mW the registers' clock pins and 0.01 mW the SRAM clock pins. The
registers' own clock-pin energy is in their 6.24 mW (internal power), which only fewer
clocked registers would lower.

The causes, read from the tree by level (the same script lists cells by level and master):

- **Every tree cell was a buf_16.** All 1,135 buffers of the ``clk`` tree, leaves included,
  were ``sg13g2_buf_16``, whose input pin (17.0 fF) alone outweighs the eight register clock
  pins (2.9 fF each) that a leaf drives. ``flow/cts.tcl`` offered buf_4, buf_8 and buf_16,
  and the builder characterizes with the largest and uses it throughout.
- **Deep gated subtrees.** The 61 clock gates sat at levels 7 to 13 and their H-trees ran
  to level 16, 973 buffers below gates that drive 11 to 368 registers each.
- **Padding and dummy loads.** 51 padding buffers (buf_16) and 238 dummy loads balanced the
  gated branches against the ungated ones.
- **Hold buffers** cost little power (0.11 mW) but 30,404 um2 and 1,862 cells: 743 placed at
  the clock-tree stage and 1,119 at global route with the 0.15 ns margin.
- **Register insertion** was 2.135 ns at the slow corner (sign-off), with a skew of 0.546 ns.

Clock tree
----------

Each candidate was judged at the clock-tree stage, with the stage's hold repair still on,
by the same script in its estimating
mode (``make sp-power-estimate POWER_STAGE=5_cts``), which reads the release's workload
activity, gives new tree cells the activity of their clock root (the port or the gate's
output), and uses the placement estimate. On release 1.2's own tree it read 24.28 mW and
11.29 mW of clock, against sign-off's 24.30 and 11.21 on the routed database. Arrivals come
from the flow's clock report (``flow/clock_report.tcl``) at the slow corner.

.. list-table:: Tree candidates at the clock-tree stage (estimate), slow corner arrivals
   :header-rows: 1

   * - candidate
     - clock (mW)
     - total (mW)
     - register mean, spread (ns)
     - SRAM lead (ns)
     - worst port register (ns)
     - hold buffers at this stage
   * - release 1.2 (buf_16 throughout)
     - 11.29
     - 24.28
     - 
     - 
     - 
     - 743
   * - leaves buf_4, levels buf_8, no dummy loads
     - 8.08
     - 21.03
     - 2.717, 0.616
     - 1.124
     - -0.361
     - 437
   * - levels buf_16, leaves buf_8
     - 10.15
     - 23.14
     - 2.474, 0.607
     - 0.880
     - -0.394
     - 763
   * - levels buf_16, leaves buf_4
     - 9.93
     - 22.90
     - 2.663, 0.719
     - 1.069
     - -0.436
     - 565
   * - root, levels and padding buf_8, leaves buf_4
     - 6.56
     - 19.51
     - 2.675, 0.587
     - 1.123
     - -0.335
     - 427
   * - the same, one buf_8 ahead of the ungated tree
     - 6.57
     - 19.51
     - 2.683, 0.492
     - 1.131
     - -0.247
     - 409
   * - the same, gate domains balanced (the released tree)
     - 6.87
     - 19.82
     - 2.817, 0.364
     - 1.265
     - -0.254
     - 315

The level buffer is what counts: the gated subtrees are mostly levels, not leaves, so buf_16
levels with small leaves saved only 1.4 mW, while buf_8 levels saved 3.2 mW. The padding
takes the root buffer's master, so a buf_8 root halved it. Leaving buf_16 out of the
buffer list alone changed nothing (the builder then characterizes with buf_8 but builds the
same tree), and ``-balance_levels`` gave a tree identical to the one without it. Moving each
clock gate to the centroid of its registers moved the 61 gates by 567 um in all, since
global placement had already pulled them there, and is kept as a guard.

Two fixes came from the reports rather than from sizes:

- **Ungated registers one stage later.** The clock report put ``bist_rdata[28]``'s output
  register 0.36 ns ahead of the register mean, over the 0.3 ns allowed for port registers.
  One buf_8 at the root of the ungated tree (``clock_regs_padding``) brought the worst port
  register to -0.247 ns.
- **Gate domains balanced.** Within each gate's domain the registers arrived within a few
  tens of picoseconds, but the domains' means spread over 0.4 ns at the slow corner, the
  gradient engines in the order of their distance from the root (engine 3 2.640 ns, engine
  0 2.670, engine 1 2.749, engine 2 2.788). Every short path from an early domain into a
  late one then needed hold buffers. ``flow/cts_single_port.tcl`` times the tree with
  propagated clocks and puts a buf_4 ahead of each gate whose domain is more than 50 ps
  early against the register-weighted 90th percentile of the domains, a pass at a time: 61
  buffers in three passes, spread 0.364 ns instead of 0.492, hold buffers at this stage 315
  instead of 409, for 0.30 mW. A first version took the percentile afresh in every pass,
  chased its own target up by 60 ps a pass and added 276 buffers in eight passes, so the
  target is now taken once.

The builder still gives the root buffer of each gradient engine's stage-5 gate 16 branches.
No setting keeps its H-tree within 8 there, so the twin buffer of release 1.2 stays.

Hold, capacitance and sizing
----------------------------

Release 1.2 repaired hold twice, at the clock-tree stage with a 0.03 ns margin on the
placement estimate and at global route with 0.15 ns, and had 1,862 delay cells. The first
routing of the sized tree, before the gate domains were balanced, with repair at both stages,
the ``sr_``, ``bist_`` and ``apb_`` inputs given 50 ps more in the global-route session and the
power recovery below (``build/signoff-sp13a``), showed where the misses fall. Its sign-off
failed hold by 0.100 ns at the slow corner
(``u_pulse_stage.readback[17]`` into ``read_pending[1]``'s scan input), removal by 21 ps
(``rst_n`` into the core reset synchronizer in the test modes), and slew on 54 pulse-table
inputs (see downsizing below), and reset recovery by 0.097 ns (the core reset synchronizer
into ``line_data1[96]``). The hold round, first tried on that routing, ended it with setup
0.076 ns and hold 0.156 / 0.101 / 0.050 ns after 59 changed cells. The hold miss sat between a gated register at 2.013 ns and an
ungated one at 2.703 ns, where the flow's estimate had the path met, and the removal miss on a
synchronizer whose clock now arrives after the mean.

.. list-table:: Hold buffers by attempt (routed cells that hold repair inserted, all ``sg13g2_dlygate4sd3_1`` but one buf_4 in 1.2)
   :header-rows: 1

   * - attempt
     - clock-tree stage
     - global route
     - hold round
     - total
   * - release 1.2 (margin 0.15 at global route)
     - 743
     - 1,119
     - 
     - 1,862
   * - 1: balanced gate domains, repair at both stages, ports 50 ps more
     - 315
     - 429
     - 
     - 744
   * - 2: repair at global route only, ports 50 ps more
     - 0
     - 593
     - 
     - 593
   * - 2 without the port allowance (released)
     - 0
     - 559
     - 81
     - 640
   * - 3: domains balanced at the fast corner instead of the slow
     - 0
     - 748 (841 endpoints)
     - 
     - 
   * - 4: every leaf buffer balanced instead of every gate domain
     - 0
     - 618 (728 endpoints)
     - 
     - 
   * - 5: tree buffers every 200 um instead of 100 um
     - 0
     - 637 (781 endpoints)
     - 
     - 

The clock-tree stage's repair was what the placement estimate asked for: at global route the
routed wires held the SRAM inputs that it had padded, and with it left out only 13 cells sit
on SRAM inputs, all on BIST ones. The port inputs are now handled where they fall: the hold
round, which times the routed layout on sign-off's extraction, put 42 delay cells on port
nets, where the 50 ps allowance at global route had put about 100. Balancing the domains at
the fast corner made things worse, because the slow corner's skew (0.4 ns between domains)
is what the global-route repair pads. Balancing every leaf buffer instead of every gate
domain took 976 clock buffers and left 728 endpoints to repair, as many as before: what
remains is the margin itself on paths with no logic, a register's output straight into the
next register of its scan chain, not the skew.

The target of at most 500 delay cells is missed: 640 after five attempts. Of them, 294 are
on scan paths alone (a register's ``Q`` into the next one's ``SCD``) and 102 on nets that feed
a scan input and a functional one; 113 are on port inputs and 84 on functional
register-to-register paths. The fourth attempt shows that the skew between leaves is not
what binds, and the fifth, a tree 0.24 ns shorter at the clock-tree stage (2.574 ns) but with
a spread of 0.456 ns, left more endpoints. By our reading of the reports, a path with no logic
between two registers has about 0.59 ns of natural hold slack at the slow corner
(clock-to-output 0.39 ns against a hold time of -0.25 ns at the scan input, in the sign-off
report of the first routing), and the 5% derate on the unshared parts of two clock paths of
about 2.6 ns, the 50 ps uncertainty and the 0.1 ns margin take most of it. Less margin on such
paths would lower the count; this release keeps the base's 0.1 ns at global route.

The hold round is ``eco/round1.tcl`` run by ``make sp-gds`` on the routed database at
8.695 ns, with sign-off's extraction of that database (``signoff run ... --only parasitics
-D stage=6_final``). Its start matched sign-off's report to the picosecond on the first
routing (setup -0.0966 ns, hold -0.0997 / -0.0578 / -0.0556 ns), and on the released
routing it read::

   6_hold start slow: setup wns 1.0314 ns, tns 0.000 ns, hold wns -0.0525 ns
   6_hold start fast: setup wns 3.3034 ns, tns 0.000 ns, hold wns -0.0331 ns
   6_hold: changed cells 81, nets to reroute 162, old wires removed 0
   6_hold: rerouted nets 188, of which 27 outside the changed cells' nets
   6_hold: detailed route 0 violations, 0 nets over the antenna ratio
   6_hold end slow: setup wns 1.0672 ns, tns 0.000 ns, hold wns 0.1121 ns
   6_hold end fast: setup wns 3.3151 ns, tns 0.000 ns, hold wns 0.0489 ns

The removal miss on ``rst_n`` is mended at its cause, a delay cell at the synchronizer's
reset pins placed with the clock tree (``core_reset_delay``), since the release is bounded
only by the 8 ns maximum delay.

**Pulse-table outputs.** The 45% capacitance margin of release 1.2 served one pulse-table
output. The clock-tree script now puts a buf_4 beside each pulse-table output whose net loads
the pin with more than half its 64 fF by the placement estimate: 14 of the 64, the largest
60.4 fF (``u_pulse_table3`` ``A_DOUT[8]``). The derivative's margin is back to the base's 30%,
and sign-off's electrical check passes on every pin.

**Downsizing.** ``repair_timing -recover_power 100 -setup_margin 0.3`` at global route resized
1,536 cells for 0.7% of area and 0.03 mW of power on the workload (sign-off's combinational
power 0.94 against 0.97 mW), but sized down the drivers of the pulse tables' inputs, whose
slew then failed sign-off on 54 pins (1.052 ns against 0.595 ns at ``A_DIN[3]``). With
``repair_design`` run again after it, 390 buffers went back in. Neither is kept. The slack
left at the slow corner by path group (sign-off, functional mode) is ``clk`` 1.069 ns,
``pclk`` 9.252 ns, asynchronous (reset recovery) 1.935 ns and the crossing bounds 6.840 ns,
so the logic has room that a later sizing pass with sign-off's slew margins could take.

Result
------

Sign-off of the working run (commit 918aaf8's scripts, ``build/signoff-sp``) against release
1.2; the release run repeats these figures (release 1.3 record).

.. list-table:: Power on the workload, typical corner, mW
   :header-rows: 1

   * - group
     - release 1.2
     - 1.3
   * - total
     - 24.305
     - 19.816
   * - clock
     - 11.212
     - 6.820
   * - sequential
     - 6.237
     - 6.221
   * - combinational
     - 1.022
     - 0.942
   * - SRAM macros
     - 5.833
     - 5.833

.. list-table:: Clock tree by part (sign-off's instance table), cells, area and mW
   :header-rows: 1

   * - part
     - release 1.2
     - 1.3
   * - trunk and ungated leaves
     - 126, 5,715 um2, 3.304
     - 188, 3,273 um2, 1.998 (with 61 domain buffers and the ungated buffer)
   * - padding delay buffers
     - 51, 2,313 um2, 1.206
     - 65, 1,533 um2, 0.850
   * - clock gates
     - 61, 1,882 um2, 0.175
     - 61, 1,882 um2, 0.158
   * - gated subtrees
     - 973, 44,135 um2, 5.690
     - 973, 22,415 um2, 3.300
   * - dummy loads
     - 238, 2,063 um2, 0.246
     - none
   * - SRAM branch
     - 16, 726 um2, 0.438
     - 16, 726 um2, 0.434
   * - ``pclk`` tree
     - 25, 1,119 um2, 0.152
     - 24, 573 um2, 0.081
   * - buffers by master
     - 1,200 buf_16, 11 buf_8, 217 inverters as loads
     - 16 buf_16 (SRAM branch), 1,062 buf_8, 187 buf_4

.. list-table:: Clock arrivals of ``clk`` in ns, flow's clock report on the routed database (``make sp-clock-report``)
   :header-rows: 1

   * - corner
     - register mean, spread, 1.2
     - register mean, spread, 1.3
     - SRAM lead, 1.2 / 1.3
     - worst port register, 1.2 / 1.3
   * - slow
     - 2.082, 0.530
     - 2.587, 0.475
     - 0.892 / 1.368
     - -0.216 / +0.193
   * - typ
     - 1.357, 0.342
     - 1.606, 0.274
     - 0.574 / 0.831
     - -0.132 / +0.096
   * - fast
     - 0.951, 0.248
     - 1.068, 0.163
     - 0.390 / 0.532
     - -0.088 / -0.063

Sign-off reads the register insertion as 2.588 ns (2.135 in 1.2) and the skew as 0.475 ns
(0.546). The smaller buffers are slower, so the insertion grew by 0.45 ns at the slow corner
while the spread fell at every corner. The own port-skew check gives 0.184 ns at the slow
corner (``vm_data[0]``), 0.218 ns in 1.2.

.. list-table:: Slack in ns, slow / typ / fast
   :header-rows: 1

   * - check
     - release 1.2
     - 1.3
   * - setup, func
     - 0.631 / 2.403 / 3.236
     - 1.069 / 2.522 / 3.312
   * - setup, shift and capture
     - 6.782 / 7.282 / 7.550
     - 6.840 / 7.314 / 7.567
   * - hold, every mode
     - 0.099 / 0.056 / 0.015
     - 0.112 / 0.088 / 0.049

The worst setup path is now ``sr_valid`` into ``u_strip_input.line_event`` (1.069 ns; the
BIST request into the APB drop gate in 1.2), and the worst hold path
``u_line_buffers.marker1[0]`` into ``u_strip_input.marker0[0]``'s scan input at the fast
corner (49 ps). Standard-cell area is 452,392 um2 (499,659 in 1.2), wire length 1.545 m
(1.591), IR drop 0.52 mV (0.043%), and the worst supply current density 13.2% of the kit's
limit on Metal1 (16.5%).

Open
----

- Hold delay cells: 640 against the target of 500, after the three attempts above.
- The trunk is the builder's H-tree from the ``clk`` pin, with buf_8 levels, not a trunk of
  fewer, larger buffers on the upper layers. The trunk and ungated leaves draw 2.0 mW; a
  planned trunk was not tried in this release.
- The twin on each gradient engine's stage-5 gate root stays, since no setting of the builder
  keeps that H-tree within the fanout limit.
- No downsizing of logic is kept (above).
