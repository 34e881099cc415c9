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
configured; a strip ends when the next one starts. A strip of fewer than five lines gives
no output, and its strip start, completed lines and any line-length error are counted. The first two and last two lines are the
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
latency and the interface are the same for every value. The locked testbench's twelve runs
pass on the RTL at 3 and at 2 as at 4, with 992 pixels per 1,000 cycles and a latency of 10
cycles in every run (``make grad-planes``, run in CI on a copy of the top RTL with the
parameter's default changed).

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

The pulse tables, line buffers and tag buffer are undefined after any assertion of
``rst_n``, because an asynchronous reset in mid-traffic can disturb the SRAM's enables
inside their setup window. Software must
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

The single-port derivative replaces the line buffers and the tag buffer with single-port
macros that hold two columns per word, as described in `Single-port derivative`_.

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

The technology LEF limits the cumulative metal area over gate area of a net to 200. An SRAM
input's own wire inside the macro takes up to 82.4 of that (the macros' ANTENNAMAXAREACAR), and
a driver inside an SRAM joins the block's wiring only at its pin, where OpenROAD's antenna
check sees neither. So every SRAM input that logic or the clock tree drives, and every
standard-cell input that an SRAM output drives, has an ``sg13g2_antennanp`` of its own at the
nearest free site, beyond the 20 um halo for the SRAM pins (``flow/macro_diodes.tcl``, before
global routing so that the repairs see their load, and again for the pins that a repair
moves to a new net, at global route and in each ECO round). An SRAM input
held by a tie cell has that cell within 100 um as its driver and no diode. The router adds
diodes where its own check finds a net over the ratio. The layout stream of every level and
revision passes a strict copy of the kit's antenna deck, which counts a driver or diode only
from the metal that joins it and reads the SRAMs' own wiring (``make check-antenna``).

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
and leaves 2% to the top; sign-off holds the block's drop at 1%.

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

Single-port derivative
----------------------

The base spends 0.872 mm2 of its 1.203 mm2 of cells and macros on SRAM, and 0.603 mm2 of
that on the four two-port line buffers. The single-port derivative keeps the function, the
ports, the clocks, the port budgets, the 10-cycle latency and the BIST interface of the
base, and moves the line buffers and the tag buffer to single-port macros that hold two
columns in one word. Each buffer then makes one access per pixel instead of two, and the die
shrinks by about a fifth. The derivative is a level of its own, ``edge_smoother_single_port``,
built with the ``sp-`` make targets (``make sp-synth``, ``make sp-floorplan`` and so on).
Its sign-off target is 115 MHz under the same limits as the base. Its design file lists its
own ``line_buffers`` module, with the base's name and ports, and the ``sram_pair`` wrapper
in place of the base's two-port wrapper. Every other unit is the base's. The base, 120 MHz
and 130 MHz revisions do not change, and their databases must rebuild byte for byte.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - area (mm2)
     - clock to ``A_DOUT``, slow
   * - LB0 to LB3
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 0.0932 each
     - 5.22 ns
   * - TB
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 0.0495
     - about 5.2 ns
   * - PT0 to PT3
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist`` (unchanged)
     - 236.80 x 191.34
     - 0.0453 each
     - 6.31 ns

The clock-to-output times are the Liberty entries at 0.107 ns clock slew and 10 fF, the
point that the base's budget uses (6.62 ns for the two-port 512x32). The single-port read is
therefore 1.4 ns faster than the two-port one. The macro area is
4 x 93,181 + 49,488 + 4 x 45,309 = 603,448 um2, or 0.603 mm2 against the base's 0.872 mm2.

Two columns in one word
~~~~~~~~~~~~~~~~~~~~~~~

Word k of a line buffer holds columns 2k and 2k+1 of one line, interleaved bit by bit.
Bit i of column 2k is stored in bit 2i and bit i of column 2k+1 in bit 2i+1. For example,
the C level of column 100 sits in the even bits 0 to 14 of word 50, and the C level of
column 101 in the odd bits 1 to 15. The tag buffer's word k holds the two 16-bit tag words
of columns 2k and 2k+1 in the same way.

