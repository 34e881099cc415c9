Edge smoother specification
===========================

The edge smoother sits in the engine video controller of a color laser printer, between
the strip reader and the video modulator. It receives a contone raster in vertical strips,
looks at the 5x5 neighborhood of every pixel, finds edges in each colorant plane, classifies
them with the object tags, traps across colorants, thins text strokes, and turns each
colorant into a laser pulse code (an 8-bit width and a 2-bit phase) by table lookup.

The block is one hardened level, ``edge_smoother``, on IHP SG13G2. The base revision runs
the core clock at 115 MHz. A timing-only ECO on the routed base database raises it to
120 MHz. Ports, registers and the rules for concurrent requests are in the interface
specification (``doc/interface.rst``). This document gives the function, the pipeline, the
floorplan, the clocks and the budgets.

Data formats
------------

An input pixel is 36 bits on ``sr_data``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - C level
   * - 15:8
     - M level
   * - 23:16
     - Y level
   * - 31:24
     - K level
   * - 35:32
     - object tag

A level of 0 means no colorant and 255 means full coverage. The tag is decoded as follows.

.. list-table::
   :header-rows: 1

   * - tag bits
     - meaning
   * - 1:0
     - object type: 0 image, 1 graphics, 2 text, 3 line art
   * - 2
     - trap inhibit: the pixel never receives a trap
   * - 3
     - smoothing inhibit: every colorant of the pixel is classified flat

An output pixel is 40 bits on ``vm_data``, ten bits per colorant, C in bits 9:0, M in 19:10,
Y in 29:20 and K in 39:30. Each ten-bit field is ``{phase[1:0], width[7:0]}``. The width is
the pulse length in 1/255 of a pixel period. The phase places the pulse in the pixel:
0 centered, 1 left-justified, 2 right-justified, 3 split. The modulator interprets the phase;
this block only passes it from the pulse table.

Strip geometry
--------------

The formatter sends a page as vertical strips. Every line of a strip has exactly 512
pixels, x = 0 to 511, with a 2-pixel halo on the left (x = 0, 1) and on the right
(x = 510, 511). A strip has H lines, y = 0 to H-1, with H of at least 5. H is not
configured; a strip ends when the next one starts. The first two and last two lines are the
page's top and bottom context.

Output pixel (x, y) exists for x = 2 to 509 and y = 2 to H-3. It is computed from the 5x5
input neighborhood with columns x-2 to x+2 and lines y-2 to y+2, so every neighbor lies in
the strip and no edge rule is needed. A strip of H lines gives 508 x (H-4) output pixels.
Within a strip at full input rate, a line of 512 input cycles gives 508 output pixels,
992 per 1000 cycles, a halo cost of 0.8%.

``sr_sol`` marks the first pixel of every line (x = 0). ``sr_sos`` marks the first pixel of
a strip (x = 0, y = 0) and is always given together with ``sr_sol``. On the output,
``vm_sol`` marks pixel x = 2 of every output line and ``vm_sos`` marks pixel (2, 2) of a
strip, together with ``vm_sol``.

Both streams are valid-only. The block never stalls the strip reader and the modulator
never stalls the block. Input pixels may arrive with any number of idle cycles between
them, and the output pixel stream has the same gaps, shifted by the fixed latency.

Pipeline and latency
--------------------

A pixel is accepted at the rising clock edge that loads it into the input register (E0).
Output pixel (x, y) leaves on the rising edge exactly 10 cycles after the edge that accepted
input pixel (x+2, y+2), independent of input gaps. The specification's limit is 12 cycles
at both clock targets. The two spare cycles are kept for repeater stages that the floorplan
may need.

Stage Ek is the set of registers loaded at edge k after acceptance.

.. list-table::
   :header-rows: 1

   * - stage
     - registers loaded at this edge
     - place
   * - E0
     - input register; line and tag buffers sample the prefetched read address x+2
     - west
   * - E1
     - SRAM read data, beside each line buffer and the tag buffer
     - at the macros
   * - E2
     - column register and 5x5 window shift
     - center
   * - E3
     - separable partial sums of the gradients; neighborhood features
     - plane regions, center
   * - E4
     - 3x3 and 5x5 gradient components
     - plane regions
   * - E5
     - absolute values and strengths of both scales
     - plane regions
   * - E6
     - scale select, direction, strength
     - plane regions
   * - E7
     - edge class per colorant, trap decision
     - center
   * - E8
     - trapped and thinned level, pulse-table address
     - center to east
   * - E9
     - pulse tables sample the address (SRAM read); class and level carried
     - east
   * - E10
     - phase and override mux, output register
     - east

