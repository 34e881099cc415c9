Mutant survivors and the power-on sequence
==========================================

Sign-off's mutant check passed its bars on every draw, but it left survivors. Each one
either got a better test or is written down below with the reason that no test at the
ports can show it. The RTL was not changed. We ran the three draws with::

    signoff run signoff/edge_smoother.toml --only lock,design,bench,mutants --out build/signoff-mut -j 3
    signoff run signoff/edge_smoother.toml --only lock,design,bench,mutants --out build/signoff-mut2 --seed 2 -j 2
    signoff run signoff/edge_smoother.toml --only lock,design,bench,mutants --out build/signoff-mut3 --seed 3 -j 2

once on the bench at be29c6d and once on the bench with the changes below. The RTL is
the same in both, so each draw picked the same mutants.

Figures
-------

Caught mutants per draw. The bars are 26 of 30 over all modules and 14 of 20 in control
logic.

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - all, after
     - control, before
     - control, after
   * - default
     - 26 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
   * - ``--seed 2``
     - 26 of 30
     - 28 of 30
     - 17 of 20
     - 17 of 20
   * - ``--seed 3``
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20

All 12 runs pass in each of the six runs above. Their simulation time together went from
5.4 s to 5.9 s of the 40 s allowed.

What was added
--------------

A new case, ``soft_edges``, played last in the features run. It holds 32 ramp patches
whose gradient lies within 3 degrees of the 5x5 scale's vertical boundary (32 ``|gx|`` = 13
``|gy|``, 67.9 degrees), in all four quadrants and in every colorant, so the 5x5 scale is
selected and the direction group turns on a few units of ``ay5``. Below them are cones
of every angle, then noisy joints between a magenta field and cyan or yellow fields,
whose 3x3 maximum comes from mixed levels in one column (160 beside 96, for example).
The case runs with the edge threshold at 0 and the contrast threshold at 8, so nearly
every soft pixel is an edge candidate. An emulation of single-bit faults in the model
showed 363 of the 384 stuck bits of ``ax5`` and ``ay5`` in the 5x5 vertical compare
change some output of this case, against 183 for the workload case. Of the 21 left, 18
sit in bits 0 to 2 of the times-1 term of ``ay5`` and two in bit 0 of its times-4 term,
which turn the compare only at exact ratios, and one holds bit 11 at 0, which no 8-bit
level reaches. Three model tests cover the boundary by hand, a trap level taken from a mixed
column, and the case's reach to both sides of the boundary in every colorant.

In the registers run, the sparse part of the strip now sends one pixel every eleven
cycles, so each pixel's v0 starts in the cycle after the previous pixel's v10 ends and
exactly one valid bit is set at any time. STATUS is read back to back for the 98 us that
those two lines take, so the reads fall at every phase of the period, and busy must read 1
in all of them. Before, with one pixel every eight cycles, later valid bits covered v0 to v2. The
same run now sends 280 strip starts back to back, a strip start without a line start and
500 pixels while waiting, so STRIPS, LINE_ERRORS and DROPPED pass 255 (284, 283 and 512).
Every STATUS read also checks that bits 31 to 4 are 0, as the interface specification's
Registers section says of unused bits.