We interleave because of the read path. A 2:1 half select picks one column from the word
before the E1 register, so each output bit joins two ``A_DOUT`` pins. The macro's
``A_DOUT[i]`` pins lie 11.24 um apart in index order, so with interleaving the two pins of a
select are neighbours, and each select and its E1 register sit at the pin pair. With column
2k on bits 31:0 and column 2k+1 on bits 63:32, the pins of a select would be 414.5 um apart.
A register beside one pin would then load the far pin with about 74 fF, over the pin's
64 fF limit, and the read would slow to 5.28 ns.

Access schedule
~~~~~~~~~~~~~~~

The base's stage table holds. A pixel is accepted at edge 0, its buffered words reach the
E1 registers at edge 1, the column register takes the column at edge 2, and the macros
sample the cascade write at edge 3. Only the way the words are read and written changes.

In a running line every buffer reads each word once and writes it once for every two
columns. Word k is read at the edge after column 2k-1 is accepted, with ``valid0`` and
``column0[0]`` set and the path enabled. The read address is then ``read_address[8:1]``,
which already holds column 2k. At full rate this is the edge that accepts column 2k, as in
the base. With a gap before column 2k, it is earlier. The E1 registers take column 2k from
the even bits at the edge after column 2k is accepted, and column 2k+1 from the odd bits at
the edge after column 2k+1 is accepted. The select follows ``column0[0]`` of the column
being captured. Between the two captures the macro makes no other read, and a write with
``A_REN`` low leaves ``A_DOUT`` unchanged, so the word stays on the pins for its second
column. The read of word k+1 is issued at the same edge that captures column 2k+1, and the
E1 registers sample the old output. Two odd columns are never accepted on consecutive edges,
so two reads are at least two edges apart. At the end of a line, column 511 leaves
``read_address`` at 0, so word 0 of the next line is read at the edge after column 511.
Unlike the base, the buffers are not read again while the input waits.

The cascade write of an even column goes into the half register of each buffer, and the
next odd column completes the word, which is written with both halves. A read always has
priority. A write that meets a read goes into the holding register and is written at the
next edge, which never has a read. At full rate every completed word meets the read of the
word two ahead, so each word waits one edge in the holding register.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - contents
   * - half register
     - 32 per line buffer, 16 for the tag buffer
     - even column waiting for its odd partner
   * - ``half_word``, ``half_valid``
     - 8, 1
     - word of the waiting column, and whether one waits
   * - holding register
     - 64 per line buffer, 32 for the tag buffer
     - word or lone column that met a read
   * - ``hold_word``, ``hold_halves``, ``hold_valid``
     - 8, 2, 1
     - its word, the halves to write, and whether one waits
   * - ``bist_half``
     - 1
     - ``bist_address[0]`` of the BIST read in progress, for the half select

The word, halves and flags are shared by the five macros, because the schedule is the same
for all of them. Trial synthesis (``make sp-synth``) gives 661 flops in ``line_buffers``:
144 in the half registers, 288 in the holding registers, 144 in the E1 registers, 49 for the
input pixel stage beside them, 21 for the words, halves and flags above, and 15 for the BIST
enable stages of the five wrappers.

The tables below are taken from a simulation trace of the RTL and hold for every buffer.
Edge 0 is the edge that accepts the first column shown. The E1 column gives the column
captured and the half of the word it comes from. The column headed "write at the port" is
the column register's cascade write that the macros sample at that edge, and "write issued"
is the macro write actually made. The holding register is shown after the edge.

At full rate, from column 100 on:

