Design review
=============

The plan was reviewed against the requirements before design work, in three passes
(ordinary operation; limits, errors and mode changes; budgets), and a second time later by
reading the plan and the requirements only. Each finding below gives the case that fails,
its severity, what was changed, and the test or run that covers it. Bench runs are named by
their plusargs (``test=...``), model tests by their function in ``tests/test_model.py``.
Whether a covering run currently passes is recorded in the README's results table, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Window loaded on acceptance while the macros re-read the prefetched address. Pixel 100 accepted, two idle cycles, pixel 101: column 100 never enters the window and column 101 is written at address 100.
     - high
     - Acceptance travels as valid bits v0, v1, v2. E1 loads on v0, column register and window on v1, the buffer write on v2.
     - bench ``test=gaps`` (random gaps after every column position and at line and strip ends, pixel by pixel, with ``FIGURE latency_cycles``)
   * - DR-2
     - The classifier reads the window at E7, when it already holds a later neighborhood, so the output follows the gap pattern.
     - high
     - No logic after E2 reads the window. 3x3 minimum, maximum, pair flags and tag flag are computed at E3 and carried with the center pixel. Trap radius one pixel.
     - bench ``test=gaps``; trap case in ``test=features``
   * - DR-3
     - With shared planes, a butt joint of two colorants at equal density shows no edge, and a flat colorant beside another's step takes the shared strength.
     - medium
     - A shared engine gives only the direction. Each colorant is gated by its own 3x3 contrast, and trapping compares levels.
     - model tests at GRAD_PLANES 2, 3 and 4; butt_joint case in ``test=features``
   * - DR-4
     - Enable was an ordinary configuration bit, refused while enabled, so it could never be cleared. Exempting it alone lets a table write reach a table that the last pixel still reads.
     - high
     - Enable always writable. Every other configuration write and table access only while disabled, idle and out of BIST, otherwise ``apb_pslverr``.
     - bench ``test=reconfig`` (refused while enabled, no effect, accepted after disable). A write refused only because the path is still draining cannot be reached at the plan's clocks: the next request reaches the core after the pipeline is idle. ``test=registers`` reads STATUS busy under sparse input instead.
   * - DR-5
     - APB and core each kept a copy of the enable, which diverge after a reset of one side.
     - high
     - Configuration, tables and status live in the core, which answers every request. Core reset alone: accesses end with ``apb_pslverr``. APB reset alone: the pixel path keeps running.
     - bench ``test=core_reset`` and ``test=apb_reset``
   * - DR-6
     - Idle re-reads and APB table writes drive memory enables next to a change of the BIST enable, which the SRAM datasheet forbids.
     - medium
     - Read ports enabled only while the path is enabled. The wrappers hold every memory enable low in the cycle before, of and after a change. Table accesses refused during BIST.
     - bench ``test=bist`` with the wrappers' assertions on the memory enables
   * - DR-7
     - A counter in reset counts nothing, and a ``pclk`` counter cannot count a 115 MHz stream.
     - medium
     - Pixels during a core reset are ignored and not counted. Pixels while disabled are dropped and counted in the core domain.
     - bench ``test=core_reset`` (dropped count)
   * - DR-8
     - A master reset by the same signal as the slave drives its access while the slave is still in reset. An ``sr_sos`` just after ``rst_n`` release is lost.
     - medium
     - ``apb_pready`` low while the APB side is in reset, and a transfer first seen in its access phase is served. The interface specification gives the edge from which ``sr_`` pixels count.
     - bench ``test=core_reset`` and ``test=apb_reset`` (access in the first cycle after each reset; pixels at the stated edge and one earlier)
   * - DR-9
     - The budgets used the plain flop's setup and no clock-path OCV.
     - medium
     - Budgets corrected in the specification. Read registers and the output mux within about 100 um of the macro pins. SRAM clocks about 0.5 ns early.
     - placed slow-corner timing of both read paths (trial netlist run record); routed sign-off of base and ECO
   * - DR-10
     - Port registers behind their own clock gates land about 0.3 ns from the mean arrival, and unregistered BIST paths make the macros port endpoints.
     - medium
     - Port registers (E0, E10, ``bist_`` in and out) never gated. ``bist_`` registered at the south field. Port skew measured on the base before the tree is frozen.
     - signoff ``clocks`` on the routed base; the project's port-skew report
   * - DR-11
     - The table index ``{class, level[7:2]}`` maps four levels to one width, so a flat ramp prints in 64 steps.
     - low
     - The flat class passes the full 8-bit level as the width.
     - flat_ramp case in ``test=features`` (256 distinct widths); model test
   * - DR-12
     - SRAM power is about 50 mW at 115 MHz, not 40 mW.
     - low
     - Grid sized for 110 mW.
     - signoff ``power`` and ``ir`` on the routed base
   * - DR-13
     - The locked ceiling of 62,000 cells lets a netlist of up to 93,000 logic cells pass the size check.
     - high as raised
     - Not changed. The ceiling is twice the estimate because synthesis settings alone move the count by half. The planned size is held by choosing GRAD_PLANES at trial synthesis and reporting the count per unit.
     - trial synthesis cell count per unit against 31,000 (run record and README)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - Only per-colorant minimum and maximum reach the trap, so blue, cyan, white (no trap needed) and cyan, cyan, magenta (trap needed) give the trap identical inputs.
     - high
     - Pair flags at E3: for each ordered pair (c, d), whether a neighbor holds c without d. The trap requires the flag.
     - model tests of both neighborhoods; trap case in ``test=features``
   * - DR-15
     - An APB reset alone clears the held address, data and write flag while the core samples them, so the core can execute a mixed write such as 0 to CTRL and stop the page.
     - high
     - The held flops have no reset and reload only after the core has seen the old request withdrawn. The minimum ``presetn`` length follows from the handshake.
     - bench ``test=apb_reset`` (reset in each cycle of a transfer; a register reads back old or new, never mixed; the pixel path keeps running)
   * - DR-16
     - A core reset in mid-traffic clears the SRAM enables asynchronously inside their setup window and can disturb stored table words, which the plan treated as kept.
     - medium
     - The pulse tables are undefined after any ``rst_n`` assertion. Software reloads all four before enabling.
     - interface specification; bench ``test=core_reset`` reloads the tables before its next strip
   * - DR-17
     - One short line makes later correct lines read misaligned context, and the outcome was unspecified.
     - medium
     - A short or long line stops the pixel path at detection. Pixels are dropped and counted until the next strip start.
     - model tests; bench ``test=malformed`` with the counters
   * - DR-18
     - Without an end-of-strip marker a "strips done" count either hangs at the last strip or reports it too early.
     - medium
     - The register counts strips started, at an accepted strip start. Software finds the end of a strip from the completed-line count and the strip height it knows.
     - interface specification; bench ``test=malformed`` and ``test=registers``
   * - DR-19
     - A table write accepted just before the BIST enable changes reaches the macro in a guard cycle and is lost, but completes without error.
     - medium
     - A rise of ``bist_en`` is held back while an accepted table access is in progress, and table accesses are refused while ``bist_en`` as last sampled, BIST mode or any guard cycle is set.
     - bench ``test=bist`` (table writes at several offsets around the rise of ``bist_en``, each either taking effect or ending with ``apb_pslverr``)

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - ``enable`` set at the edge that samples ``bist_en`` low, and a strip start at the next edge: the wrappers' guard cycles block the line-buffer write of pixel (0, 0), which output (2, 2) later reads. The interface's rule that ``bist_en`` changes only while disabled and idle allowed this timing.
     - medium
     - The interface specification requires software to read STATUS bit 3 as 0 before it sets ``enable`` after BIST. No RTL change.
     - bench ``test=bist`` follows the rule; the probe that showed the blocked write is described in ``runs/mutant-survivors.rst``

