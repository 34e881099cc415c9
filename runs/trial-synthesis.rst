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