.. list-table::
   :header-rows: 1

   * - edge
     - accepted
     - read issued
     - E1 capture
     - write at the port
     - write issued
     - holding register
   * - 0
     - 100
     - word 50
     - 99, odd half of word 49
     - 97 completes word 48
     - none, the read has priority
     - word 48
   * - 1
     - 101
     -
     - 100, even half of word 50
     - 98 into the half register
     - word 48 from the holding register
     - empty
   * - 2
     - 102
     - word 51
     - 101, odd half of word 50
     - 99 completes word 49
     - none
     - word 49
   * - 3
     - 103
     -
     - 102, even half of word 51
     - 100 into the half register
     - word 49 from the holding register
     - empty
   * - 4
     - 104
     - word 52
     - 103, odd half of word 51
     - 101 completes word 50
     - none
     - word 50
   * - 5
     - 105
     -
     - 104, even half of word 52
     - 102 into the half register
     - word 50 from the holding register
     - empty

With gaps, column 99 is accepted at edge 0, then two idle cycles, columns 100 to 102 at
edges 3 to 5, one idle cycle, and column 103 at edge 7. Word 50 is read at edge 1, two edges
before column 100 arrives, and stays on the pins through the writes at edges 2 and 3 until
both of its columns are captured. Words that meet no read are written at once. Edge 9 is
free, so column 102, which waits for its partner, is flushed into the even half of word 51
there, and column 103 follows alone into the odd half at edge 10.

.. list-table::
   :header-rows: 1

   * - edge
     - accepted
     - read issued
     - E1 capture
     - write at the port
     - write issued
     - holding register
   * - 0
     - 99
     -
     - 98, even half of word 49
     - 96 into the half register
     - word 47 from the holding register
     - empty
   * - 1
     -
     - word 50
     - 99, odd half of word 49
     - 97 completes word 48
     - none, the read has priority
     - word 48
   * - 2
     -
     -
     -
     - 98 into the half register
     - word 48 from the holding register
     - empty
   * - 3
     - 100
     -
     -
     - 99 completes word 49
     - word 49
     - empty
   * - 4
     - 101
     -
     - 100, even half of word 50
     -
     -
     - empty
   * - 5
     - 102
     - word 51
     - 101, odd half of word 50
     -
     -
     - empty
   * - 6
     -
     -
     - 102, even half of word 51
     - 100 into the half register
     -
     - empty
   * - 7
     - 103
     -
     -
     - 101 completes word 50
     - word 50
     - empty
   * - 8
     -
     - word 52
     - 103, odd half of word 51
     - 102 into the half register
     -
     - empty
   * - 9
     -
     -
     -
     -
     - word 51, even half, flush
     - empty
   * - 10
     -
     -
     -
     - 103 alone
     - word 51, odd half
     - empty

The next table runs across a line end at full rate, from column 510 of one line to column 4
of the next. Word 0 is read at edge 2, right after column 511, while the last word of the
line still waits to be written. The two never share an edge, and they address different
words.

.. list-table::
   :header-rows: 1

   * - edge
     - accepted
     - read issued
     - E1 capture
     - write at the port
     - write issued
     - holding register
   * - 0
     - 510
     - word 255
     - 509, odd half of word 254
     - 507 completes word 253
     - none, the read has priority
     - word 253
   * - 1
     - 511
     -
     - 510, even half of word 255
     - 508 into the half register
     - word 253 from the holding register
     - empty
   * - 2
     - 0
     - word 0
     - 511, odd half of word 255
     - 509 completes word 254
     - none
     - word 254
   * - 3
     - 1
     -
     - 0, even half of word 0
     - 510 into the half register
     - word 254 from the holding register
     - empty
   * - 4
     - 2
     - word 1
     - 1, odd half of word 0
     - 511 completes word 255
     - none
     - word 255
   * - 5
     - 3
     -
     - 2, even half of word 1
     - 0 into the half register
     - word 255 from the holding register
     - empty
   * - 6
     - 4
     - word 2
     - 3, odd half of word 1
     - 1 completes word 0
     - none
     - word 0

