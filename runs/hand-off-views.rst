Hand-off views: abstract, constraints and models
================================================

Three faults were found in the views that ``make views`` wrote for the chip top.

The abstract from ``write_abstract_lef -bloat_occupied_layers`` obstructed only the
bounding box of the block's shapes, y = 0 to 1081.71 um on Metal1 to TopMetal1, while the
die is 1096.20 um tall. A 14.5 um strip along the north edge looked free to the top's
router. No pin carried antenna areas, so the top could not check antennas across the
boundary. And only the functional SDC was written, so the top had no constraints for scan
shift and capture.

Fixes
-----

``views/abstract_lef.py`` rewrites the tool's abstract. It replaces the obstructions with
the whole die on Metal1 to TopMetal1 and leaves TopMetal2 to the top, after checking that
the block has no TopMetal2 shape in its wires, pins, blockages or cell masters. Each signal
pin gets ANTENNAGATEAREA (inputs, the sum of the kit's gate areas over every cell pin that
the port's net reaches) or ANTENNADIFFAREA (outputs, the driver's diffusion area, and on an
input with antenna diodes their diffusion too), read from the database's masters. The
script fails on a cell pin without a value, an input with no gate, an output without a
driver, a net shared by two ports or a missing pin. ``views/check_abstract.py`` then reads
the LEF through OpenROAD's reader and holds the outline, the obstructions and the antenna
values of every pin.

``views/constraints.tcl`` writes ``edge_smoother_func.sdc``, ``_shift.sdc`` and
``_capture.sdc``, each in a session of its own, because a second ``read_sdc`` in one
session is refused once a port delay has a reference pin. ``views/timing_model.tcl`` now
stops unless exactly one corner is loaded, and logs the Liberty files it read.
``views/views.mk`` holds the rules, and ``scripts/port_timing.py`` writes the port table of
the integration notes from the built models.

Results
-------

On the routed base and ECO databases of the pin-field rebuild (``build/views-pins``)::

    abstract ... PASS: obstructions cover 0 0 2162.88 1096.2 on Metal1 to TopMetal1, none on TopMetal2, 269 signal pins with antenna areas
    pin clk input: gate 4.3524 on Metal4
    pin sr_data[0] input: gate 0.1092 on Metal3
    pin vm_data[0] output: diffusion 0.7086 on Metal3

The base and ECO abstracts and pin orders are byte-identical, and the committed
``views/edge_smoother.lef`` and ``.pins`` are copies of them. Shift and capture SDCs are
identical between the revisions, and the func SDC differs in the ``clk`` period.
The fast model's clock-to-output at ``vm_data[0]`` (20 fF) is 1.054 / 1.028 ns rise / fall
against 2.352 / 2.284 ns at slow, so the fast model does not carry slow delays.

The checks fail as they should on bad input::

    FAIL obstructions on Metal1 leave part of the die free, up to y = 1081.71 of 1096.2 um   (the old abstract)
    FAIL input sr_valid has no ANTENNAGATEAREA                                             (its antenna line removed)
    FAIL 1 ports have no PIN ..., first sr_valid                                            (a pin removed from the tool's abstract)
    FAIL no output pins vm_*                                                                (port_timing.py on a model without vm_ pins)

Not covered
-----------

The 13 inputs that no cell reads (``apb_paddr[1:0]``, ``apb_pwdata[30:20]``) get a gate
area of 0, listed in the LEF's header. No port net in either revision carries an antenna
diode or reaches an SRAM pin, so those branches of the generator have not run on real
data. The LEF gives no ANTENNAPARTIALMETALAREA for the block's own wiring on port nets, and
the kit's stricter antenna deck has not been run at a chip top.