The power-on reset now falls with ``scan_mode`` high (see the last section).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - verdict
   * - default, 8
     - ``bist_mux``: ``read_capture`` never reset
     - Not observable. Its input is ``bist_request & read_port``, both reset, and ``clk``
       runs through every reset, so it holds 0 from the first edge of the reset on.
       Before that edge it only opens capture enables of registers that the reset holds.
   * - default, 10
     - ``edge_smoother``: ``valid0 | valid1 | valid2`` stuck at 0 in ``idle``
     - Caught by ``test=registers`` (STATUS busy at the eleven-cycle period). The
       access decision alone cannot show it: once ``enable`` is 0 no pixel enters, and
       the next request reaches the core at least one acknowledge and one request
       crossing later, well after the last pixel has left v2.
   * - default, 29
     - ``gradient_engine`` of C: ``ay5[3]`` stuck at 1 in the times-8 term of
       ``vertical5``
     - Caught by ``test=features`` (``soft_edges``).
   * - default, 36
     - ``cdc_handshake``: ``waiting & ~launch`` stuck at 0 in ``launch_pending``
     - Not observable under APB. The flag only remembers a transfer start across cycles
       in which the master still holds ``apb_psel`` and ``apb_penable``, and then the
       start term is high again by itself. It differs only if the master withdraws a
       transfer before ``apb_pready``, which APB forbids and the interface does not
       define.
   * - default, 104 (control)
     - ``sram_2p`` of LB0: ``~guard`` stuck at 1 in ``write_enable & ~guard``
     - Not observable under the stated rules, with one exception where the design itself
       loses a write (see the next section).
   * - default, 110 (control)
     - ``bist_mux``: ``select == i`` stuck at 1 in ``lb_read_enable``
     - Not observable. A BIST read then also reads the unselected line and tag buffers.
       Only their read data pins change, and their read registers load on v0 (a fresh
       read) or on their own capture select.
   * - seed 2, 9
     - ``apb_registers``: STRIPS decode constant 9 read as 8
     - Caught by ``test=registers``. Only bits 15 to 8 moved (to STATUS), which needs a
       count above 255.
   * - seed 2, 14
     - ``window``: level bank of M never reset
     - Not observable. The window moves only on v1, and every output pixel's five columns
       enter it within that pixel's own line, after the strip start, so no output reads
       a value from before the reset.
   * - seed 2, 18
     - ``neighborhood``: ``|one`` inverted as the narrowing condition of
       ``entering_maximum``
     - Caught by ``test=features`` (``soft_edges`` trap joints).
   * - seed 2, 31
     - ``sram_1p`` of PT1: first two guard terms stuck at 0
     - Not observable under the stated rules. In those guard cycles no enable is high:
       table accesses are refused while STATUS bit 3 is set, which covers the sampled
       ``bist_en``, the BIST request and the guard, BIST accesses run from the eighth
       edge after the rise to one edge before the fall, and the pixel path is idle at a
       change and reaches the tables at v8, after the guard.
   * - seed 2, 103 (control)
     - ``apb_registers``: ``table_busy`` inverted
     - Not observable. The flag then toggles, so ``bist_request`` follows ``bist_en``
       up to one cycle later, and a table access that could meet it was already
       decided with ``bist_en`` low and has its memory enable at the second edge after
       the decision. The one-cycle shift of STATUS bit 3 has no fixed count at the
       ports (interface specification, APB transfers).
   * - seed 2, 104 (control)
     - ``line_buffers``: ``valid1`` never reset
     - Not observable, as for ``read_capture``: its input ``valid0`` is reset.
   * - seed 2, 109 (control)
     - ``neighborhood``: ``valid4`` never reset
     - Not observable, as above: its input ``valid3`` is reset.
   * - seed 3, 11
     - ``apb_registers``: capture gate enable inverted
     - Not observable. The held request fields change only at a launch, before both
       edges of the request synchronizer, so the load at the edge that starts the
       request pulse already takes the values that the design takes one edge later.
       Nothing reads them after the deciding cycle.
   * - seed 3, 97 (control)
     - ``strip_input``: ``!enable`` stuck at 0 for ``read_address``
     - Not observable. The address differs only while waiting after a disable, and the
       only read it moves is the strip start's read of lines -1 to -4. No output window
       holds those lines (output line y reads lines y-2 to y+2, y at least 2), and their
       cascade copies stay below line 0.
   * - seed 3, 105 (control)
     - ``apb_registers``: ``table_busy & ~table_finish`` stuck at 0
     - Not observable. The hold then lasts one cycle. A ``bist_request`` rise from the
       third edge after the decision changes the macros' BIST enable at the fourth,
       while the table access took the macro at the second.

