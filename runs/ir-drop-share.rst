Static IR drop judged at the block's 1% share
=============================================

The requirements limit static IR drop to 3% per rail and share it between the levels of a
hierarchy, since their drops add. The specification (Power) gives the block 1% (12 mV at
1.2 V) and the chip top 2%. Both locked limits files now hold ``ir_drop_pct = 1``, and the
project's copies in ``signoff/`` equal them (commit e2b269a). No design, constraint, flow or
layout file changed, so the four levels were rebuilt and signed off again as released.

Commands
--------

In a fresh clone of commit e2b269a, with the locked limits beside it and an empty
``build/``, on 8 threads (ECO rounds and the derivative's hold round on 4)::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/edge_smoother.toml --release -j 4 --out build/signoff-release
    signoff run signoff/edge_smoother_eco.toml --release -j 4 --out build/signoff-release-eco
    signoff run signoff/edge_smoother_130.toml --release -j 4 --out build/signoff-release-130
    signoff run signoff/edge_smoother_single_port.toml --release -j 4 --out build/signoff-release-sp

``make signoff`` finished after 79 minutes (4,751 s) with exit 0 and no failing step; the
first 19 minutes shared the machine with a CI run in another clone. The four release runs
took 16 minutes side by side. ``--record`` rewrote ``runs/signoff.csv`` and ``make
port-timing`` rewrote ``doc/port_timing.rst``; both came out identical to the committed
files, so every recorded figure of release 1.4 was reproduced.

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

Nothing is on a pending list. The project's own checks passed on the four databases, with
the same lines as release 1.4 (scan shift 561, 619 and 617 shifts; four-state runs; port
skew at three corners; TopMetal2 spacing; changed cells 1 and 59; abstract checks).

IR drop at 1%
-------------

Sign-off's ``ir`` check, static, fed at the TopMetal2 crossings of ``signoff/power_feed.toml``
(140 points per net on the base and its rounds, 104 on ``VSS`` and 125 on ``VDD`` on the
derivative), from the ``--record`` run:

.. list-table::
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - bar
   * - base, 115 MHz
     - 0.081% (0.972 mV, at ``hold7062``)
     - 0.064% (0.769 mV, at ``clkbuf_4_5_0_clk_regs``)
     - at most 1%: pass
   * - ECO, 120 MHz
     - 0.084% (1.010 mV, at ``hold7062``)
     - 0.067% (0.800 mV, at ``clkbuf_4_5_0_clk_regs``)
     - at most 1%: pass
   * - ECO, 130 MHz
     - 0.090% (1.080 mV, at ``hold7062``)
     - 0.073% (0.876 mV, at ``clkbuf_4_5_0_clk_regs``)
     - at most 1%: pass
   * - single-port derivative, 115 MHz
     - 0.048% (0.576 mV, at ``wire6755``)
     - 0.109% (1.310 mV, at ``clock_branch_1``)
     - at most 1%: pass

The worst rail of every level uses under 11% of the block's 1% share. The release runs
judged the same bar and passed.

Outputs
-------

First 16 hex digits of the SHA-256 of the main outputs of this run, for the next rebuild to
compare against (views' databases equal the databases they were cut from)::

    9e6bc8bfe9980c7d  build/flow/synth.v
    94caf64dacedbc3c  build/flow/6_final.odb
    b764a9d75b46b703  build/flow/6_final.def
    995377b1d4a949a9  build/eco/round1.odb
    9dfe7067179437bb  build/eco/round1.def
    3241f8e5bff02572  build/eco/round2.odb
    dfb5327b0531ecf3  build/eco/round2.def
    87e904515b11c4fd  build/flow-sp/synth.v
    32e63ce229d57049  build/flow-sp/4_place.odb
    e955aad9b453c25a  build/flow-sp/6_hold.odb
    9344585bbab46dea  build/flow-sp/6_hold.def
    ac0fe16b8037b152  build/views/base/edge_smoother.v
    394c3a6469b1458b  build/views/eco/edge_smoother.v
    4b68884312d1ae6c  build/views/eco130/edge_smoother.v
    fb31cca669b0b7b0  build/views/single_port/edge_smoother.v

Release 1.4's databases were not kept on this machine, so this run was not compared with
them byte for byte; the identical ``runs/signoff.csv`` and ``doc/port_timing.rst`` and
sign-off's ``rebuilt`` check on the committed abstracts and pin orders of the 120 MHz,
130 MHz and derivative levels (pass on all three) are what tie it to that release.