Acceptance travels as a valid bit v0, v1, up to v10. Every stage loads on the valid bit
of the stage before it (E1 on v0, E2 on v1, and so on). The next buffer's write happens at
edge 3 on v2. ``sr_valid`` gates only the input register and the prefetch address, so
latency does not depend on gaps and a column that arrives before a gap is never skipped.

No logic after E2 reads the window, because the window shifts again with the next pixel.
What the classifier and trap need travels with the valid bit: the center pixel and tag and
the neighborhood features computed at E3.

Line buffers and window
-----------------------

Four two-port 512x32 line buffers hold the four previous lines of contone. While input line
y+2 arrives, LB0 holds line y+1, LB1 line y, LB2 line y-1 and LB3 line y-2, each word at its
column. A fifth two-port 512x16 macro, the tag buffer, holds the tags of the same four lines
in one word: bits 3:0 line y+1, 7:4 line y, 11:8 line y-1 and 15:12 line y-2.

The read address always holds the next expected column. When the pixel of column x+2 is
accepted at edge 0, the buffers sample address x+2 at the same edge, and the words reach
the E1 registers at edge 1. While the input waits, the same address is read again. The read
ports are enabled only while the pixel path is running.

At edge 2 the column register takes the five pixels of column x+2 (input line y+2 from the
delayed input register, lines y+1 to y-2 from the E1 registers), and the window shifts left
by one column with the column register entering as its rightmost column. After edge 2 the
window holds columns x-2 to x+2 and its center is pixel (x, y).

At edge 3 the column register writes the next buffer at column x+2: the input line into
LB0, LB0's word into LB1, LB1's into LB2 and LB2's into LB3. The tag buffer is written with
its word shifted by one tag, the input tag entering at bits 3:0. The write is three cycles
after the read of the same column, and the read address is always ahead of every pending
write address, so in a running strip a read never meets a write to the same word.
After a strip start in mid-line or a line-length error within the first three columns of a
line, the read of column 0 can meet the pending write of column 0 on one edge. The macro
has no conflict handling and the word read is then undefined, but it only feeds context
lines of the new strip, which produce no output.

At the start of a strip the buffers hold lines of the previous strip. Lines 0 and 1 of the
new strip produce no output, and line 2 onward never reads a word older than line 0 of the
strip for its first output, so the buffers need no clearing.

Gradient engines
----------------

Each gradient engine works on one plane value P, an 8-bit level per pixel. P(r, c) is the
plane value at line offset r and column offset c from the center, with r and c from -2 to 2,
r negative upward (earlier lines) and c negative leftward.

The 3x3 scale uses the Sobel kernels:

``gx3 = sum over r = -1..1 of w3(r) * (P(r, 1) - P(r, -1))``, with w3 = (1, 2, 1)

``gy3 = sum over c = -1..1 of w3(c) * (P(1, c) - P(-1, c))``

The 5x5 scale uses a smoothing weight w5 = (1, 2, 2, 2, 1) for offsets -2 to 2 and a
two-pixel difference:

``gx5 = sum over r = -2..2 of w5(r) * (P(r, 1) + P(r, 2) - P(r, -1) - P(r, -2))``

``gy5 = sum over c = -2..2 of w5(c) * (P(1, c) + P(2, c) - P(-1, c) - P(-2, c))``

gx3 and gy3 lie in -1020..1020, gx5 and gy5 in -4080..4080. For a vertical step edge of
height h both scales give the same normalized response, 4h for the 3x3 and 16h / 4 for the
5x5, which is why the 5x5 sum is divided by four below.

Strengths, with integer arithmetic and truncating shifts:

- ``s3 = |gx3| + |gy3|`` (0..2040)
- ``s5 = (|gx5| + |gy5|) >> 2`` (0..2040)