Why one holding register is enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word enters the holding register only at an edge that has a read, and reads are at least
two edges apart, so the held word is written at the next edge. A write arriving at that edge
takes the register as the old word leaves. The register can therefore overflow only when
three writes fall on three consecutive edges, with reads on the first and the last. In a
running line only odd columns write, at least two edges apart. Only the lone writes of even
columns described below could close the gaps, and their rules keep them from doing so.

``make schedule-check``, run in CI, models the schedule edge by edge for every sequence of
per-edge inputs (next column, gap, strip start) of up to 12 edges, after an even and after
an odd column. All 1,594,320 sequences pass. If a replaced column is still written, 40,206
of them fail, and if word 0 is read after every strip start, 325,496 fail. The RTL states
the rules as assertions, which hold in the 11 runs of the derivative's own testbench.

The schedule does not wait for the BIST guard cycles. As in the base, the pixel path must be
idle around a change of ``bist_en``, and the wrappers hold every memory enable low in the
guard cycles. The last flush comes four edges after the last accepted column, well before
the path reports idle. We first gated the schedule with the wrappers' ready signal, which put
the BIST request, the five guards and the shared schedule in series ahead of every
``A_MEN``, and that path missed setup by 0.16 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - assertion
     - module
     - fails when
   * - ``hold_not_overwritten``
     - ``line_buffers``
     - a word enters the holding register while it holds one that is not written at that edge
   * - ``half_not_overwritten``
     - ``line_buffers``
     - an even column of another word enters the half register while the waiting column is not written at that edge
   * - ``flush_never_held``
     - ``line_buffers``
     - a flush is not issued to the macros at its own edge
   * - ``read_not_refused``, ``write_not_refused``
     - ``line_buffers``
     - a read or write is due while a macro is in BIST or in a guard cycle
   * - ``access_when_ready``
     - ``sram_pair``
     - a functional read or write is made while the macro is in BIST or in a guard cycle
   * - ``read_or_write``
     - ``sram_pair``
     - a read and a write are made at one edge
   * - ``bist_change_quiet``, ``bist_change_quiet_after``
     - ``sram_pair``
     - any memory enable is set in the cycle before, of or after a change of ``BIST_EN``

Lone columns and strip starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An even column waits in the half register until its odd partner completes the word. If the
partner does not come next, one of three rules applies, and the column is never paired with
a column of another line or strip. At the first edge with no write at the port, no read and an
empty holding register, the column is flushed (``flush``), that is,
written alone under the even mask (``5555...``). The flush takes only an edge that is free
anyway, so it never meets a read or a held word. If an even column of another word reaches
the port before such an edge, the waiting column is written alone at that edge
(``write_alone``) and the new column takes its place. An even column of the same word
replaces it without a write, because it overwrites that half anyway. An odd column whose
partner was flushed is written alone under the odd mask (``AAAA...``), as at edge 10 of the
gaps table. When the input stops after an even column, the column is flushed at the fourth
edge after its acceptance, so a disable or a core reset after that finds it written. A core
reset before then clears it together with the columns still in the pipeline.

The next table shows the strip start after an even column that the design review found. The
old strip accepts columns 98, 99 and 100, and a new strip starts at edge 3. Column 100
reaches the half register at edge 5, and new column 0 reaches the port at edge 6, before any
free edge, so column 100 is written alone into the even half of word 50 there. New columns 0
and 1 then form word 0.

