#!/usr/bin/env python3
"""Writes the ECO revision's design file: the base design.json with the core clock at the ECO period."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("base")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.base) as source:
        design = json.load(source)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"FAIL expected one clk entry in {arguments.base}, found {len(clocks)}")
    clocks[0]["period_ns"] = arguments.period
    clocks[0]["target_ns"] = arguments.period
    with open(arguments.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
