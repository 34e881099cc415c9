Power grid pitch
================

The grid has Metal1 follow-pin rails, vertical TopMetal1 straps 4 um wide at a
75.6 um pitch (the block's supply pins), and horizontal Metal5 straps 2 um wide at
20 um over the SRAMs, where they cross the macros' vertical Metal4 supply pins. The
turned tag buffer has horizontal Metal4 pins, which its own macro grid joins to the
TopMetal1 straps by via stacks. ``check_power_grid`` finds every shape of VDD and
VSS connected.

Derivation at 110 mW and 1.2 V (92 mA), taking the worst case in which the chip
top feeds each TopMetal1 strap at one end only:

- 28 straps share the current, 3.3 mA each, drawn evenly along 1,070 um.
- A 4 um TopMetal1 strap at 0.021 ohm/square has 5.6 ohm over that length.
- The drop at the far end is I x R / 2 = 3.3 mA x 5.6 ohm / 2 = 9.2 mV, 0.77%.
- Fed at both ends it is a quarter of that, 2.3 mV.
- A Metal1 rail (0.44 um, 0.135 ohm/square, 0.31 ohm/um) carries about 0.1 uA/um
  of cell current between via stacks 75.6 um apart: 0.1 uA x 0.31 x 75.6^2 / 8,
  0.02 mV.
- An LB macro draws about 7 mA, shared by at least two Metal5 VDD straps over its
  periphery pins, each fed by TopMetal1 crossings at most 38 um away: 3.5 mA spread
  over 685 um on 0.05 ohm/um gives 0.3 mV.

The total stays under 1%, against the 2% that the plan allows at this level and the
3% limit. These are estimates from the sheet resistances; sign-off's ``ir`` check on
the routed database with the workload's power has not been run.
