First floorplan and placement of the complete RTL
=================================================

``make place`` builds the floorplan from the netlist: it removes ABC's buffers,
replaces every flop by its ``sg13g2_sdf*`` twin, and sizes the core at 53% of
standard cells plus macros. The log gives::

    scan flops: 3292
    cell area 339774 um2, macro area 872319 um2, core area 2286968 um2
    core 2139.84 x 1069.74 um

The core is therefore narrower than the 2,385 um that the plan's 0.62 mm2 estimate
gave. Two faults showed on the way, and one more on the first placed database.

South pin field too narrow
--------------------------

With the rows of line buffers and pulse tables fixed, the field between LB2 and PT3
is 165 um wide::

    Error: floorplan.tcl, 183 187 pins do not fit on south between 1451.41 and 1616.32

The 187 south pins need 180 um at two Metal2 tracks each. The pins now alternate
between Metal2 and Metal4, which leaves 0.88 um between neighbours and two tracks
between pins on the same layer.

Rows left in the channels
-------------------------

The 45 um channels minus two 20 um halos left rows 5 um wide that no TopMetal1 strap
reaches::

    [WARNING PDN-0178] Remaining channel (720.9600, 14.9000) - (725.7600, 261.0400) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

``cut_rows -row_min_width 20`` drops those fragments, so the channels carry wires only.

Unconnected supplies of repair buffers
--------------------------------------

The flow gate (``make flow-checks``) failed on the first placed database::

    flow checks on 4_place: 3992 failures
    FAIL supply pin place4303/VDD is unconnected

Buffers from ``buffer_ports``, ``repair_design`` and ``repair_timing`` had no supply
nets. ``place.tcl`` now ends with ``global_connect``, and the gate passes with no
failure in any of the three modes.

Timing after placement
----------------------

Slow corner (slow_1p08V_125C with the SRAMs' slow Liberty), scan flops and clock
gates in, 5% derates, uncertainty from the locked limits, ideal clocks, placement
parasitics. Setup repair ran at 8.695 ns only.

.. list-table::
   :header-rows: 1

   * - period
     - WNS (ns)
     - TNS (ns)
     - line-buffer read (ns)
     - pulse-table read (ns)
   * - 8.695
     - 0.208
     - 0.000
     - 0.644
     - 0.725
   * - 8.333
     - -0.154
     - -0.154
     - 0.282
     - 0.363

The worst path at both periods runs from ``u_window.window[475]`` to
``u_neighborhood.features3[10]`` through 39 levels of logic, with 7.74 ns of data
arrival and 0.50 ns of setup on the scan flop. It is the 3x3 minimum and maximum
of nine pixels in one cycle at E3, and the two next paths are the same structure.
It needs a pipeline split in ``neighborhood`` to hold at 8.333 ns with margin,
since the ECO may only resize and buffer. The macro read paths keep 0.28 ns and
0.36 ns at 8.333 ns before the early SRAM clock branch, which adds about 0.5 ns.

Standard-cell area grew from 339,774 um2 at the floorplan to 356,599 um2 after
repair, 54% of the core with the macros. The picture ``layout_place.png`` was made
with ``make image``.

Not run yet: clock tree, routing and anything after it, hold repair, the shift and
capture modes' own timing (the gate reads their constraints and runs check_setup).
