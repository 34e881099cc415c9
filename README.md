# edge_smoother

The contone anti-aliasing edge smoother of a color laser printer's engine video
controller, as one hardened IHP SG13G2 block. It takes a 36-bit pixel stream in
vertical strips 512 pixels wide (four 8-bit colorants and a 4-bit object tag),
looks at the 5x5 neighborhood of every pixel through four line buffers, finds
edges per colorant plane at two scales, classifies them with the object tags,
traps across colorants, thins text, and turns each colorant into a laser pulse
code (8-bit width, 2-bit phase) by table lookup. One pixel per cycle, ten cycles
of latency, nine SRAM macros, APB configuration on its own clock, full scan and
SRAM BIST.

![Placed layout](runs/layout_place.png)

The block is **not signed off**. The layout above is the placed trial netlist; the
routed database, GDS and the full sign-off run are the next work (see Status).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| bench throughput in a strip | >= 990 per 1000 cycles | 992 | signoff function run, 04b4ce0 |
| bench latency | <= 12 cycles | 10 in every run | signoff function run, 04b4ce0 |
| bench, coverage, mutants | pass | pass (12 of 12 runs; coverage and mutant bars met) | signoff function run, 04b4ce0 |
| core clock, base | 115 MHz (8.695 ns), slow corner, OCV 5% | +0.208 ns WNS after placement, ideal clocks (routed figure open) | runs/floorplan-and-placement.rst, 17ffef9 |
| core clock, ECO | 120 MHz (8.333 ns) | -0.154 ns after placement before the neighborhood split in 2ca2611; open | runs/floorplan-and-placement.rst, 17ffef9 |
| APB clock | 50 MHz | open (routed timing not run) | |
| logic cells | about 31,000 (ceiling 62,000) | 17,205 at GRAD_PLANES = 4 | runs/trial-synthesis.rst, 17ffef9 |
| outline | 2:1, 53% start utilization | 2139.84 x 1069.74 um core at 53.0% | runs/floorplan-and-placement.rst, 17ffef9 |
| static IR drop | 3% per rail | open (estimate under 1%) | runs/power-grid.rst |
| setup and hold, every mode and corner | >= 0 | open | |

## Status

Closed: specification, interface and review table (`doc/`), reference model and
its cases (`model/`, `tests/`), RTL (`rtl/`), testbench (`tb/`), constraints by
mode (`constraints/`), flow through placement with its CI gates (`flow/`,
`Makefile`).

Open: clock tree to the clock plan, routing, GDS, the full sign-off run, the
project's own sign-off scripts, RTL freeze, the 120 MHz ECO and the hand-off
views. The planned size of 31,000 cells is not reached: the complete function
synthesizes to 17,205 logic cells at the largest GRAD_PLANES, and no logic is
added to reach a size.

## Use

Tools the project needs: the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout, Python 3 with pytest,
and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests and the case-file check, sign-off's lock, design,
bench, coverage and mutant checks on the RTL, and the flow through global
placement with its gates (flow checks, floorplan and scan check, `signoff run
--early`). Other targets: `make test` (model tests and every bench run with
Verilator), `make place`, `make report`.

`build/` holds every result and is not committed; make it a link to a folder
outside the checkout if you like.

## Documents

- `doc/specification.rst`: function, pipeline, floorplan, clocking, budgets.
- `doc/interface.rst`: ports, registers, access outcomes, resets, BIST.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/`: the run table and a record of each run that decided something.
