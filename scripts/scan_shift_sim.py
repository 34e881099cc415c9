#!/usr/bin/env python3
"""Scan shift simulation of every chain in a stitched netlist (Icarus, kit cell models)."""
import argparse
import re
import sys
from pathlib import Path

from icarus import fail, simulate

CHAIN_LINE = re.compile(r"^chain (\d+) (\w+) +(\d+) flops, first .*, last .*$")
RESULT_LINE = re.compile(r"^chain (\d+) (PASS|FAIL) ")
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+\S+\s*\(", re.MULTILINE)
CHAINS = 9


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1200)
    return parser.parse_args()


def read_chains(path):
    if not path.is_file():
        fail(f"missing chain report {path}")
    chains = {}
    for line in path.read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if not match or match.group(2) not in ("clk", "pclk"):
            fail(f"unparsed line in {path}: {line}")
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return [chains[chain] for chain in range(CHAINS)]


def main():
    arguments = parse_arguments()
    netlist = Path(arguments.netlist)
    out = Path(arguments.out)
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    chains = read_chains(Path(arguments.chains))
    lengths = [length for clock, length in chains]

    # Every scan flop of the netlist on some chain
    flops = len(SCAN_FLOP.findall(netlist.read_text()))
    print(f"netlist {netlist}: {flops} scan flops, chains {' '.join(map(str, lengths))} (sum {sum(lengths)})")
    if flops != sum(lengths):
        fail(f"{flops} scan flops in the netlist, {sum(lengths)} on the chains")

    out.mkdir(parents=True, exist_ok=True)
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs.append("+pclk_chains=" + "".join("1" if clock == "pclk" else "0" for clock, length in reversed(chains)))
    lines = simulate(Path(__file__).with_name("scan_shift_tb.sv"), "scan_shift_tb", [netlist], out,
                     plusargs, arguments.timeout)
    for line in lines:
        print(line)

    # One line a chain and one summary
    results = {int(match.group(1)): match.group(2) for match in map(RESULT_LINE.match, lines) if match}
    summary = [line for line in lines if line.startswith("SCAN ")]
    if sorted(results) != list(range(CHAINS)) or len(summary) != 1:
        fail(f"results for chains {sorted(results)}, {len(summary)} summary lines")
    if not summary[0].startswith("SCAN PASS") or "FAIL" in results.values():
        print("scan_shift_sim: FAIL")
        sys.exit(1)
    print("scan_shift_sim: PASS")


if __name__ == "__main__":
    main()