Scale select: if s3 >= s5 the 3x3 scale is used, else the 5x5 scale. The selected
components are gx and gy, and the engine's strength is ``s >> 3`` of the selected s
(0..255, 8 bits).

Direction, from ``ax = |gx|`` and ``ay = |gy|`` of the selected scale (tan 22.5 degrees is taken as
13/32):

.. list-table::
   :header-rows: 1

   * - condition, first match
     - direction code
   * - 32 ay <= 13 ax and gx >= 0
     - 0, E
   * - 32 ay <= 13 ax and gx < 0
     - 4, W
   * - 32 ax <= 13 ay and gy < 0
     - 2, N
   * - 32 ax <= 13 ay and gy >= 0
     - 6, S
   * - gx >= 0 and gy < 0
     - 1, NE
   * - gx < 0 and gy < 0
     - 3, NW
   * - gx < 0 and gy >= 0
     - 5, SW
   * - gx >= 0 and gy >= 0
     - 7, SE

The direction points from low level toward high level. A flat window gives direction 0 and
strength 0. The eight directions fall into three groups for classification: east (7, 0, 1),
west (3, 4, 5) and vertical (2, 6).

Gradient planes
---------------

The parameter ``GRAD_PLANES`` (2, 3 or 4) sets the number of gradient engines. Throughput,
latency and the interface are the same for every value.

.. list-table::
   :header-rows: 1

   * - GRAD_PLANES
     - planes
     - shared density
   * - 4
     - K, C, M, Y, each from its own level
     - none
   * - 3
     - K, C, and D = (M + Y) >> 1 for M and Y
     - ``(M + Y) >> 1``
   * - 2
     - K, and D = ((C + M + Y) * 85) >> 8 for C, M and Y
     - ``((C + M + Y) * 85) >> 8``

A colorant with its own engine is an edge candidate when its own 3x3 contrast reaches the
contrast threshold and its engine's strength reaches the edge threshold. A colorant on a
shared engine takes only the direction from it. It is an edge candidate when its own 3x3
contrast reaches the contrast threshold, whatever the shared strength. So a butt joint of
two colorants at equal density is still seen, and a flat colorant beside another colorant's
step stays flat.

Neighborhood features
---------------------

At E3, from the 3x3 neighborhood of the window (offsets -1..1), the following are computed
and carried with the center pixel to E7.

- For each colorant c: ``min3_c`` and ``max3_c``, the minimum and maximum over the nine
  pixels. The contrast is ``contrast_c = max3_c - min3_c``.
- ``text_near``: 1 if any of the nine pixels has object type text (2) or line art (3).
- For each ordered pair (c, d) with c in {C, M, Y}, d in {C, M, Y, K} and d not c (nine
  pairs): ``pair_c_d`` is 1 if any of the eight neighbors (the center excluded) has
  level c >= ``trap_high`` and level d < ``trap_low``. This flag tells a butt joint, where a
  neighbor holds c without d, from an overlap, where c continues under d.
- The center pixel's four levels and tag.

Edge class
----------

Each colorant c gets a 3-bit class at E7.

.. list-table::
   :header-rows: 1

   * - class
     - name
     - meaning
   * - 0
     - FLAT
     - no edge; the width is the full level
   * - 1
     - EDGE_E
     - edge, direction group east
   * - 2
     - EDGE_W
     - edge, direction group west
   * - 3
     - EDGE_V
     - edge, vertical group
   * - 4
     - TEXT_E
     - text or line-art edge, east
   * - 5
     - TEXT_W
     - text or line-art edge, west
   * - 6
     - TEXT_V
     - text or line-art edge, vertical
   * - 7
     - TRAP
     - the colorant was spread into this pixel by trapping

Rules, first match:

1. If ``smooth_enable`` is 0 or the center tag's smoothing inhibit bit is set: FLAT.
2. If c is not an edge candidate (see Gradient planes): FLAT.
3. Otherwise the direction of c's plane gives group g (east 0, west 1, vertical 2), and the
   class is 4 + g if ``text_near`` is 1, else 1 + g.

The contrast test is ``contrast_c >= contrast_threshold`` and the strength test
``strength >= edge_threshold``, both 8-bit compares against the registers of the same names.

