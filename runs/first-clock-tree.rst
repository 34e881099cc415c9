First clock tree with the stock builder
=======================================

``make cts`` ran ``clock_tree_synthesis`` on the placed database with leaves of eight
sinks (the Liberty fanout limit), ``sg13g2_buf_4/8/16`` and 100 um between buffers,
then sourced ``func.sdc`` again with ``::clock_tree_built`` set, repaired setup and
hold at both corners and legalized. It took 24 s.

The builder took every clock gate as one sink of the top tree and built each gated
net's tree beneath it, and put the 79 macro and gate sinks on a separate macro tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 79 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 272 sinks.

The registers' arrivals at the slow corner then spread over 1.69 ns::

       0.87         network latency u_strip_input.strip_event$_DFF_PN0_/CLK
               2.56 network latency u_trap_thin.address8[32]$_DFF_PN0_/CLK

Hold repair inserted 459 buffers on 499 endpoints. Timing with propagated clocks and
placement parasitics (``make report REPORT_STAGE=5_cts``):

.. list-table::
   :header-rows: 1

   * - period
     - WNS (ns)
     - TNS (ns)
     - line-buffer read (ns)
     - pulse-table read (ns)
   * - 8.695
     - 0.225
     - 0.000
     -
     - 0.278
   * - 8.333
     - -0.137
     - -0.394
     - 0.016
     - -0.084

This tree does not follow the clock plan, and it is not frozen. The spread is far
beyond the 300 ps that the port registers allow around the mean, and the SRAM clock
pins are not on an early branch. The next tree builds the gated nets' subtrees
first, balances the top tree against their insertion delays, keeps the port
registers (E0, E10, BIST) on ungated leaves near the mean, and hangs the 28 SRAM
clock pins on their own branch about 0.5 ns ahead of the register mean.

Not run: port-skew measurement, global and detailed routing, antenna repair, fill,
GDS.
