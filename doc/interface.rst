Edge smoother interface
=======================

This is what is seen at the ports and registers of ``edge_smoother``, complete enough to
verify the block from. The function behind it (window, gradients, classes, trapping,
thinning, pulse tables) is in the specification (``doc/specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 115 MHz base, 120 MHz after the ECO
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``sr_valid``
     - in
     - 1
     - ``clk``
     - west
     - input pixel valid
   * - ``sr_data``
     - in
     - 36
     - ``clk``
     - west
     - C, M, Y, K levels from bit 0, tag in 35:32
   * - ``sr_sol``
     - in
     - 1
     - ``clk``
     - west
     - first pixel of a line
   * - ``sr_sos``
     - in
     - 1
     - ``clk``
     - west
     - first pixel of a strip, with ``sr_sol``
   * - ``vm_valid``
     - out
     - 1
     - ``clk``
     - east
     - output pixel valid
   * - ``vm_data``
     - out
     - 40
     - ``clk``
     - east
     - ``{phase[1:0], width[7:0]}`` per colorant, C from bit 0
   * - ``vm_sol``
     - out
     - 1
     - ``clk``
     - east
     - first output pixel of a line (x = 2)
   * - ``vm_sos``
     - out
     - 1
     - ``clk``
     - east
     - first output pixel of a strip (2, 2)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - south
     - APB control
   * - ``apb_paddr``
     - in
     - 14
     - ``pclk``
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - south
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - transfer failed, no effect
   * - ``bist_en``
     - in
     - 1
     - ``clk``
     - south
     - SRAM BIST mode
   * - ``bist_sel``
     - in
     - 4
     - ``clk``
     - south
     - macro select
   * - ``bist_addr``
     - in
     - 9
     - ``clk``
     - south
     - word address
   * - ``bist_wdata``
     - in
     - 32
     - ``clk``
     - south
     - write data, bits 15:0 for 16-bit macros
   * - ``bist_we``, ``bist_re``
     - in
     - 1 each
     - ``clk``
     - south
     - write, read
   * - ``bist_rdata``
     - out
     - 32
     - ``clk``
     - south
     - read data
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - south
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 9
     - ``clk``, chain 8 ``pclk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - ``clk``, chain 8 ``pclk``
     - south
     - scan chain outputs

Port timing counts from the mean clock arrival at the block's registers: the ``sr_`` inputs
arrive 3.7 ns after it, the ``vm_`` outputs must be stable 4.2 ns before the next, and the
``apb_``, ``bist_`` and ``scan_`` ports have 9 ns, 4 ns and 16 ns in and out. In test modes
every port has 16 ns. The chip top drives every input with the strength of ``sg13g2_buf_4``
and loads every output with 20 fF.

Pixel streams
-------------

A pixel is accepted at a rising ``clk`` edge where ``sr_valid`` is high and the stream
control of the specification accepts it. Output pixel (x, y) appears with ``vm_valid``
exactly 10 cycles after input pixel (x+2, y+2) was accepted. ``vm_sol`` and ``vm_sos`` are
high only with ``vm_valid``. While ``vm_valid`` is low, ``vm_data`` holds the previous
output pixel (0 after a core reset).

Registers
---------

All registers are 32 bits wide and in the core domain. Unused bits read as 0 and are ignored
on write. An address not listed here ends with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value 0 everywhere)
   * - 0x0000
     - CTRL
     - RW, always
     - 0 ``enable``
   * - 0x0004
     - CONFIG
     - RW, guarded write
     - 0 ``smooth_enable``, 1 ``trap_enable``, 2 ``thin_enable``
   * - 0x0008
     - EDGE
     - RW, guarded write
     - 7:0 ``edge_threshold``, 15:8 ``contrast_threshold``
   * - 0x000C
     - TRAP
     - RW, guarded write
     - 7:0 ``trap_low``, 15:8 ``trap_high``
   * - 0x0010
     - THIN
     - RW, guarded write
     - 7:0 ``thin_amount``
   * - 0x0014
     - OVERRIDE
     - RW, guarded write
     - 7:0 ``override_width``, 9:8 ``override_phase``, 19:16 ``override_tag``, 31 ``override_enable``
   * - 0x0020
     - STATUS
     - RO
     - 0 ``enable``, 1 ``running`` (stream control in RUN), 2 ``busy`` (a valid bit v0 to v10 set at the previous ``clk`` edge, so it follows ``running`` one cycle late at a strip start), 3 ``bist_active``
   * - 0x0024
     - STRIPS
     - RO, guarded clear
     - 15:0 strips started
   * - 0x0028
     - LINES
     - RO, guarded clear
     - 15:0 lines completed
   * - 0x002C
     - DROPPED
     - RO, guarded clear
     - 31:0 dropped pixels
   * - 0x0030
     - LINE_ERRORS
     - RO, guarded clear
     - 15:0 line-length errors
   * - 0x0034
     - PARAMS
     - RO
     - 3:0 ``GRAD_PLANES``
   * - 0x2000 to 0x3FFC
     - tables
     - RW, guarded
     - 15:0 table word; table ``paddr[12:11]`` (0 C, 1 M, 2 Y, 3 K), word ``paddr[10:2]``