Trapping
--------

Trapping spreads a colorant a little under a neighboring one, so that misregistration
between the colorant planes does not open a white gap at a butt joint. The trap radius is
one pixel. K is never spread. C, M and Y can be spread under any other colorant.

For the center pixel P, colorant c in {C, M, Y} receives a trap when ``trap_enable`` is 1,
the center tag's trap inhibit bit is 0, and there is a colorant d (not c) with all of:

- ``P.c < trap_low`` (the pixel lacks c),
- ``P.d >= trap_high`` (the pixel holds d),
- ``pair_c_d`` (some neighbor holds c without d),
- d is K, or ``max3_c <= P.d`` (c is not darker than d, so the lighter colorant spreads).

Trapping does not depend on ``smooth_enable`` or the smoothing inhibit bit, so a pixel
classified flat still receives a trap. When two colorants of equal level meet, both conditions hold on both sides and each spreads
one pixel into the other. The trap decision is registered at E7. At E8 a trapped colorant
takes level ``max3_c`` and class TRAP, replacing the class from the edge rules.

Example: three equal rows of (C, M) = (255, 255), (255, 0), (0, 0), that is blue, cyan and
white, with Y = K = 0. At the cyan center, c = M and d = C meet the first two conditions,
but no neighbor holds M without C, so no trap is made, and the cyan line under the blue is
kept. With (255, 0), (255, 0), (0, 255), cyan beside magenta, the magenta neighbor holds M
without C, so M is spread into the cyan center at level 255 with class TRAP.

Text thinning
-------------

At E8, when ``thin_enable`` is 1, the center tag's object type is text (2), and the class of
c is TEXT_E, TEXT_W or TEXT_V, the level of c is reduced by ``thin_amount``, saturating at
0. This applies to every colorant, K included. Line art (type 3) is not thinned. Trapped colorants (class TRAP) are not thinned.

Pulse tables
------------

Each colorant has a single-port 512x16 pulse table. At E8 the address is
``{class[2:0], level[7:2]}`` of the trapped and thinned level. The table word holds the
width in bits 7:0 and the phase in bits 9:8. Bits 15:10 are stored and read back over APB
but have no function.

At E10 each colorant's ten-bit output field is chosen as follows, first match:

1. Override: when ``override_enable`` is 1 and the center tag equals ``override_tag``,
   the field is ``{override_phase, override_width}`` if the level is not 0, and 0 if it is.
2. FLAT class: width is the full 8-bit level (so a flat ramp prints in 256 steps) and the
   phase is the table word's phase.
3. Any other class: width and phase from the table word.

The level here is the trapped and thinned level used for the address.

Output markers and valid
------------------------

``vm_valid`` is high for one cycle for each output pixel. ``vm_sol`` and ``vm_sos`` are
high only together with ``vm_valid``. While ``vm_valid`` is low, ``vm_data`` holds the last
output pixel and ``vm_sol`` and ``vm_sos`` are low. After a core reset ``vm_data`` is 0.

Stream control
--------------

The input side has two states, WAIT and RUN, and leaves reset in WAIT.

- In WAIT, a pixel with ``sr_sos`` and ``sr_sol`` while ``enable`` is 1 is accepted as
  (0, 0) of a new strip, and the state becomes RUN. Every other pixel is dropped.
- In RUN, with ``enable`` at 1, a pixel is accepted when it is in sequence: ``sr_sol`` set
  exactly when the expected column is 0, and ``sr_sos`` clear. A pixel with both
  ``sr_sos`` and ``sr_sol`` always starts a new strip, even in mid-line, and if the
  previous line was incomplete a line-length error is counted.
- In RUN, a pixel out of sequence (``sr_sol`` at a column other than 0 without
  ``sr_sos``, a 513th pixel without ``sr_sol``, or ``sr_sos`` without ``sr_sol``) counts a
  line-length error and is dropped, and the state returns to WAIT. Pixels already accepted
  leave the pipeline normally. Every pixel is then dropped until the next strip start.
- When ``enable`` is cleared, the state returns to WAIT. The pixel path starts again at the
  next strip start after ``enable`` is set.

