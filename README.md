# edge_smoother

The contone anti-aliasing edge smoother of a color laser printer's engine video
controller, as one hardened IHP SG13G2 block. It takes a 36-bit pixel stream in
vertical strips 512 pixels wide (four 8-bit colorants and a 4-bit object tag),
looks at the 5x5 neighborhood of every pixel through four line buffers, finds
edges per colorant plane at two scales, classifies them with the object tags,
traps across colorants, thins text, and turns each colorant into a laser pulse
code (8-bit width, 2-bit phase) by table lookup. One pixel per cycle, ten cycles
of latency, nine SRAM macros, APB configuration on its own clock, full scan and
SRAM BIST. A single-port derivative, `edge_smoother_single_port`, has the same function and
ports on an outline 18% smaller, with the line and tag buffers on single-port macros that
hold two columns per word.

![Routed layout](runs/layout_final.png)

Every SRAM input that logic or the clock tree drives, and every gate that an SRAM output
drives, now has an antenna diode beside it (`runs/antenna-diodes.rst`), and the GDS of every
level passes a strict copy of the kit's antenna deck (`make check-antenna`). A clean build
by `make signoff` (commit 0c3518b for the base and its ECO revisions; the final flow
rebuilds the base's global-route database byte for byte and leaves the later stages
unchanged) gives **SIGNOFF PASS** for the 115 MHz base, and the 130 MHz revision passes
`signoff run --release` with its renewed abstract. The 120 MHz revision is **SIGNOFF OPEN**:
the base now meets 8.333 ns as routed, ECO round 1 changes nothing, and sign-off's `frozen`
check refuses a round whose layout is its start (a 'tool:' row in `signoff/pending`, with
`make eco-count` standing in). The single-port derivative, rebuilt from global route on at
commit bacce26 (its earlier stages equal release 1.4's), fails only `rebuilt` in its
recorded run, for seven antenna gate areas of its abstract that are renewed since, and then
passes `signoff run --release`. The figures below come from those runs, with release 1.4's
in brackets where they changed. Release 1.4 (commit 8a726ea, `runs/release-1.4.rst`, all
four levels signed off, IR drop judged at 1% in `runs/ir-drop-share.rst`) is the last
release; releases 1.3 (commit 899ae0c), 1.2 (commit 5235b12), 1.1 (commit 0da79f9) and 1.0
(commit e701f4f) are described in `runs/release-1.3.rst`, `runs/release-1.2.rst`,
`runs/release-1.1.rst` and `runs/release-1.0.rst`.

## Targets and results

| target | specification | base, 115 MHz | ECO, 120 MHz | ECO, 130 MHz | single-port derivative, 115 MHz |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (29 checks), release PASS (30) | FAIL on `frozen` alone in the recorded run; OPEN (31 passed, `frozen` open) with the pending row; release FAIL on `frozen` (31 of 32 pass) | FAIL on `rebuilt` alone in the recorded run (abstract renewed since); release PASS (32) | FAIL on `rebuilt` alone in the recorded run (abstract renewed since); release PASS (31) |
| core clock period | 8.695, 8.333, 7.692 ns | 8.695 ns | 8.333 ns | 7.692 ns | 8.695 ns |
| setup slack, func, slow / typ / fast | >= 0 | 0.490 / 2.139 / 3.057 ns (0.439 / 2.109 / 3.047) | 0.128 / 1.777 / 2.695 ns (0.077 / 1.747 / 2.685) | 0.241 / 1.699 / 2.437 ns (0.166 / 1.705 / 2.430) | 0.148 / 2.396 / 3.238 ns (0.836 / 2.402 / 3.248) |
| hold slack, worst of func, shift, capture, slow / typ / fast | >= 0 (ECO: 30 ps target) | 0.117 / 0.080 / 0.042 ns (0.029 / 0.027 / 0.011) | 0.117 / 0.080 / 0.042 ns (0.241 / 0.114 / 0.041) | 0.252 / 0.123 / 0.047 ns (0.241 / 0.114 / 0.041) | 0.268 / 0.137 / 0.068 ns (0.274 / 0.140 / 0.071) |
| shift and capture setup, slow | >= 0 | 6.882 ns | 6.882 ns | 6.574 ns (crossing bound 7.692 ns) | 6.821 ns (6.913) |
| APB clock | 50 MHz, asynchronous | met (in the func slack above) | met | met | met |
| throughput in a strip | >= 990 per 1000 cycles | 992 | 992 | 992 | 992 |
| latency | <= 12 cycles | 10 in every bench run | 10 | 10 | 10 in every bench run |
| standard cells changed since the base | <= 4% | | none: round 1 finds nothing to repair (release 1.4: 1 hold buffer) | 63 (0.26%): 37 removed, 13 added, 13 resized; 116 nets rerouted (sign-off) | a level of its own |
| port registers against the mean clock arrival | 300 ps | 0.270 ns (sign-off), 0.185 ns worst (own check, slow) | 0.270 ns | 0.270 ns | 0.175 ns (sign-off, with macros), 0.140 ns worst (own check, slow) (0.176, 0.099) |
| static IR drop, fed from TopMetal2 every 200 um | 1%, the block's share of 3% per rail (sign-off's bar) | 0.081% (0.97 mV) | 0.084% (1.01 mV) | 0.090% (1.08 mV) | 0.107% (1.28 mV) (0.109%) |
| worst supply current density | kit's limits | 17.2% of the limit (Metal1), other layers under 1.5% | 17.9% (Metal1) | 19.4% (Metal1) | 24.0% (Metal1, VSS) (13.6%) |
| power on the workload | about 110 mW estimated | 32.5 mW (SRAMs 16.2, clock 10.0) | 33.3 mW | 37.9 mW | at most 22.0 mW, release 1.4 at most 19.82 mW: 19.28 mW (SRAMs 5.83, clock 6.29) (19.25 mW, clock 6.27) |
| derivative clock tree | release 1.4: insertion at most 1.8 ns, spread at most 0.40 ns, clock power at most 6.82 mW, line-buffer read slack at least 1.0 ns | | | | insertion 1.624 ns, spread 0.327 ns (slow, clock report and sign-off) (1.628, 0.283); 6.29 mW; 8 to 10 levels from the pin; 7 buf_16, 1,045 buf_8, 220 buf_4 (unchanged); line-buffer read 2.803 ns (3.054) |
| derivative hold buffers | at most 500, fast-corner hold at least 15 ps | | | | 207: 96 on port inputs, 7 on scan paths, 3 shared with scan, 101 functional (214); hold 68 ps at the fast corner (71) |
| derivative standard-cell area, routed | | | | | 464,007 um2 (446,012), 2,232 of the cells diodes |
| outline | at most 2,371,000 um2, fixed at RTL freeze | die 2162.88 x 1096.20 um (2,370,949 um2), 57.9% routed (57.5%) | same | same | at most 1,950,000 um2: die 1951.20 x 990.36 um (1,932,390 um2), 57.9% routed (56.9%) |
| south pin field | spread, grouped, clocks clear | x = 1452.96 to 1607.04 um, 0.48 or 0.96 um steps, clocks 2.88 um clear | same | same | x = 1651.20 to 1914.24 um, same groups and clearances |
| routing | Metal1 to Metal5, no TopMetal2 | 0 overflow, 0 router markers, 0 TopMetal2 shapes | same | same | same |
| DRC, LVS, antennas | clean, no waiver | 0 markers, clean, clean; strict antenna deck 0 markers (36 in release 1.4) | the base's layout: same | 0 markers, clean, clean; strict antenna deck 0 markers | 0 markers, clean, clean; strict antenna deck 0 markers (8 in release 1.4) |
| logic cells | about 17,000 after trial synthesis (ceiling 34,000) | 16,328 at GRAD_PLANES = 4 | same logic | same logic | 17,377 (ceiling 35,000) |
| coverage, mutants | 90% lines and branches; mutant bars | 100% lines and branches; 93.3% of mutants caught | same | same | 100% lines and branches; 96.7% of mutants caught with its own bench, 90% by the locked bench alone |