.. list-table::
   :header-rows: 1

   * - edge
     - accepted
     - read issued
     - E1 capture
     - write at the port
     - write issued
     - holding register
   * - 0
     - 98
     - word 49
     - 97, odd half of word 48
     - 95 completes word 47
     - none, the read has priority
     - word 47
   * - 1
     - 99
     -
     - 98, even half of word 49
     - 96 into the half register
     - word 47 from the holding register
     - empty
   * - 2
     - 100
     - word 50
     - 99, odd half of word 49
     - 97 completes word 48
     - none
     - word 48
   * - 3
     - 0, strip start
     -
     - 100, even half of word 50
     - 98 into the half register
     - word 48 from the holding register
     - empty
   * - 4
     - 1
     -
     - 0, even half of word 50, undefined
     - 99 completes word 49
     - word 49
     - empty
   * - 5
     - 2
     - word 1
     - 1, odd half of word 50, undefined
     - 100 into the half register
     -
     - empty
   * - 6
     - 3
     -
     - 2, even half of word 1
     - 0 into the half register, 100 goes out alone
     - word 50, even half, write alone
     - empty
   * - 7
     - 4
     - word 2
     - 3, odd half of word 1
     - 1 completes word 0
     - none
     - word 0

When two strip starts follow column 100 directly, column 100 is still written alone at edge
6, but that edge now has the read of word 1, so word 50 waits in the holding register. At
edge 7 the second strip's column 0 replaces the first strip's column 0 without a write while
word 50 leaves the register, and at edge 8 word 0 meets the read of word 2 and waits one
edge. Writing the replaced column as well would put writes on edges 6 to 8, with reads on
the first and the last, and overrun the holding register.

No word is read for columns 0 and 1 of the first line of a strip, because the first read
after a strip start follows column 1. Their E1 words are halves of the word that the macro
read last (word 50 of the old strip in the table), and so are undefined. The base reads
column 1 there from its own word, so the derivative leaves one more context word per buffer
undefined at a strip start. A read of word 0 after each strip start would overflow the one
holding register, and a second holding register for each macro, about 290 flops in all,
would push the die past the specification's limit of 1,950,000 um2, because the outline
follows the cell area at 53%. Like the base's undefined words, these feed only context lines
of the new strip, which give no output, and so does a word that line 0 reads before the old
strip's last write to it (after an old strip that ended at column 2 or 3, for example). From
column 2 on, each read addresses the right word, and every later line reads exactly the
words that the base reads. The outputs are unchanged, and the locked testbench's 12 runs
pass on the derivative with the base's figures.

The schedule relies on the macro keeping ``A_DOUT`` through a write with ``A_REN`` low. The
kit's model does so and the datasheet shows no output change for a write, but it does not
state the hold in words.

BIST view
~~~~~~~~~

At the ports, BIST sees the base's memories. Each line buffer appears as a 512x32 memory and
the tag buffer as a 512x16 one, with ``bist_sel`` as in the base. The access maps onto the
macro as follows.

.. list-table::
   :header-rows: 1

   * - access
     - line buffer (256x64)
     - tag buffer (256x32)
   * - word
     - ``bist_addr[8:1]``
     - ``bist_addr[8:1]``
   * - half
     - ``bist_addr[0]``, 0 even bits, 1 odd bits
     - same
   * - write data
     - ``bist_wdata[31:0]`` on both halves
     - ``bist_wdata[15:0]`` on both halves
   * - write mask
     - ``5555_5555_5555_5555`` (even) or ``AAAA_AAAA_AAAA_AAAA`` (odd)
     - ``5555_5555`` or ``AAAA_AAAA``
   * - read data
     - the selected half, 32 bits
     - the selected half, zero-extended to 32 bits

A write therefore changes only its own half of the word. For example, a write to LB0 at
address 101 lands on the odd bits of word 50 and leaves column 100's bits alone. For a read,
``bist_address[0]`` is registered as ``bist_half`` at the edge where the macro samples the
read, and the E1 register takes that half at the next edge. The word leaves on
``bist_rdata`` three cycles after the edge that sampled ``bist_re``, exactly as the interface
specification's section "BIST" states for the base. The guard cycles around a change of
``bist_en`` are the base's.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan run (``make sp-floorplan``, commit 0c9fc3a) measures 369,555 um2 of standard
cells with scan flops and 603,448 um2 of macros. At 53%, the core needs
(369,555 + 603,448) / 0.53 = 1,835,855 um2. A 2:1 rectangle of that area is 958.1 um high, which rounds up to 254 rows of
3.78 um, or 960.12 um. Twice that on the 0.48 um grid is 1920.48 um. With the base's margins
of 15.36 um west and east and 15.12 um south and north, the die is 1951.20 x 990.36 um
(1,932,390 um2), under the specification's 1,950,000 um2 and 18% below the base's 2.371 mm2.
The plan's estimate was 0.35 mm2 of cells and a 1.88 mm2 die. Trial synthesis (``make
sp-synth``) gives 17,377 logic cells (the base has 16,328) and 3,713 flops. The line-buffer
unit grows from 315 to 1,344 cells for the half, holding and select logic.