Dropped pixels (``sr_valid`` high and not accepted) are counted while the core is out of
reset. Pixels that arrive while the core is in reset are ignored and not counted.

A short or long line therefore stops the path at the point of detection, and the output
never contains pixels computed from a misaligned line.

A pixel is accepted only if ``enable`` is 1 in the cycle it arrives. A pixel in the cycle
where ``enable`` is cleared is dropped and counted, with no line-length error.

Status counters count strips started (at each accepted strip start), lines completed (at
each accepted pixel of column 511, the two context lines at each end of a strip included),
dropped pixels and line-length errors. The counters are updated one cycle after the edge
that accepts or drops the pixel. Software detects
the end of a strip from the completed-line count and the strip height that it knows. The
block has no end-of-strip marker.

The pixel path is idle when none of the valid bits v0 to v10 is set.

Configuration and tables
------------------------

Configuration, pulse tables and status all live in the core clock domain. The APB side holds
only the bus interface and a request and acknowledge handshake. The core answers each
request and decides its outcome. The enable bit is always writable. Every other
configuration write, counter clear and table access completes only while the core is
disabled, the pixel path is idle and BIST is not active. Otherwise it ends with
``apb_pslverr`` and has no effect. The exact rules are in the interface specification.

The pulse tables are undefined after any assertion of ``rst_n``, because an asynchronous
reset in mid-traffic can disturb the SRAM's enables inside their setup window. Software must
reload all four tables after a core reset before it sets ``enable``.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is asserted
asynchronously and released through a two-flop synchronizer in its own clock domain. In scan
modes (``scan_mode`` = 1) the reset ports reach the flops directly.

A core reset alone clears the pixel path, the configuration and the status counters, and the
APB side ends every access to the core with ``apb_pslverr`` until the core is out of reset. An
APB reset alone clears the bus interface and the handshake and leaves the pixel path
running. Minimum lengths and the timing around reset release are in the interface
specification.

BIST
----

The ``bist_`` ports reach the macros' own BIST pins through port registers at the south
field. ``bist_sel`` selects one macro: 0 to 3 the line buffers LB0 to LB3, 4 the tag buffer,
5 to 8 the pulse tables PT0 to PT3. With ``bist_en`` high, a write or read of the selected
macro happens at a fixed latency. Read data appears on ``bist_rdata`` three cycles after the
edge that samples ``bist_re``. The protocol is in the interface specification.

Scan and clock gating
---------------------

The design has full scan with ``sg13g2_sdf*`` flops, eight chains on ``clk`` and one
(chain 8) on ``pclk``, shifting through the functional clock ports. There is no scan clock
and no clock mux. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with
the test enable on ``scan_en``. The window and column registers gate on their valid bit,
pipeline stages on theirs and register banks on their write enable. The port registers
(E0, E10 and the ``bist_`` input and output registers) are never behind a gate, so their
clock arrival stays near the mean.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
     - stages
   * - ``strip_input``
     - input register, stream control, column and line counters, prefetch address, valid bit v0, status events
     - E0
   * - ``line_buffers``
     - four 512x32 line buffers, the 512x16 tag buffer, E1 read registers, write port addressing
     - E0 to E3
   * - ``window``
     - column register and 5x5 window of 36-bit pixels
     - E2
   * - ``gradient_engine``
     - 3x3 and 5x5 gradients, scale select, direction and strength, one per plane
     - E3 to E6
   * - ``neighborhood``
     - 3x3 minimum and maximum, pair flags, text flag, delay of the center pixel
     - E3 to E6
   * - ``edge_classifier``
     - edge class per colorant, trap decision
     - E7
   * - ``trap_thin``
     - trap result, text thinning, pulse-table address
     - E8
   * - ``pulse_stage``
     - four pulse tables, table access port, phase and override mux, output register
     - E9 to E10
   * - ``apb_registers``
     - configuration, status counters, access decision, table access sequencing (core domain)
     - none
   * - ``cdc_handshake``
     - APB slave and the request and acknowledge handshake (APB domain, with the core-side synchronizer)
     - none
   * - ``bist_mux``
     - BIST port registers, BIST mode, macro select, read-back mux and output register
     - none