Two survivors named for earlier benches were not in these draws. The times-13 compare of
``vertical5`` is covered by ``soft_edges`` as above. ``valid9`` stuck at 1 in ``vm_sos``
was applied by hand to a copy of the RTL under ``build/verif``, and both gaps runs fail
on it (``vm_sos without vm_valid``) with the bench as it was, because every line has a
gap after column 4.

Enable set at the fall of bist_en
---------------------------------

A functional write meets the line-buffer guard only if ``enable`` rises at the very
``clk`` edge that samples ``bist_en`` low and a strip start arrives at the next edge.
That timing follows the interface's rule that ``bist_en`` changes only while the core is
disabled and idle. A probe in a copy of the bench under ``build/verif`` swept the CTRL
write against the fall of ``bist_en`` over 48 offsets. Of the offsets where ``enable``
rose at or after that edge, only the one where both changed at the same edge had a write
blocked by the guard, the write of pixel (0, 0) to LB0::

    PROBE cycle 683 guard blocks lb0 write 1 read 1 valid0 1, enable rose 680, bist_en_last fell 680

Output (2, 2) reads line 0 at column 0 through LB0, so the design would put a word from
BIST into it, while mutant 104 would write the pixel. We did not run a port-level test of
this. The interface needs a rule here, for example that ``enable`` is set after BIST only
once STATUS bit 3 reads 0, or the RTL must hold the first write.

Power-on from a random start
----------------------------

From ``+verilator+rand+reset+2``, 5 of 30 seeds failed the registers run on the RTL
(seeds 5, 16, 18, 23 and 24), with configuration registers reading their start values::

    ERROR run=registers cycle=73 time=634.007ns signal=apb_prdata of 0x0004 expected=0x0 got=0x6

A reset synchronizer whose output starts low gives the core no falling reset edge, so a
gated bank that sees no clock edge keeps its start value. The hardware clears it on the
level, and the netlists, whose flops clear on the level, pass. So this is not an RTL
fault. Holding both resets high for two edges of each clock before the pulse runs the
random state through the clocks instead, and the SRAM wrappers' BIST-enable assertion
then fired in 10 of 30 seeds. The bench now drops both resets with ``scan_mode`` high, where
the reset ports reach the flops directly (specification, Resets), and lowers ``scan_mode``
while both are still low, before the first clock edge. With that, the registers, core
reset, APB reset, both-resets, BIST and features runs passed 30 seeds each, and all 12
runs passed seeds 1 to 10.

Coverage and what was not run
-----------------------------

Coverage on the new bench (``signoff run ... --only lock,design,coverage``) passed with
654 of 654 lines and 231 of 231 branches. The netlist runs (gatesim) were not rerun with
the new power-on sequence, because the routed database was being rebuilt at the time. The
sensitivity figures above come from a model emulation of the listed bit faults, not from
signoff.

Single-port derivative
----------------------

The derivative's draw (``signoff run signoff/edge_smoother_single_port.toml --only
lock,design,bench,coverage,mutants``) was first run with the locked bench alone, at commit
9b99745. It left three survivors:

.. list-table::
   :header-rows: 1

   * - survivor
     - why it survived
     - answer
   * - ``u_line_buffer0.bist_mask[42]`` stuck at 1 (``sram_pair``)
     - a BIST write to an odd half also writes the even bit beside it with the same data, and
       the locked BIST run never writes the two halves of one word with different data
     - the own bench's ``bist`` run writes each half alone and reads the other back
   * - ``write_pair`` stuck at 1 as the condition of a full mask (``line_buffers``)
     - a lone column is written with both halves, which only shows in a buffer word next to
       a strip break, and only after that word is read for output or by BIST
     - the own bench's read-back of every defined buffer word after strip starts, disables
       and line-length errors
   * - ``u_bist_mux.read_capture`` never reset
     - as in the base (above)
     - none, not observable

With the own bench in the configuration the same draw leaves only the ``read_capture``
survivor (runs at 0c9fc3a and in the release 1.2 run at 5235b12): 96.7% of all mutants and
100% of the control mutants are caught, and 90% of all mutants by the locked bench alone,
which is what a release counts.