.. code-block:: text

   north  | LB0 (R0)                   | LB1 (R0)                   |
          |   read registers along the pin edges, facing south      |
   west   TB                                               | PT0  | PT1  |
   sr_*   (R90)  input     window and         classifier   |    pulse    |  vm_*
                 control   gradients          and trap     |    stage    |  east
                                                           | PT3  | PT2  |
          |   read registers along the pin edges, facing north      |
   south  | LB3 (MX)                   | LB2 (MX)                   | APB, BIST  |
                                                                     apb_* bist_* scan_* clk

The line-buffer rows are the base's. LB0 and LB1 form the north row in R0, flush with the
core's north edge, and LB3 and LB2 the south row in MX, flush with the south edge, all with
their pins facing the center. The rows start at the core's west edge and have one channel
of 45.44 um between the macros (45.12 um snapped up to the 0.48 um grid), so they end at
x = 1629.76 um in die coordinates, 306 um short of the core's east edge.

The thin macros leave a band of 722.56 um between the rows (960.12 - 2 x 118.78 um), and the
pulse tables go into its east end as a 2x2 block, from x = 1416.48 to 1935.52 um, flush with
the core's east edge and with a 45.44 um channel between the two columns. The two table rows
take 2 x 191.34 um of the band's height, and the remaining 339.88 um is split equally into
the channel to the north row, the gap between the tables and the channel to the south row,
113.3 um each. The north pair (PT0, PT1) is in R0 and faces south, and the south pair (PT3,
PT2) in MX faces north, so all four tables face the gap, where the pulse stage and the
output registers sit beside the ``vm_`` pins, as between the tables of the base. A column of
four tables along the east edge would also fit the 306 um, but its outer tables would sit
far from the ``vm_`` pins and it would take the south-east corner that the pin field needs.
The channels above and below the block keep rows for the line buffers' read registers.

The tag buffer stands in R90 at the west edge, centered between the rows, with its pin edge
turned east toward the input register and the window. The ``sr_`` pins are on the west edge
between the tag buffer and LB0, and the ``vm_`` pins on the east edge in the gap of the table
block. The south pin field lies east of LB2 and its halo, with room for the APB and BIST
logic north of it, below the table block. Its 187 pins span 263 um (x = 1651.20 to
1914.24 um) instead of the base's 154 um, with the base's group order and slot rules,
including the clearance of ``clk`` and ``pclk``. The macros are placed by name pattern and
the pin windows follow from the macro positions, so the same pin script serves both levels.

.. image:: ../runs/single_port_layout_units.png
   :width: 100%

The picture shows the routed derivative's standard cells coloured by unit
(``make sp-placement-picture``).

The derivative's five single-port buffers have two clock pins each (``A_CLK`` and
``A_BIST_CLK``), so 18 SRAM clock pins hang on the early branch instead of the base's 28.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's ``clk`` drives 3,635 registers, 3,342 of them behind 61 clock gates, and 18
SRAM clock pins. Its pin is at x = 1794.24 um on the south edge, near the east end, while the
register mass lies around x = 1000 um, y = 450 um, with line-buffer rows along the north and
south macros, the strip input at the west edge and the APB registers in the south-east. The
levels from the pin down to the clock gates are planned and placed by ``flow/cts_single_port.tcl``
from the pin and the placed registers. The tree builder makes only what lies below them.