Wrappers: ``sram_2p`` and ``sram_1p`` (macros, with ``A_DLY`` and ``B_DLY`` tied to 1 and
the BIST enable guard), ``clock_gate``, ``synchronizer`` and ``reset_sync``.

Macros
------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - ports
   * - LB0 to LB3
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.5 x 219.8
     - port A reads, port B writes
   * - TB
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.6 x 219.8
     - port A reads, port B writes
   * - PT0 to PT3
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.8 x 191.3
     - one port, pixel reads and table accesses

The macro area is 4 x 150,650 + 88,480 + 4 x 45,300 = 0.872 mm2. In BIST, writes use port B
and reads port A of the two-port macros. The macro datasheet forbids any access in the cycle
before and after a change of ``BIST_EN``. The wrappers register the BIST enable and hold every
functional and BIST memory enable low in the cycle before, the cycle of and the cycle after
the change.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - domain
     - period
   * - ``clk``
     - pixel path, configuration, status, tables, BIST
     - 8.695 ns (115 MHz) base, 8.333 ns (120 MHz) after the ECO, 40 ns in test modes
   * - ``pclk``
     - APB interface and handshake
     - 20 ns (50 MHz), 40 ns in test modes, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both 25 MHz
   * - ``capture``
     - 1
     - 0
     - both 25 MHz

The only crossings are the APB handshake (request into ``clk``, acknowledge into
``pclk``, with the address, data and response held stable while they are sampled), the
core-ready flag into ``pclk``, and the two reset synchronizers. Each crossing is bounded in
the constraints by a maximum delay of 8 ns without clock latency.

Clock tree. ``clk`` enters at the south pin field and is balanced to the core's registers.
The 28 SRAM clock pins (the functional and BIST clocks of the nine macros) hang on an early
branch about 0.5 ns ahead of the register mean, which gives the SRAM read paths useful skew
and eases hold at the macro inputs. The port registers stay within 300 ps of the mean
arrival. Every buffer drives at most eight loads, the Liberty limit. ``pclk`` has its own
small tree. The tree is built in the base revision and is not changed by the ECO.

Floorplan
---------

The core is a 2:1 rectangle with the long side west to east, sized for 53% starting
utilization. Utilization is standard-cell area (with scan flops, before the clock tree) plus
macro area, over the core area. Trial synthesis at ``GRAD_PLANES`` = 4 gave 0.331 mm2 of
standard cells with scan flops, and the nine macros take 0.872 mm2, so the core is
(0.331 + 0.872) / 0.53 = 2.270 mm2. A 2:1 rectangle of that area is 2,131 x 1,065 um, which
the placement grid rounds to 2132.16 x 1065.96 um. With a margin of about 15 um on each
side for the power ring's clearance and the pins, the die is 2162.88 x 1096.20 um
(2.371 mm2). This outline was fixed at RTL freeze and does not grow. The plan's earlier
estimate of 0.62 mm2 of cells, from the 31,000 cells assumed before trial synthesis, would
have given a die about 20% larger. Synthesis gives about 17,000 logic cells, and the
specification's ceiling is 34,000.

.. code-block:: text

   north  | LB0            | LB1            |   logic   | PT0  | PT1  |
          |  read registers along the pin edges, facing south         |
   west   TB   input     plane C   plane M     classifier   pulse stage  east
   sr_*        control   window and gradients  and trap     output regs  vm_*
               column    plane Y   plane K     (center)
          |  read registers along the pin edges, facing north         |
   south  | LB3            | LB2            | APB, BIST | PT3  | PT2  |
                                             apb_* bist_* scan_* clk

The line buffers form the north and south rows, flush with the core edge, pins facing the
center. The cascade runs through the center column registers, so no path goes straight from
one macro to another. The tag buffer stands in the west band with its pins facing east,
next to the input register. The pulse tables sit at the east end, pins toward the pulse
stage and the output registers. The trap logic, which needs all four colorants of one
neighborhood, is at the center of the ring. Channels between macros are at least 45 um
and every macro has a 20 um placement halo.

