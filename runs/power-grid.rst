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
3% limit. These were estimates from the sheet resistances, made before routing. Sign-off's
``ir`` check on the routed database follows below.

Feed from the chip top
----------------------

Sign-off's ``ir`` check feeds each net over the whole length of its TopMetal1 pin shapes
unless ``[power] sources`` names feed points. On the routed base of 08:18
(``build/flow/6_final.odb``, 32.5 mW on the bench's workload at the typical corner, the
``signoff-full`` run) that gave 0.72 mV (0.06%), which is little more than the drop in the
Metal1 rails and via stacks, because every point of every strap is held at the supply.
The chip top joins the straps from its TopMetal2, where its straps cross ours or at our
strap ends. ``scripts/power_feed.py`` reads the TopMetal1 pins of VDD and VSS from the
database and writes ``signoff/power_feed.toml``, one feed point on the strap for each
crossing or end, which the check turns into a 4 x 4 um source.

Each feed ran alone as ``signoff run ... --only ir -j 4`` on a scratch configuration that
includes it (``--only ir`` runs the workload and power itself, about 3.5 minutes). The
worst instance, as reported::

    every pin shape  drop/VSS: 0.06 % (at most 3), 0.72 mV at clkbuf_4_3_0_clk_regs (1307.28, 725.37)
    both ends        drop/VSS: 0.11667 % (at most 3), 1.4 mV at clkbuf_4_3_0_clk_regs (1307.28, 725.37)
    south end        drop/VSS: 0.26883 % (at most 3), 3.23 mV at clkbuf_4_3_0_clk_regs (1307.28, 725.37)
    TopMetal2 200    drop/VSS: 0.063167 % (at most 3), 0.758 mV at clkbuf_4_3_0_clk_regs (1307.28, 725.37)

=====================================================  ===========  ======  ======  =====
feed                                                   points/net   VDD mV  VSS mV  worst
=====================================================  ===========  ======  ======  =====
every TopMetal1 pin shape, whole length (default)      28 straps    0.611   0.72    0.06%
strap ends, north and south                            56           1.17    1.40    0.12%
strap ends, south only                                 28           3.03    3.23    0.27%
TopMetal2 every 200 um per net                         140          0.63    0.758   0.063%
=====================================================  ===========  ======  ======  =====

In the 200 um feed the VDD straps of TopMetal2 lie at y = 100, 300, ... 900 um and the VSS
straps half a pitch above them. The strap ends add what a 5.6 ohm strap carrying about
1 mA gives, I x R / 8 = 0.7 mV when fed at both ends and I x R / 2 = 2.8 mV from one end.
At a 200 um pitch the strap's part shrinks by (200 / 1066)^2 and the drop is within
0.04 mV of the default feed. That is why a 100 um pitch was not run: it can only land
between 0.72 and 0.758 mV.

We ask the chip top for TopMetal2 straps of each net at most 200 um apart, crossing all 56
block straps, with TopVia2 at every crossing with a strap of the same net. That is an
ordinary chip-level TopMetal2 grid, and it holds wherever its straps fall over the block.
Of the 3% limit (36 mV) the block takes 1% (12 mV) and leaves 2% to the top's grid,
its TopVia2 and the package. The block uses 0.76 mV of its share, and 3.23 mV even when
fed from the south edge alone. Scaled linearly to the plan's 110 mW estimate, the 200 um
feed would be about 2.6 mV, still an estimate. ``signoff/power_feed.toml`` now holds the
200 um feed, and both sign-off configurations include it. Its first line gives the command
that wrote it.

Current density
---------------