Plan
^^^^

- **Trunk.** A buf_16 beside the pin (``clock_trunk``) drives one net to the branch buffers.
  The route to the west branch is about 1.7 mm, the longest of the tree.
- **Distribution.** The sinks of ``clk`` are the 61 clock-gate pins and the ungated registers.
  The ungated registers are grouped by k-means into groups of at most 64, each behind a buf_8
  root (``clock_ungated_N``), so that they count as one more sink. The sinks are grouped into
  taps of at most eight (buf_8, ``clock_tap_N``), and the taps into branches of at most eight
  (buf_16, ``clock_branch_N``), each buffer at the centroid of what it drives. On the placed
  design this gives six ungated roots, 11 taps and two branches, so a clock gate is four
  levels from the pin: the trunk, a branch, a tap and the gate.
- **Subtrees and leaves.** The builder builds each gated net and each ungated root's net,
  with buf_8 levels and buf_4 leaves that drive at most eight register clock pins within
  60 um (the Liberty fanout limit), and no dummy loads. Its trees are two to five levels deep.
  A domain whose mean arrival is more than 50 ps ahead of the register-weighted 90th
  percentile of the domains gets buf_4 cells ahead of its gate or root, one for each 120 ps it
  lacks.
- **SRAM branch.** A second buf_16 beside the pin (``sram_clock_root``), fed from the port,
  drives three leaf buf_16, each at the centroid of up to eight SRAM clock pins. The SRAM pins
  are thus two levels from the pin and the registers eight to ten, which keeps the lead of
  more than 1.05 ns that the SRAM inputs' hold needs at the slow corner.