Found in a later review of the records
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-21
     - The specification states the same throughput, latency and interface for ``GRAD_PLANES`` 2, 3 and 4. The model's cases cover all three and trial synthesis ran at 3 and 2, but no run simulated the RTL at 3 or 2.
     - medium
     - A make target builds the locked bench on a copy of the top RTL with the parameter's default changed and runs its twelve runs with ``+grad_planes=N``. All pass at 3 and 2; no RTL change.
     - ``make grad-planes`` in CI (``verif/grad_planes/``)

Single-port derivative
----------------------

The plan of the single-port derivative got the same review, by reading the requirements
and the derivative's plan only, across ordinary operation, limits and mode changes, and
budgets. It worked the access schedule through at full rate, with gaps, across line ends,
at strip starts after odd and even columns and after line-length errors at columns 1 and 2,
and found it sound with one holding register per macro. It reported the first five faults
below, and the plan was changed for each. The sixth was found later, when
``hold_not_overwritten`` failed in simulation of the RTL. These rows reuse the numbers
DR-14 to DR-19, which above belong to the second review, so they are cited as derivative
DR-14 to derivative DR-19.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - derivative DR-14
     - The plan froze every file that the base reads, but the flow's setup, the GDS export and the Makefile name only the base's three macros, and the floorplan's arithmetic on the plan's 1,893 um core puts the pulse tables 240.6 um west of the end of the line-buffer rows and stops. The ECO rounds take their start database from the flow's build folder, so a derivative built there would become the start of the 120 MHz ECO.
     - high
     - The macro list, the floorplan script and the build folder come from the level being built, and the ECO rounds keep starting from the base's own routed database. Shared scripts may change only if the base, 120 MHz and 130 MHz databases, DEFs and netlists rebuild byte for byte.
     - release run from a clean checkout, with a byte comparison of the three released databases, DEFs and netlists against the previous release's
   * - derivative DR-15
     - The old strip accepts columns 98, 99 and 100, then a new strip starts. Word 49 is written, column 100 waits in the half register, and new column 0 arrives. A literal rule that a waiting column is never overwritten pairs it with the next odd column, and word 0 of LB0 is written as new column 1 beside old column 100, so output (2, 2) of the new strip reads an old pixel. A disable, a line-length error or a core reset after an even column gives the same case.
     - medium
     - A waiting even column is never paired across a line or strip. It is written alone under the even mask at the first edge with no write at the port, no read and no held word (``flush``), or at the next even column of another word if that comes first (``write_alone``). When the input stops, this is the fourth edge after its acceptance, and only a core reset before then clears it.
     - ``make schedule-check`` in CI (every input sequence of up to 12 edges, 1,594,320 sequences); the derivative's own testbench, 11 runs, with strip starts, disables, line-length errors and core resets after even columns and a read-back of every defined buffer word at each stop; bench ``test=reconfig``, ``test=malformed``, ``test=core_reset`` and ``test=gaps`` on the derivative; the assertions ``hold_not_overwritten``, ``half_not_overwritten`` and ``flush_never_held``
   * - derivative DR-16
     - With column 2k on bits 31:0 and column 2k+1 on bits 63:32, the half select joins ``A_DOUT[i]`` and ``A_DOUT[i+32]``, 414.5 um apart. A register beside one pin loads the other with about 74 fF, over the pin's 64 fF limit, and the read slows to 5.28 ns.
     - medium
     - The columns are interleaved bit by bit, column 2k on the even bits and column 2k+1 on the odd bits, so the pins of a select are 11.24 um apart. BIST reaches the halves with the masks ``5555...`` and ``AAAA...``. The E1 registers sit beside the pins.
     - signoff ``electrical`` (capacitance) and slow-corner setup of the line-buffer read on the derivative
   * - derivative DR-17
     - The locked testbench makefile reads the base's design file and compiles only the base's three macro models, so it cannot build the derivative.
     - low
     - The derivative's runs of the locked testbench go through sign-off's bench check on the derivative's design file, which lists its own macros. The locked makefile builds the base alone.
     - ``signoff run signoff/edge_smoother_single_port.toml --only lock,design,bench`` in CI
   * - derivative DR-18
     - The plan quoted the new macros at the Liberty tables' smallest entry (5.15 ns), while the base's budget uses 0.107 ns clock slew and 10 fF (6.62 ns), and it gave the unchanged pulse table as 6.25 ns against the budget's 6.31 ns.
     - low
     - Every macro is quoted at the base budget's entry, 5.22 ns for the 256x64 and 6.31 ns for the pulse table, which leaves 2.47 ns for the line-buffer read at 115 MHz.
     - placed and routed slow-corner timing of the derivative's read paths
   * - derivative DR-19
     - The old strip accepts columns 98, 99 and 100, then two strips start in a row and run at full rate. Column 100 written alone, the first new strip's column 0 written alone and word 0 of the second new strip fall on three consecutive edges with reads on the first and the last, so the holding register is overwritten before its write.
     - medium
     - A waiting even column is replaced without a write when the next even column falls in its word, because that column overwrites the same half. A flush takes only an edge that is free anyway, so lone writes never put writes on three consecutive edges.
     - ``make schedule-check`` in CI (0 of 1,594,320 sequences failing, 40,206 under the earlier rule, and 0 of 43,046,718 sequences of up to 15 edges in one longer run); the own testbench's ``test=strip_start``, with two and three strip starts in a row, which the earlier RTL fails through the assertion ``hold_not_overwritten``

The review did not cover whether the macro holds ``A_DOUT`` through a write beyond the
kit's model, power and IR drop on the smaller die, the clock tree with 18 SRAM clock pins,
scan, or the pin coordinates on the new outline.