The requirements' 31,000 cells was an estimate made before trial synthesis. The
specification's ceiling is now twice the 16,907 cells of trial synthesis (34,000), and the
outline is the one fixed at RTL freeze. Run time of release 1.4: 78 minutes for `make
signoff` on 8 threads (ECO rounds and the derivative's hold round on 4), with the base and
the derivative side by side and the first 18 minutes beside a CI run, then 16
minutes for the four release runs side by side.

The single-port derivative (`runs/single-port.rst`) keeps the base's function, ports,
clocks, budgets, latency and BIST view, with the four line buffers and the tag buffer on
single-port macros that hold columns 2k and 2k+1 in one word, bit-interleaved. Each buffer
reads a word once per two columns, and a write that meets a read waits one edge in a
holding register. Its macros take 0.603 mm2 instead of 0.872 mm2, its die is 18% smaller
and its power on the workload 41% lower (19.2 against 32.5 mW). Since release 1.4 its clock
tree is planned from the pin (`runs/clock-trunk.rst`): a buf_16 trunk to two branches and
eleven taps on Metal4 and Metal5 with a wide rule, the builder's subtrees below the clock
gates, an SRAM branch of two levels, and scan chains ordered by clock leaf. The line-buffer
read has 2.803 ns of slack at 115 MHz (`make sp-macro-paths`, on sign-off's slow-corner
extraction), the early SRAM branch being 1.08 ns ahead of the registers. The two-port read
is what leaves the base's faster revisions their least margin.

The 130 MHz revision is a second ECO round on the routed 120 MHz round (`runs/eco-130.rst`).
At 7.692 ns the released 120 MHz database failed setup only on the strip-reader inputs
(-0.565 ns over 25 endpoints). The round takes out the 37 delay gates that sat on the shared
`sr_` input nets, sizes the long repeaters of `sr_valid`, `sr_sol` and `sr_sos`, lets setup
repair resize one cell, and puts 8 delay gates back on the `sr_data` branches that need them
for the 30 ps hold target. The worst setup path is then the line-buffer read into
`line_data1` (0.166 ns), and the strip-reader inputs have 0.43 ns.

## Status

RTL freeze is declared at commit 2ca2611. From then on an RTL change needs a reason
from a report, a review or a failing test, written in its commit. No RTL of the base has
changed since. The derivative's RTL is new, under `rtl/single_port/`, and its changes after
its first landing name the run or check that called for them.

Closed: specification, interface and review table; reference model and cases; RTL;
testbench with coverage and mutants; constraints by mode; synthesis, scan, floorplan with
the south pin field (`runs/pin-field.rst`), power grid and its feed
(`runs/power-grid.rst`), placement, clock trees, routing, GDS; the 120 MHz ECO round on
sign-off's parasitics (`runs/eco-round1.rst`); the 130 MHz ECO round with setup repair run
to a passing end (`runs/eco-130.rst`); hand-off views of the three revisions
(`doc/integration.rst`), with the full-footprint abstract and pin antenna areas
(`runs/hand-off-views.rst`); the placement picture by unit (`runs/layout_units.png`, in
the specification's floorplan section); releases 1.0 and 1.1. The single-port derivative
(`runs/single-port.rst`): its RTL under `rtl/single_port/` with the base's RTL unchanged,
its own testbench and an exhaustive check of the buffer schedule (`verif/single_port/`),
its floorplan, layout, sign-off, own checks, hand-off views and integration notes; releases
1.2, 1.3 and 1.4. Antenna diodes beside every SRAM input driven by logic and every gate driven
by an SRAM, with a strict copy of the kit's antenna deck run on every GDS and a self-test of
it in CI (`runs/antenna-diodes.rst`, `runs/own-checks.rst`). Release 1.3's power recovery of the derivative (`runs/power-recovery.rst`):
the breakdown of release 1.2's power by clock-tree part (`make power-breakdown`), a clock tree
sized for power with balanced gate domains, hold repaired at global route and by a round on
sign-off's extraction, the pulse-table outputs buffered at the pin. Release 1.4's planned
clock tree of the derivative (`runs/clock-trunk.rst`, specification's section on the
derivative's clock tree): the plan computed from the kit's Liberty and technology LEF
(`scripts/clock_plan.py`), a trunk, branches and taps built by query from the pin and the
placed registers on Metal4 and Metal5 with a rule of double width and spacing, an SRAM branch
of two levels, the builder only below the clock gates (`flow/cts_single_port.tcl`), scan
chains ordered by clock leaf (`flow/scan_leaf_order.tcl`), hold delay cells by class (`make
sp-hold-cells`), and the tree picture `runs/single_port_layout_clock_tree.png` beside release
1.3's `runs/single_port_clock_tree_release_1.3.png` and release 1.2's
`runs/single_port_clock_tree_release_1.2.png`. Every target of release 1.4 is met, and
still met with the SRAM diodes: insertion 1.624 ns (at most 1.8; release 1.4 1.628),
spread 0.327 ns (at most 0.40; 0.283), port registers within 0.152 ns of the mean (0.108),
line-buffer read slack 2.803 ns (at least 1.0; 3.054), 207 hold delay cells (at most 500;
214), clock power 6.289 mW (at most 6.82; 6.269) and total 19.284 mW (at most 19.82; 19.248). The locked bench
also runs on the RTL at `GRAD_PLANES` 3 and 2 in CI (`make grad-planes`), and passes.

Open and known weaknesses:

- **Size.** The complete function synthesizes to 16,328 logic cells at the largest
  GRAD_PLANES. No logic is added to reach a size.
- **The 120 MHz round is empty.** With the diodes the base holds 42 ps at the fast corner
  and 0.127 ns of setup at 8.333 ns, so round 1 writes the base back unchanged. Sign-off's
  `frozen` check refuses a round whose layout is its start ("frozen.start is the final
  layout itself"), so the 120 MHz level is SIGNOFF OPEN on that check alone, under a 'tool:'
  row in `signoff/pending`; `make eco-count` stands in (0 cells changed, 0 nets rerouted).
  Every other check of the level passes. The 120 MHz database and GDS are the base's.
- **Strip-reader input.** The `sr_` control inputs cross about 1 mm of buffered wire and
  eight gates of control logic within the 3.7 ns input budget, which is what failed at
  130 MHz before the second round. An ECO cannot move the control registers, so a faster
  grade needs the `sr_` inputs registered at the west edge in the RTL (specification,
  timing budgets). At 130 MHz the line-buffer read has 0.166 ns, most of the period going
  to the SRAM's own 6.96 ns clock-to-output at the slow corner.
- **Round scripts repeat each other.** `eco/round2.tcl` repeats the legalize, route and
  clock-wiring steps of `eco/round1.tcl` rather than sharing them, so that round 1 stays
  the script that was released.
- **Taper marks.** A round's detailed route can write clock nets back without the TAPER
  marks of their pin ends, with their shapes unchanged, and sign-off then counts them as
  rerouted (three nets next to round 1's buffer in release 1.4). Round 2 here reads 116
  rerouted nets in sign-off, as many as `eco/count_changes.py`'s 79 rerouted and 37
  removed nets together.
- **Diodes that serve no pin.** A repair that splits a net leaves the first pass's diode
  on the old net, and a later pass gives the pin a new one, so 60 diodes of the base and
  447 of the derivative are the nearest diode of no SRAM input or SRAM-driven gate. They
  stay as loads of their nets. The halo keeps every diode 20 um or more from its SRAM pin,
  and crowded rows take some to 59 um (base) and 69 um (derivative).
- **Tie-held SRAM inputs** (1,046 in the base, 137 in the derivative) get no diode: their
  tie cell, within 100 um, is their driver. The strict antenna check passes on them.
- **The strict antenna check** reports gate shapes, not net names, and takes about six
  minutes a layout.
- **Not reachable at the ports:** a configuration write refused because the path is
  still busy after a disable, and the mutant survivors listed in `runs/mutant-survivors.rst`.
- **Random start in RTL simulation.** Clock-gated banks keep their start value when
  the synchronized reset never has a falling edge in simulation; the bench's
  power-on sequence gives every clear an edge. Netlists clear on the level.
- **Not run:** flat timing and the strict antenna deck at a chip top (there is no chip top
  here), and metal density, which sign-off does not check.
- **Derivative: first columns of a strip.** Columns 0 and 1 of the line that a strip
  start begins take whatever word the buffers read last as their context, where the base
  reads its buffers (and leaves only a colliding column 0 undefined). That context feeds no
  output, and every bench run gives the base's outputs, but one more word per buffer is
  undefined than in the base. Reading word 0 after each strip start overruns the one
  holding register, and a second one would push the die past its 1,950,000 um2 limit.
- **Derivative: a waiting column at a core reset.** An even column is flushed alone at the
  fourth edge after its acceptance when no partner follows. A core reset before then loses
  it, as it loses the columns still in the pipeline.
- **Derivative: the read port during a write.** The schedule relies on `A_DOUT` holding
  its word through a write with `A_REN` low. The kit's model does so; the datasheet shows
  it only in its timing diagram.
- **Derivative: clock tree model.** The plan's figures (`scripts/clock_plan.py`) lump
  each wire's capacitance at its driver and take the technology LEF's capacitance without
  coupling. They leave out the balancing cells and the deeper subtrees of the domains spread
  across the die, so the measured mean insertion (1.624 ns at slow) lies 0.16 ns above the
  planned path (1.460 ns).
- **Derivative: SRAM leaf nets on Metal2.** The three SRAM leaf buffers drive their pins
  over nets of up to 1.0 mm. As leaf nets they route with the signals, mostly on Metal2,
  not on the trunk's layers. The lead of 1.08 ns at slow still covers the SRAM inputs' hold.
- **Derivative: IR drop** rose from 0.52 to 1.28 mV (0.107% of the supply) with the new
  tree, within the block's 1% share that sign-off holds. The worst point is on `VSS` at the east branch
  buffer (`clock_branch_1`, a buf_16 that switches 0.2 pF of branch wire every cycle).
- **Derivative: no downsizing of logic.** Power recovery by `repair_timing -recover_power` at
  global route saved 0.03 mW and broke the pulse tables' input slew at sign-off, so it is
  not used. With the diodes the slow-corner setup slack is 0.148 ns, on the BIST address
  paths into the line buffers' `A_BIST_BM` pins, which the design repairs chain with buffers.
- **Derivative: `vm_` pins** sit 1.26 um apart in the 73 um gap between the pulse-table
  pairs (integration notes).
- **Derivative: repeated RTL.** Its `line_buffers` repeats the base's E1 and pixel
  registers and its wrapper the base wrapper's BIST guard, because the base's RTL files
  stay unchanged.
- **Derivative: clock-tree twin.** The tree builder gives the root buffer of one gradient
  engine's stage-5 gate 16 branches; the flow gives such a buffer a twin on the same net
  (`flow/cts_common.tcl`). No base net needs it.
- `signoff/pending` holds one row, the 120 MHz `frozen` check above ('tool:'). Nothing else
  is waived or pending.

## Use

Tools the project needs: the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout, Python 3 with pytest,
and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests and the case-file check, the derivative's schedule check,
the locked bench's twelve runs on the RTL at `GRAD_PLANES` 3 and 2 (`make grad-planes`),
and for the base and the derivative each sign-off's lock, design, bench, coverage and
mutant checks on the RTL, the flow through global placement with its gates (flow checks,
floorplan and scan check, `signoff run --early`), the scan shift on the placed netlist, the
four-state runs, and the self-test of the strict antenna check (`make antenna-selftest`). It
took 11 minutes 35 seconds in a fresh clone with an empty HOME (commit 6035295, exit 0),
alone on the machine, and 21 minutes 15 seconds at bacce26 beside the derivative's flow and
sign-off runs.

`make signoff` rebuilds everything from a clean checkout: the base to GDS and its
sign-off, the own checks (scan shift, four-state runs, port skew, TopMetal2 spacing, the
strict antenna check of the GDS, and the supply current density as a measurement), ECO round 1 and its 120 MHz sign-off, ECO
round 2 on round 1 and its 130 MHz sign-off, the hand-off views of the three revisions
(`build/views/base`, `build/views/eco`, `build/views/eco130`: GDS, database, abstract LEF,
pin order, netlist, Liberty and SPEF per corner, SDC per mode), the port timing table, and
the own checks on both ECO databases. Beside that chain it builds the derivative: its flow to
GDS with its hold round on sign-off's extraction (`build/flow-sp/6_hold.odb`), views,
sign-off and own checks (`build/views/single_port`, `build/signoff-sp`, `build/checks-sp`). `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. Stage targets: `make synth`, `place`, `cts`, `route`, `final`, `gds`,
`eco`, `eco130`, `views`, `port-timing`, `placement-picture`, `clock-picture`,
`clock-report` (clock arrivals, levels and tree cells at each corner), `macro-paths` (SRAM
read paths on sign-off's extraction), `hold-cells` (hold delay cells by the paths they pad),
`power-breakdown` (a sign-off run's power by clock-tree part) and `power-estimate` (the
same on a flow stage, with a sign-off run's workload activity). `python3
scripts/clock_plan.py flow/clock_plan_single_port.json` prints the derivative's clock plan
from the kit's Liberty and technology LEF. The derivative's stages
are the same targets with an `sp-` prefix (`make sp-synth`, `sp-place`, `sp-gds`), built in
`build/flow-sp` from `designs/edge_smoother_single_port.json`; `make schedule-check`
enumerates its buffer schedule.

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: function, pipeline, floorplan, clocking, budgets.
- `doc/interface.rst`: ports, registers, access outcomes, resets, BIST.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/integration.rst`: hand-off views, pins, supply feed, clocks, resets, software
  sequence, test, and the port timing of the three revisions (`doc/port_timing.rst`,
  generated by `make port-timing` from the built Liberty models).
- `views/edge_smoother.lef`, `views/edge_smoother_130.lef`, `views/edge_smoother.pins`:
  abstracts and pin order for the chip top, held equal to the built ones by the ECO
  sign-offs. The 130 MHz abstract differs only in the antenna gate areas of 35 `sr_` pins.
  `views/edge_smoother_single_port.lef` and `.pins` are the derivative's, held by its
  sign-off.
- `verif/single_port/`: the derivative's own testbench and schedule check.
- `runs/`: the run table and a record of each run that decided something.