The ``sr_`` pins are on the west edge in Metal3, between the tag buffer and the north-west
line buffer, and the ``vm_`` pins on the east edge in Metal3, between the pulse tables. The
other 187 pins lie in the south field between LB2 and PT3, with the APB and BIST logic just
north of it. The field is 156 um wide inside the halos, and the pins span 154 um of it
(x = 1452.96 to 1607.04 um). From west to east they come in four groups:

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - BIST
     - ``bist_en``, ``bist_sel``, ``bist_addr``, ``bist_we``, ``bist_re``, ``bist_wdata``, ``bist_rdata`` (80)
   * - scan and test controls
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (20)
   * - clocks and resets
     - ``rst_n``, ``clk``, ``presetn``, ``pclk`` (4)
   * - APB
     - ``apb_psel`` to ``apb_pslverr`` (83)

Within a group the pins alternate between Metal2 and Metal4 on the 0.48 um track grid, one
or two tracks apart, so that pins on the same layer are at least 0.96 um apart. The groups
are separated by 2.9 to 4.3 um. ``clk`` and ``pclk`` are both on Metal4 with 2.9 um (five
free tracks) to each neighbour, which leaves the chip top room for a shield wire on either
side. The floorplan check holds the spread, the track pitch, the clock clearance and the
group order.

Signals use Metal1 to Metal5. The power grid uses Metal1 follow-pin rails, horizontal Metal5
straps and vertical TopMetal1 straps. The block's supply pins are its TopMetal1 straps.
TopMetal2 belongs to the chip top and is never used. The Metal5 straps cross the SRAMs'
vertical Metal4 supply pins (``VDD``, ``VDDARRAY``, ``VSS``). No decap cells are used,
because they break the kit's M1.b rule; fill cells only.

The figure below is drawn by ``make placement-picture`` from the routed base database
(``6_final.odb``). Every standard cell is coloured by the top-level instance that holds it.
The clock tree, the repair buffers and the antenna diodes belong to no unit and are grey,
and fill cells, the power grid and the routing are left out. The nine macros are outlined
and carry their instance names. The pins are marked on the die edge in the colour of their
port group, and the south field is repeated five times larger below the die.

.. figure:: ../runs/layout_units.png
   :width: 100%
   :alt: Placement of the routed base, standard cells coloured by unit

   Placement of the routed base by unit

The input register of ``u_strip_input`` sits in the north-west corner right beside the
``sr_`` pins, while its column counter and prefetch address form a small cluster under LB1.
The gradient engines fill the middle of the ring in an order other than the sketch above
(plane C to the south-west, M to the north-west, Y to the north and K to the north-east), and
``u_neighborhood``, ``u_edge_classifier`` and ``u_trap_thin`` follow toward the east, where
``u_pulse_stage`` spreads through the band between the pulse tables to the ``vm_`` pins. The
APB registers and the handshake fill the gap between LB2 and PT3, the handshake nearest the
``apb_`` pins, and ``u_bist_mux`` runs down the west side of the gap above the ``bist_`` pins
and along the row north of the south line buffers. The band between the tag buffer and the
engines holds little besides line-buffer registers and tie cells along the macro pin edges,
so the logic is packed toward the centre of the core.

Power
-----

The plan estimated 110 mW (standard cells about 60 mW, SRAMs about 52 mW from the Liberty
read and write energies at 120 MHz). The bench's workload gives about 33 mW on the final
netlist. The specification's static IR-drop limit of 3% is 36 mV at 1.2 V, and it covers
the chip top's grid and package as well as the block. The block takes 1% (12 mV) of it
and leaves 2% to the top.

The chip top feeds the block from TopMetal2 straps running west to east, those of each net
at most 200 um apart, with TopVia2 wherever they cross a TopMetal1 strap of the same net.
Sign-off feeds the block's grid at exactly those crossings. At that feed the block's own
drop is under 0.1% of the supply, and fed only at the south strap ends it is under 0.3%.

Timing budgets
--------------

The specification's targets are at the slow corner (1.08 V, 125 C) with 5% OCV, with hold
also at the fast corner. Setup uncertainty is 250 ps on ``clk`` and 400 ps on ``pclk``, hold
uncertainty 50 ps.

