Trial synthesis and the choice of GRAD_PLANES
=============================================

The first synthesis of the complete RTL ran with ``make synth`` (Yosys with
read_slang, the slow-corner Liberty, the delay-oriented ABC script in
``flow/abc.script`` and ABC's buffers counted apart). ``scripts/cell_report.py``
counts logic cells per unit from the flat netlist, buffers and ties aside. The
same RTL was then synthesized at the other two values with
``make synth GRAD_PLANES=3 FLOW_OUT=build/flow/grad3`` and ``GRAD_PLANES=2``.

.. list-table::
   :header-rows: 1

   * - GRAD_PLANES
     - logic cells
     - against 31,000
   * - 4
     - 17,205
     - 45% under
   * - 3
     - 14,870
     - 52% under
   * - 2
     - 13,459
     - 57% under

Four planes come nearest the planned size, so the default stays at 4. All three
values are far under the plan's estimate. The per-unit count at 4 shows where:

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - logic cells
     - plan's estimate
   * - ``gradient_engine``
     - 4
     - 9,168
     - 22,000
   * - ``neighborhood``
     - 1
     - 3,256
     - 900
   * - ``edge_classifier``, ``trap_thin``
     - 2
     - 1,370
     - 3,000
   * - ``apb_registers``, ``cdc_handshake``
     - 2
     - 1,072
     - 1,500
   * - ``pulse_stage``
     - 1
     - 728
     - 800
   * - ``bist_mux``
     - 1
     - 535
     - 600
   * - ``window``
     - 1
     - 497
     - 1,200
   * - ``strip_input``, ``line_buffers``
     - 2
     - 557
     - 2,000

The gradient engine, at 2,290 cells each, is the main gap to the estimate of 5,500.
The netlist holds 3,292 flops, and synthesis added 544 buffers that the floorplan
stage removes before placement. No logic was added to approach the planned size.

The counts follow the RTL of the commit in ``runs.csv`` and move as the RTL
changes; ``build/flow/synth_units.txt`` has the table of the latest run.

After the neighborhood split
----------------------------

Commit 2ca2611 moved the 3x3 minimum and maximum to one decision per entering column. The
same ``make synth`` then counts 16,328 logic cells and 3,260 flops (``synth_units.txt``):

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - logic cells
   * - ``gradient_engine``
     - 4
     - 9,173
   * - ``neighborhood``
     - 1
     - 2,597
   * - ``edge_classifier``
     - 1
     - 930
   * - ``apb_registers``
     - 1
     - 896
   * - ``pulse_stage``
     - 1
     - 728
   * - ``bist_mux``
     - 1
     - 535
   * - ``trap_thin``
     - 1
     - 440
   * - ``line_buffers``
     - 1
     - 315
   * - ``window``
     - 1
     - 273
   * - ``strip_input``
     - 1
     - 243
   * - ``cdc_handshake``
     - 1
     - 176
   * - ``reset_sync``, top
     - 3
     - 22

At the floorplan this gives 331,115 um2 of cells with scan flops and a core of
2132.16 x 1065.96 um at 53%. Placed at the slow corner with ideal clocks the worst slack is
+0.918 ns at 8.695 ns and +0.556 ns at 8.333 ns, on the pulse-table read into the output
register; the line-buffer read has +0.692 ns at 8.333 ns.
