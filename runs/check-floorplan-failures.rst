Floorplan check: a real catch and a bad expectation
===================================================

``scripts/check_floorplan.py`` runs under OpenROAD's Python on the floorplan and
placed databases.

The first run on the complete RTL failed on the floorplan itself::

    FAIL channel of 45.0 um between u_pulse_stage.u_pulse_table0.u_macro and u_pulse_stage.u_pulse_table1.u_macro
    FAIL channel of 45.0 um between u_pulse_stage.u_pulse_table2.u_macro and u_pulse_stage.u_pulse_table3.u_macro
    check_floorplan: 345 passed, 2 failed

The pulse tables' places were rounded to the Metal2 pitch, which brought the channel
to 44.96 um. ``floorplan.tcl`` now rounds toward the core edge that keeps the
channel, and the check passes (347 passed, 0 failed).

To see it fail on a wrong expectation, it was run by hand with a starting
utilization that the flow does not use::

    openroad -python -exit scripts/check_floorplan.py --utilization 0.60
    FAIL starting utilization 0.5296, not 0.6
    check_floorplan: 346 passed, 1 failed

The exit status was 1, which fails ``make check-floorplan`` and so CI.