The counters wrap. A guarded clear is a write of any value to a counter, which sets it to 0.
A clear in the same cycle as a counted event leaves the counter at 1, so no event is lost.
A table word is written from ``apb_pwdata[15:0]`` and read as ``{16'b0, word}``. Table
contents are undefined after a core reset.

Outcome of an access
--------------------

The core decides every outcome. "Allowed" below means that at the moment the core decides,
``enable`` is 0, the pixel path is idle (no valid bit v0 to v10 set) and BIST is not
active (``bist_en`` as last sampled, the internal BIST state and its guard cycles are all
clear).

.. list-table::
   :header-rows: 1

   * - access
     - completes when
     - otherwise
   * - read of CTRL, CONFIG, EDGE, TRAP, THIN, OVERRIDE, STATUS, counters, PARAMS
     - always
     -
   * - write of CTRL
     - always
     -
   * - write of CONFIG, EDGE, TRAP, THIN, OVERRIDE; write (clear) of a counter
     - allowed
     - ``apb_pslverr``, no effect
   * - write of STATUS or PARAMS
     - never
     - ``apb_pslverr``, no effect
   * - table read or write
     - allowed
     - ``apb_pslverr``, no effect
   * - any other address
     - never
     - ``apb_pslverr``, no effect

A completed read returns the register or word on ``apb_prdata`` in the cycle where
``apb_pready`` is high. In every other cycle, and on writes and errors, ``apb_prdata`` is 0.
``apb_pslverr`` is high only together with ``apb_pready``.

APB transfers
-------------

The slave follows APB without wait-state limits. A transfer starts when ``apb_psel`` and
``apb_penable`` are both high and no transfer is in progress; the setup phase is not needed,
so a transfer first seen in its access phase is still served. The address, write flag and
data are sampled in the first cycle of the access phase. ``apb_pready`` goes high for one
cycle at the end. A transfer that reaches the core takes a few cycles of both clocks, about seven
``pclk`` cycles of access phase for a register and nine for a table word at the plan's
frequencies. The testbench must not rely on a count. A transfer while the core is in reset ends with ``apb_pslverr`` in
the second cycle of its access phase when that phase is first sampled at the fourth ``pclk``
edge after ``rst_n`` falls or later. One sampled earlier ends with ``apb_pslverr`` by the
fifth edge.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - what meets
     - outcome
   * - table access and pixel reads of the tables
     - Cannot overlap. A table access is allowed only while disabled and idle, and the path
       starts only after ``enable`` is set, which needs a later transfer.
   * - ``enable`` cleared with pixels in flight
     - Accepted pixels finish and leave the output. Later pixels are dropped and counted.
       Configuration writes are refused until the last one has left (idle).
   * - ``enable`` set in mid-strip
     - The path starts at the next strip start. Pixels before it are dropped and counted.
   * - configuration write while enabled or busy
     - ``apb_pslverr``, no effect. CTRL is the only exception.
   * - table access and a change of ``bist_en``
     - A table access is allowed only while ``bist_en`` as last sampled is low and BIST is
       fully off. A rise of ``bist_en`` is held back until an accepted table access has
       finished. So an accepted access always takes effect, and one that meets BIST ends with
       ``apb_pslverr``.
   * - BIST access and functional access to one macro
     - Cannot overlap. ``bist_en`` may change only while the core is disabled and idle.
   * - two APB transfers
     - One at a time by the APB protocol.
   * - APB transfer and core reset
     - A transfer in progress, or started while the core is in reset, ends with
       ``apb_pslverr`` and has no effect. One that the core had already completed keeps its
       effect and may end with or without ``apb_pslverr``.
   * - APB transfer and APB reset
     - The transfer is abandoned without ``apb_pready``. The core finishes a request that it
       had already seen, and its effect stays.
   * - pixel and core reset
     - The pixel is ignored and not counted.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer in
their own clock domain. Both clocks must run while either reset is asserted. Outside
resets, ``pclk`` may stop while no APB transfer is in progress.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 5 ``pclk`` periods and 5 ``clk`` periods (100 ns at the plan's clocks)
     - pixel path, stream control, configuration, counters, BIST state, ``vm_`` outputs, the core side of the handshake
     - APB interface; pulse tables, line buffers and tag buffer are undefined
   * - ``presetn``
     - 5 ``pclk`` periods and 5 ``clk`` periods (100 ns)
     - APB interface and its side of the handshake
     - pixel path, configuration, counters and tables

The lengths are derived from the handshake. After ``rst_n`` falls, the APB side sees the
core-ready flag drop within three ``pclk`` edges and withdraws its request, and this must
happen before the core's request synchronizer leaves reset. After ``presetn`` falls, the
core sees the request withdrawn within three ``clk`` edges and drops its acknowledge, and
this must happen before the APB side's acknowledge synchronizer leaves reset. The address,
data and write flag held for the core have no reset and are reloaded only after the core
has seen the old request withdrawn, so an APB reset never changes them while the core
samples them.

Timing around release, with rst_n released synchronously to ``clk`` (the count is exact
when the release meets the synchronizer's setup time):

- The core leaves reset after the second rising ``clk`` edge after ``rst_n`` rises.
  ``sr_`` pixels at the first two edges are ignored and not counted. From the third edge
  on, pixels are handled by the stream control. Because ``enable`` is 0 after reset, they
  are dropped and counted until software sets ``enable`` and a strip starts.
- APB transfers end with ``apb_pslverr`` until the APB side has seen the core leave
  reset, about two ``clk`` and three ``pclk`` cycles after ``rst_n`` rises. A transfer whose
  access phase is first sampled at the first ``pclk`` edge after ``rst_n`` rises always ends
  with ``apb_pslverr``.
- ``apb_pready`` stays low while the APB side is in reset and for at least three ``pclk``
  edges after ``presetn`` rises. No transfer starts before the fifth ``pclk`` edge after
  ``presetn`` rises, and one held in its access phase across the release starts there (exact
  when the release meets the synchronizer's setup time).
- BIST accesses are ignored while the core is in reset. With ``bist_en`` high through a core
  reset, the session restarts: the first access may be sampled at the eleventh ``clk`` edge
  after ``rst_n`` rises.

BIST
----

BIST gives the tester direct access to the nine macros through their own BIST pins.

1. Disable the core (``enable`` = 0) and wait until idle.
2. Raise ``bist_en`` and hold it. The first access may be sampled at the eighth rising edge
   after the edge that first samples ``bist_en`` high. This holds also when the rise is held
   back by a table access.
3. Each cycle, one access may be driven: ``bist_sel``, ``bist_addr`` and either
   ``bist_we`` with ``bist_wdata`` or ``bist_re``. With both high the access is a write. Writes and reads may follow each other
   in consecutive cycles. Accesses act in the order sampled, so a read right after a write to
   the same word returns the new word.
4. A read returns its word on ``bist_rdata`` exactly three cycles after the edge that
   sampled ``bist_re``, zero-extended for the 16-bit macros. In every other cycle
   ``bist_rdata`` is 0.
5. The last access must be sampled at least one edge before the edge that samples
   ``bist_en`` low. The macros leave BIST mode with the same guard cycles: ``bist_active``
   clears at the fourth ``clk`` edge after the edge that samples ``bist_en`` low.
6. Before setting ``enable`` again, software reads STATUS until bit 3 (``bist_active``) is
   0. The guard cycles after the fall of ``bist_en`` also block functional writes, so a
   strip started within them would lose the line-buffer write of its first pixel, which
   output (2, 2) reads as context.

.. list-table::
   :header-rows: 1

   * - ``bist_sel``
     - macro
     - width
   * - 0 to 3
     - line buffers LB0 to LB3
     - 32
   * - 4
     - tag buffer
     - 16
   * - 5 to 8
     - pulse tables PT0 to PT3 (C, M, Y, K)
     - 16
   * - 9 to 15
     - none; writes do nothing, reads return 0
     -

While BIST is active, table accesses over APB end with ``apb_pslverr`` and STATUS bit 3 reads
1. While ``bist_en`` is low and STATUS bit 3 reads 0, ``bist_we`` and ``bist_re`` are
ignored. BIST writes change the line buffers, so the next strip after BIST starts as after
any other interruption: its first two lines are context.

Scan
----

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) the nine chains shift on the rising
edges of their clocks, chain 8 on ``pclk`` and the others on ``clk``, from ``scan_in[i]``
to ``scan_out[i]``. In both test modes the reset ports act on the flops directly. In
functional use ``scan_mode`` and ``scan_en`` are 0, ``scan_in`` is ignored and the value of
``scan_out`` has no meaning.