``scripts/current_density.py`` reads ``ir/VDD.current.csv`` and ``VSS.current.csv``
(amperes per segment of the solver's network), finds the conductor under each segment in
the database that the run read (width across the segment for a wire, number of cuts for a
via) and compares the density with DCCURRENTDENSITY in the kit's technology LEF. Those are
the limits of the process specification (section Maximum Current Densities: mA per um of
width for wires, mA per via for vias, for 11 years at 105 C). On the 200 um feed run, the
worst segment per layer::

    net   layer       worst mA     width   density  limit unit      ratio  at x, y um
    VDD   Metal1        0.0611   0.44 um    0.1388      1 mA/um    13.88%  620.1600, 767.3400
    VDD   Via1          0.0504   10 cuts    0.0050    0.4 mA/cut    1.26%  612.3200, 767.3400
    VDD   Via2          0.0504   10 cuts    0.0050    0.4 mA/cut    1.26%  612.3600, 767.3400
    VDD   Via3          0.0504   10 cuts    0.0050    0.4 mA/cut    1.26%  612.3600, 767.3400
    VDD   Metal4        0.0363   2.81 um    0.0129      2 mA/um     0.65%  1065.9700, 125.0050
    VDD   Via4          0.0504   10 cuts    0.0050    0.4 mA/cut    1.26%  612.3600, 767.3400
    VDD   Metal5        0.0382   2.00 um    0.0191      2 mA/um     0.95%  839.1600, 895.3100
    VDD   TopVia1       0.0660    4 cuts    0.0165    1.4 mA/cut    1.18%  914.7600, 895.3100
    VDD   TopMetal1     0.2161   4.00 um    0.0540     15 mA/um     0.36%  1519.5600, 94.5000
    VSS   Metal1        0.0381   0.26 um    0.1465      1 mA/um    14.65%  1590.0200, 105.8400
    VSS   Via1          0.0425   10 cuts    0.0042    0.4 mA/cut    1.06%  1027.9400, 710.6400
    VSS   Via2          0.0425   10 cuts    0.0042    0.4 mA/cut    1.06%  1028.1600, 710.6400
    VSS   Via3          0.0425   10 cuts    0.0042    0.4 mA/cut    1.06%  1028.1600, 710.6400
    VSS   Metal4        0.0888   4.42 um    0.0201      2 mA/um     1.00%  122.1600, 399.4750
    VSS   Via4          0.0425   10 cuts    0.0042    0.4 mA/cut    1.06%  1028.1600, 710.6400
    VSS   Metal5        0.0261   2.00 um    0.0131      2 mA/um     0.65%  45.3600, 199.1200
    VSS   TopVia1       0.0446    4 cuts    0.0112    1.4 mA/cut    0.80%  801.3600, 199.1200
    VSS   TopMetal1     0.3659   4.00 um    0.0915     15 mA/um     0.61%  1557.3600, 189.0000

Metal1 is the only layer above 2%. The VDD figure is a rail beside the strap at x = 612 um,
and the VSS one is a 0.26 um finger of the VSS pin of a clock buffer (``sg13g2_buf_16``),
where the process specification gives a fixed 0.36 mA below 0.36 um (10.6% by that
rule). Fed from the south edge alone, more current turns sideways near the feed, through
the SRAM grid and the tag buffer's pins: TopMetal1 reaches 2.43% (1.46 mA on VDD), TopVia1
4.02% and the tag buffer's Metal4 pin 4.82% (VSS), while Metal1 stays near 15.5%.

The script first stopped on segments that the solver draws diagonally between two
overlapping shapes of a cell's pin, and on via stacks whose Metal5 is only the via's
enclosure. It now takes the narrower shape for the first and counts enclosures as wire.
Given a current file cut off in mid-line, it fails as it should::

    current_density: FAIL build/ir-dev/truncated/VDD.current.csv line 82288: 5 fields

Not checked: the source is ideal on TopMetal1, so TopVia2 (2.2 ohm a cut) and the top's
straps are outside these figures and belong to the top's share. The largest TopMetal1
current leaving one feed point was 0.39 mA at the 200 um pitch. The limits hold at
105 C while the slow corner is 125 C, and the currents come from typical-corner power.
Neither density nor drop was run on the ECO database, whose straps are the same, so the
same feed points apply.

Release run
-----------

The pin field moved the clock root and rebuilt the layout, but not the straps, so the
same feed points apply. In the release run (``runs/release-1.0.rst``, commit e701f4f) the
ir check read 0.97 mV (0.081%) on the base and 1.01 mV (0.084%) on the ECO revision, and
``make own-checks`` measured the current density on sign-off's files of each::

    base  VDD   Metal1        0.0443   0.26 um    0.1704      1 mA/um    17.04%  1506.5000, 192.7800
    base  VSS   Metal1        0.0380   0.26 um    0.1462      1 mA/um    14.62%  1337.2650, 264.8700
    ECO   VDD   Metal1        0.0462   0.26 um    0.1778      1 mA/um    17.78%  1506.5000, 192.7800
    ECO   VSS   Metal1        0.0398   0.26 um    0.1532      1 mA/um    15.32%  1337.2650, 264.8700

Every other layer stays under 1.5% of its limit on both (TopMetal1 0.60%, TopVia1 1.20%).
Both Metal1 figures are 0.26 um fingers of cell supply pins, where the narrow-wire rule of
the process specification gives a lower ratio.