.. list-table::
   :header-rows: 1

   * - path
     - 115 MHz
     - 120 MHz
     - 130 MHz
   * - line-buffer read (6.62 ns x 1.05) to its scan-flop register, after 0.25 ns uncertainty, 0.32 ns setup and 0.17 ns of clock-path OCV, before useful skew
     - 1.00 ns
     - 0.64 ns
     - 0.00 ns
   * - pulse-table read (6.31 ns x 1.05) through the mux to the output register, same terms
     - 1.33 ns
     - 0.97 ns
     - 0.33 ns
   * - ``sr_`` port to the input register (period minus 3.7 ns and uncertainty)
     - 4.75 ns
     - 4.38 ns
     - 3.74 ns
   * - output register to the ``vm_`` port (period minus 4.2 ns and uncertainty)
     - 4.25 ns
     - 3.88 ns
     - 3.24 ns

As a worked case, the line-buffer read at 120 MHz: 8.333 - 6.62 x 1.05 - 0.25 - 0.32 - 0.17
leaves 0.64 ns for the wire from the macro pin to its register. The early SRAM clock branch
adds about 0.5 ns to both read paths. For this reason the read registers and the phase and
override mux sit within about 100 um of the macro pins, since the clock-to-output grows with
load (6.42 ns at the pin's 64 fF limit at the slow corner). The logic paths are pipelined for
8.333 ns from the start, so the ECO can close 120 MHz by resizing and buffering alone.
At 130 MHz the line-buffer read has nothing left before useful skew, so it rests entirely
on the early SRAM clock branch.
Crossings are bounded by ``set_max_delay -ignore_clock_latency`` at one core period of the
revision (8 ns at 115 and 120 MHz, 7.692 ns at 130 MHz).

The strip-reader input is the interface that limits the core clock. The ``sr_`` pins sit on
the west edge at y = 771 to 835 um, and the input register (``pixel0``) is placed right
beside them, but the strip input's control registers (``read_address``, ``running``,
``line``) sit about 1 mm further east under LB1, next to the line buffers that they
address. A ``sr_valid`` edge therefore crosses about 900 um of buffered wire (about 1.0 ns
at the slow corner) and then eight gates of the control logic (about 1.9 ns) within the
3.74 ns that the 3.7 ns input budget leaves at 130 MHz. On the released 120 MHz database,
timed at 7.692 ns on sign-off's parasitics, this class failed by 0.565 ns over 25 endpoints
(TNS -8.57 ns), while register-to-register paths and outputs met. The ECO's second round
recovers it by taking out the hold gates that placement had put on the shared input nets
(0.59 ns each at the slow corner) and by sizing the repeaters of the control inputs. The
strip input then has 0.43 ns at 130 MHz, and the worst path of the revision is the
line-buffer read into ``line_data1`` with 0.17 ns (``runs/eco-130.rst`` gives the figures).
The control logic itself is unchanged.

An RTL revision would register the ``sr_`` inputs at the west edge, in a flop stage placed
beside the pins. The port budget would then cover only the pin-to-flop wire, while the
distribution to the control registers and the control logic would get a full core cycle.
This takes one of the two spare cycles of latency (11 of the 12 allowed) and would move the
limit from the strip-reader interface to the line-buffer read.

Late change
-----------

After RTL and netlist freeze, the base revision is rebuilt unchanged by make. The 120 MHz
ECO is a script in rounds on the routed base database that resizes, buffers and moves
standard cells only. Function, macros, pins, the power grid and the clock tree stay as
routed. Across all rounds at most 4% of the standard-cell instances change. Each round is
proved equivalent to the frozen RTL and signed off at 8.333 ns with every other limit
unchanged.

The 130 MHz speed grade is a further round on the routed 120 MHz round, signed off at
7.692 ns. Besides resizing and buffering, it removes delay gates that an earlier hold repair
left on shared input nets. The 4% allowance counts the changes of both rounds against the
base, and the frozen check still compares against the base.

Verification figures
--------------------

The testbench's workload run prints ``FIGURE pixel_rate_permille``, the output pixels per
1000 cycles from a strip's first to its last output with input at full rate. Every run
prints ``FIGURE latency_cycles``, the largest latency seen. The specification's limits are
at least 990 per 1000 and at most 12 cycles.
