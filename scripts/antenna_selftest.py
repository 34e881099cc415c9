"""Self-test of the strict antenna check (scripts/check_antenna.py) on three small layouts.

Each layout holds one gate of 0.2 um2 whose poly is joined through Metal1 and Via1 to a
Metal2 plate of 100 um2 (a ratio of 500 against the limit of 200):
  - bare:  no diffusion on the net; the check must fail from Metal2 on,
  - late:  a diffusion of 1 um2 joined only through Via2 and Metal3; the kit's deck counts it
           on every layer, the strict copy only from Metal3, so the check must fail on Metal2,
  - early: the same diffusion joined on Metal1; the check must pass.
The test fails unless each outcome is the expected one.
"""

import argparse
import pathlib
import subprocess
import sys

import klayout.db as db

LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0),
          "metal2": (10, 0), "via2": (29, 0), "metal3": (30, 0)}


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def write_case(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_test")
    # Transistor: active 2 x 1 um, poly 0.2 um wide across it, poly pad above with a contact
    box(top, layout, "activ", 0.0, 0.0, 2.0, 1.0)
    box(top, layout, "gatpoly", 0.9, -0.3, 1.1, 1.6)
    box(top, layout, "gatpoly", 0.8, 1.6, 1.2, 2.0)
    box(top, layout, "cont", 0.92, 1.72, 1.08, 1.88)
    box(top, layout, "metal1", 0.8, 1.6, 1.2, 2.6)
    box(top, layout, "via1", 0.905, 2.305, 1.095, 2.495)
    # Metal2 plate of 10 x 10 um joined to the gate's Metal1
    box(top, layout, "metal2", 0.8, 2.2, 10.8, 12.2)
    if diode:
        # Diffusion of 1 um2 with a contact and its own Metal1
        box(top, layout, "activ", 20.0, 0.0, 21.0, 1.0)
        box(top, layout, "cont", 20.42, 0.42, 20.58, 0.58)
        box(top, layout, "metal1", 20.3, 0.3, 20.7, 2.6)
    if diode == "early":
        # Joined on Metal1
        box(top, layout, "metal1", 1.0, 2.2, 20.7, 2.6)
    elif diode == "late":
        # Joined only through Metal3: the diode's Metal1 climbs to Metal3, which drops onto the plate
        box(top, layout, "via1", 20.405, 2.305, 20.595, 2.495)
        box(top, layout, "metal2", 20.3, 2.2, 20.7, 2.6)
        box(top, layout, "via2", 20.405, 2.305, 20.595, 2.495)
        box(top, layout, "via2", 10.405, 2.305, 10.595, 2.495)
        box(top, layout, "metal3", 10.3, 2.2, 20.7, 2.6)
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    check = pathlib.Path(__file__).with_name("check_antenna.py")

    expected = {"bare": (1, "Ant.b_Metal2"), "late": (1, "Ant.b_Metal2"), "early": (0, None)}
    failures = 0
    for case, (code, rule) in expected.items():
        gds = out / f"{case}.gds"
        write_case(gds, None if case == "bare" else case)
        run = subprocess.run([sys.executable, str(check), "--gds", str(gds), "--top", "antenna_test",
                              "--out", str(out / case), "--threads", "1"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (out / f"{case}.txt").write_text(run.stdout)
        found = (rule is None) or any(line.strip().startswith(f"{rule}:") for line in run.stdout.splitlines())
        verdict = run.returncode == code and found
        failures += not verdict
        print(f"{'ok' if verdict else 'WRONG'} {case}: exit {run.returncode} (expected {code})"
              + (f", {rule} {'marked' if found else 'not marked'}" if rule else ""))
        if not verdict:
            print(run.stdout)
    if failures:
        print(f"FAIL antenna check self-test: {failures} of {len(expected)} cases wrong")
        sys.exit(1)
    print(f"PASS antenna check self-test: {len(expected)} cases")


if __name__ == "__main__":
    main()
