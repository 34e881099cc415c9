#!/usr/bin/env python3
"""Four-state simulation: no output unknown after both resets (Icarus, kit cell models)."""
import argparse
import json
import sys
from pathlib import Path

from icarus import fail, simulate


def parse_arguments():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--rtl", metavar="DESIGN_JSON")
    parser.add_argument("--out", default="build/checks/xprop")
    parser.add_argument("--timeout", type=int, default=1200)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if arguments.rtl:
        try:
            design = json.loads(Path(arguments.rtl).read_text())["files"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"no RTL file list in {arguments.rtl}: {error}")
    else:
        design = [arguments.netlist]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = simulate(Path(__file__).with_name("four_state_tb.sv"), "four_state_tb", design, out,
                     timeout=arguments.timeout)
    for line in lines:
        print(line)

    summary = [line for line in lines if line.startswith("FOUR STATE ")]
    if len(summary) != 1:
        fail(f"{len(summary)} summary lines from the simulation")
    if not summary[0].startswith("FOUR STATE PASS"):
        print("four_state_sim: FAIL")
        sys.exit(1)
    print("four_state_sim: PASS")


if __name__ == "__main__":
    main()
