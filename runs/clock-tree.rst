Clock tree with the early SRAM branch
=====================================

The stock tree of the first run was built again on the current RTL (the E3 split in
``neighborhood``) and measured one corner at a time with ``make clock-report
CLOCK_STAGE=5_cts``, which loads a single corner, takes each register's arrival midway
between its early and late latency, and compares it with the mean.

What the first record read as a 1.69 ns spread was two corners in one report. In a
session with the slow and fast corners loaded, ``report_clock_latency`` takes its
minimum from the fast corner and its maximum from the slow one::

       0.87         network latency u_strip_input.strip_event$_DFF_PN0_/CLK
               2.56 network latency u_trap_thin.address8[32]$_DFF_PN0_/CLK

Alone at the slow corner the stock tree spreads the registers over 0.46 ns. The real
fault was the SRAM clock pins. The builder takes every sink that is not a register, so
the 28 SRAM pins and the 51 clock gates, as one macro tree, and clusters it across the
whole die::

    [INFO CTS-0011]  Clock net "clk" for macros has 79 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1371.0 um.

It then pads the register tree with delay buffers to meet that macro tree, so the SRAM
pins arrived with the registers (0.04 ns behind their mean) and not ahead of them.

Fix
---

``cts.tcl`` takes the 28 SRAM clock pins off ``clk`` before the builder runs. The
builder then sees only registers and gates. It gives each gated net its own tree and pads
the ungated registers to the gates' insertion delay. The SRAM pins go on a new net
``sram_clk``, driven by a ``sg13g2_buf_16`` beside the ``clk`` pin from the port net,
so the branch starts ahead of the register tree's root. ``cts_sram.tcl`` builds that
net's tree in a session of its own::

    [INFO CTS-0010]  Clock net "sram_clk" has 28 sinks.

A second ``clock_tree_synthesis`` in the session of the first stopped with
``CTS-0065 Normalized values in the LUT should be in the range [1, 1023]``, which is why
the stage has two scripts. Setup and hold repair then run with propagated clocks after
``func.sdc`` is sourced again with ``::clock_tree_built`` set. Hold repair inserted 295
buffers.

Results after the tree, placement parasitics (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - tree
     - register mean
     - register spread
     - SRAM pins ahead of the mean
     - worst port register offset
   * - slow
     - stock
     - 2.098
     - 0.456
     - -0.038
     - -0.252
   * - slow
     - new
     - 2.048
     - 0.375
     - 0.604
     - -0.225
   * - typical
     - stock
     - 1.426
     - 0.344
     - -0.019
     - -0.188
   * - typical
     - new
     - 1.424
     - 0.305
     - 0.380
     - -0.144
   * - fast
     - stock
     - 1.045
     - 0.266
     - -0.022
     - -0.136
   * - fast
     - new
     - 1.066
     - 0.266
     - 0.247
     - +0.139

The 28 SRAM pins arrive within 27 ps of each other at the slow corner. The 204 port
registers on ``clk`` stay within 300 ps of the mean at every corner, and the 70 on
``pclk`` within 52 ps (its own tree of 78 registers spreads over 93 ps at the slow
corner). No clock net drives more than eight loads.

Slow-corner setup with placement parasitics (``make report REPORT_STAGE=5_cts``):

.. list-table::
   :header-rows: 1

   * - period
     - WNS (ns)
     - TNS (ns)
     - line-buffer read (ns)
     - pulse-table read (ns)
   * - 8.695
     - 0.529
     - 0.000
     -
     -
   * - 8.333
     - 0.210
     - 0.000
     - 1.053
     - 0.875

The branch is about 0.1 ns earlier than the planned 0.5 ns. We kept it, since the
paths into the SRAMs have several nanoseconds to spare and the read paths gain.

To see the clock report fail, it was run on a tree built with the SRAM pins left off::

    MISS 28 SRAM clock pins without a clock
    clock report at slow: 1 misses

and ``make clock-report`` stopped with status 1.
