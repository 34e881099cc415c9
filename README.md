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

![Routed layout](runs/layout_final.png)

The base revision (115 MHz) and the 120 MHz ECO revision both give **SIGNOFF PASS**
from the installed `signoff` command, rebuilt by `make signoff` from a clean checkout.
The project's own checks pass on both. Figures below name the run record and commit they come from.

## Targets and results

| target | specification | base, 115 MHz | ECO, 120 MHz |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 32 checks |
| core clock period | 8.695 ns, 8.333 ns | 8.695 ns | 8.333 ns |
| setup slack, func, slow / typ / fast | >= 0 | 0.636 / 2.239 / 3.171 ns | 0.273 / 1.876 / 2.808 ns |
| hold slack, worst of func, shift, capture, slow / typ / fast | >= 0 | 0.068 / 0.066 / 0.047 ns | 0.068 / 0.066 / 0.046 ns |
| shift and capture setup, slow | >= 0 | 6.852 ns | 6.849 ns |
| APB clock | 50 MHz, asynchronous | met (in the func slack above) | met |
| throughput in a strip | >= 990 per 1000 cycles | 992 | 992 |
| latency | <= 12 cycles | 10 in every bench run | 10 |
| standard cells changed by the ECO | <= 4% | | 0 (0.00%) |
| port registers against the mean clock arrival | 300 ps | 0.251 ns (signoff), 0.239 ns worst (own check, slow) | 0.252 ns |
| SRAM clock pins ahead of the register mean, slow | about 0.5 ns | 0.665 ns (own check) | same tree |
| static IR drop | 3% per rail | 0.06% (0.72 mV) | 0.06% |
| power on the workload | about 110 mW estimated | 32.5 mW (SRAMs 16.2, clock 9.9) | 33.2 mW |
| outline | 2:1, 53% start utilization | die 2162.88 x 1096.20 um, 53.0% at floorplan, 57.5% routed | same |
| routing | Metal1 to Metal5, no TopMetal2 | 0 overflow, 0 router violations, 0 TopMetal2 shapes | same |
| DRC, LVS | clean, no waiver | 0 markers, clean | 0 markers, clean |
| logic cells | about 31,000 (ceiling 62,000) | 16,328 at GRAD_PLANES = 4 | same netlist |
| coverage, mutants | 90% lines and branches; mutant bars | 100% lines, 99.6% branches; 28/30 and 18/20 | same |

Sources: `runs/clean-rebuild-signoff.rst`, where `make signoff` rebuilt both revisions
in a fresh clone at commit c3e2d83 and gave SIGNOFF PASS for each (base 30 checks, ECO 32
checks, lock included); the ECO round itself in `runs/eco-round1.rst`; mutants from
`runs/mutant-survivors.rst`, own checks from `runs/own-checks.rst`. Both
configurations' figures are recorded in `runs/signoff.csv`.

## Status

RTL freeze is declared at commit 2ca2611. From then on an RTL change needs a reason
from a report, a review or a failing test, written in its commit. The netlist and
the base database are frozen for the ECO.

Closed: specification, interface and review table; reference model and cases;
RTL; testbench with coverage and mutants; constraints by mode; synthesis, scan,
floorplan, power grid, placement, clock trees, routing, GDS; sign-off of the base
from a clean checkout; the 120 MHz ECO round and its sign-off; hand-off views.

Open and known weaknesses:

- **Size.** The complete function synthesizes to 16,328 logic cells at the largest
  GRAD_PLANES, about half the planned 31,000. No logic is added to reach a size.
  The gradient engine (about 2,300 cells against an estimate of 5,500) is the main
  difference; `runs/trial-synthesis.rst` gives the count per unit.
- **ECO round.** The signed-off base already meets 8.333 ns, so round 1 changed no
  cell. Its repair path ran to a passing sign-off only on an earlier base (4 cells
  resized, 62 hold buffers), and repair on extracted parasitics stops in the
  resizer (RSZ-0074), as `runs/eco-round1.rst` describes.
- **Hold margin** is 46 ps at the fast corner on both revisions.
- **Not reachable at the ports:** a configuration write refused because the path is
  still busy after a disable (the next APB request always reaches the core after the
  pipeline has drained at the plan's clocks), and the mutant survivors listed with
  their reasons in `runs/mutant-survivors.rst`.
- **Random start in RTL simulation.** Clock-gated banks keep their start value when
  the synchronized reset never has a falling edge in simulation; the bench's
  power-on sequence gives every clear an edge. Netlists clear on the level.
- **IR drop** is fed over all 28 TopMetal1 pin shapes of each supply, as the chip
  top joins them. The top's own drop adds to the block's.
- **Flat timing across a hierarchy** does not apply: the design is one level.
- `signoff/pending` is empty: nothing is waived.

## Use

Tools the project needs: the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, Icarus, KLayout, Python 3 with pytest,
and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests and the case-file check, sign-off's lock, design,
bench, coverage and mutant checks on the RTL, the flow through global placement
with its gates (flow checks, floorplan and scan check, `signoff run --early`), the
scan shift on the placed netlist and the four-state runs. It took 12 minutes in a fresh
clone with an empty HOME (commit 8f15327, exit 0).

`make signoff` rebuilds everything from a clean checkout: the base to GDS and its
sign-off, the own checks, the ECO round and its sign-off, the own checks on the ECO
database, and the hand-off views of both revisions (`build/views/base`,
`build/views/eco`: GDS, abstract LEF, Liberty per corner, netlist, SPEF per corner,
SDC, pin order). It took 69 minutes on 8 threads, without the base views. Stage targets: `make
synth`, `place`, `cts`, `route`, `final`, `gds`, `eco`, `views`.

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: function, pipeline, floorplan, clocking, budgets.
- `doc/interface.rst`: ports, registers, access outcomes, resets, BIST.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `views/edge_smoother.lef`, `views/edge_smoother.pins`: abstract and pin order for
  the chip top, held equal to the built ones by the ECO sign-off.
- `runs/`: the run table and a record of each run that decided something.