- **Layers and rule.** Every clock net that drives no register (trunk, branches, taps and the
  builder's upper levels) is routed on Metal4 and Metal5. The global router applies the clock
  layer range only to such nets, and the leaf nets stay on Metal2 and Metal3 with the
  signals. The trunk, branch, tap and SRAM nets carry the rule ``clock_trunk``, 0.40 um wide
  with 0.42 um spacing on Metal4 and Metal5. The kit asks for 0.24 um beside wires of 0.39 um
  and more, so the rule is legal, and it halves the resistance to 0.257 ohm/um (0.103 ohm per
  square).
- **Buffer and repeater spacing.** With 0.09 fF/um of wire (the technology LEF's area and edge
  capacitance, without coupling), a buf_16 chain reaches 150 ps of slew after 2.3 mm at the
  slow corner and 2.6 mm at typical, and its delay per millimetre is least at 2.4 mm at slow
  (127 ps/mm). A buf_8 reaches 150 ps after 1.6 mm at slow. No planned net is longer than
  2.0 mm (the SRAM root's), so the trunk needs no repeater, and the taps' nets of at most
  0.75 mm suit a buf_8.

The insertion expected on the deepest domain without padding, from the kit's Liberty and
these wires (``scripts/clock_plan.py flow/clock_plan_single_port.json``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wire (um)
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk`` port with the buf_4 driving cell
     - 30
     - 0.141
     - 0.091
     - 0.064
   * - Trunk buf_16 to the west branch
     - 1,700
     - 0.224
     - 0.160
     - 0.124
   * - Branch buf_16 to five taps
     - 5 x 350
     - 0.199
     - 0.134
     - 0.094
   * - Tap buf_8 to seven clock gates
     - 7 x 100
     - 0.187
     - 0.118
     - 0.077
   * - Clock gate to its subtree
     - 20
     - 0.192
     - 0.123
     - 0.081
   * - Two buf_8 levels
     - 6 x 80, 8 x 40
     - 0.337
     - 0.212
     - 0.139
   * - buf_4 leaf to eight registers
     - 8 x 15
     - 0.178
     - 0.113
     - 0.075
   * - **Insertion**
     -
     - **1.460**
     - **0.951**
     - **0.655**

The model lumps each wire's capacitance at its driver and adds the wire's Elmore delay, so
it errs slow on long wires. It leaves out the balancing cells and deeper subtrees of the
domains spread across the die, which set the mean arrival after balancing.

Hold at its cause
^^^^^^^^^^^^^^^^^

Once the tree is built, ``flow/scan_leaf_order.tcl`` stitches the scan chains again, so that
neighbours on a chain share a leaf buffer, or else a gate domain. Such a pair sees no skew
and no derate between its clock paths, so the scan shift paths, which have no logic, keep
their natural hold slack. The nine chains keep their ports, their clocks and their lengths
(454 or 455 flops on ``clk``, 78 on ``pclk``), and a synchronizer's first stage stays directly
ahead of its second. The placement-stage stitching is kept for the placed database's scan
check, and the routed database is checked against the new chain report
(``reports/scan_chains_leaf.txt``).

Hold is repaired once, at global route with the base's 0.1 ns margin, and not at the
clock-tree stage. The routed database then goes through a hold round (``make sp-gds`` runs
it): sign-off's own extraction of the routed layout, then ``eco/round1.tcl`` at 8.695 ns,
which mends every path under 30 ps, in the way the ECO rounds do. The clock-tree stage also
adds a buf_4 beside each pulse-table output whose net loads the pin with more than half its
64 fF limit, and a delay cell on ``rst_n`` at the core reset synchronizer, whose release is
timed for removal in the test modes and is bounded only by the 8 ns maximum delay.

Release 1.3 built the derivative's tree with the builder alone, from the port down (19
levels and 2.59 ns of insertion at the slow corner), and release 1.2 with the base's buf_16
throughout, which spent 11.2 of its 24.3 mW on the clock. With the planned tree the
derivative's registers arrive on average 1.63 ns after the pin at the slow corner, within 0.28 ns of
one another, behind 214 hold delay cells, and it draws 19.2 mW on the workload at the
typical corner, 6.3 mW of it clock (sign-off of release 1.4). The measured figures, set
against this plan, are in the record of the clock trunk.

.. image:: ../runs/single_port_layout_clock_tree.png
   :width: 100%

The picture shows the routed derivative's ``clk`` tree by level from the pin, cells as
markers and each net as lines from its driver (``make sp-clock-picture``).

Timing budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's budgets are at 115 MHz, with the base's uncertainty, setup and OCV terms.

.. list-table::
   :header-rows: 1

   * - path
     - derivative
     - base
   * - line-buffer read (5.22 ns x 1.05, base 6.62 ns x 1.05) through the half select to its scan-flop register, after 0.25 ns uncertainty, 0.32 ns setup and 0.17 ns of clock-path OCV, before useful skew
     - 2.47 ns
     - 1.00 ns
   * - pulse-table read (6.31 ns x 1.05) through the mux to the output register, same terms
     - 1.33 ns
     - 1.33 ns
   * - ``sr_`` port to the input register
     - 4.75 ns
     - 4.75 ns
   * - output register to the ``vm_`` port
     - 4.25 ns
     - 4.25 ns

As a worked case, 8.695 - 5.22 x 1.05 - 0.25 - 0.32 - 0.17 = 2.47 ns is left for the half
select and the wire from the pin pair to the E1 register. The two-port read of the base
leaves 1.00 ns for the wire alone. The tag buffer's read, at about 5.2 ns, leaves about the
same 2.5 ns. The line-buffer read, which limits the base's faster revisions, thus gains
margin even with the select in its path. The E1 registers still sit beside the macro pins,
because the clock-to-output grows with load.

Placement (``make sp-place``) at the slow corner with ideal clocks gives a worst setup slack
of +1.017 ns at 8.695 ns. Timed at 8.333 ns for comparison with the base's 120 MHz budgets,
the line-buffer read has 1.704 ns of slack and the pulse-table read 0.735 ns. The routed
figures are in the record of the derivative's runs.
