#!/usr/bin/env python3
"""Counts the standard cells that an ECO resized, added, removed or moved against the base, and the
nets that it routed again.

Run under OpenROAD's Python: openroad -python -exit eco/count_changes.py --base BASE.odb --eco ECO.odb
"""
import argparse
import os
import re
import sys

import odb

# Fill carries no logic and is placed again after every round
FILL_CELLS = {"sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--limit-pct", type=float, default=4.0)
    parser.add_argument("--list", help="file for the changed cells, one a line")
    parser.add_argument("--base-def", help="DEF of the base, to count rerouted nets")
    parser.add_argument("--eco-def", help="DEF of the round")
    return parser.parse_args()


def standard_cells(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL missing database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL no block in {path}")
    cells = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName() in FILL_CELLS:
            continue
        cells[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    if not cells:
        sys.exit(f"FAIL no standard cell in {path}")
    return cells


def net_wiring(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL missing DEF {path}")
    with open(path) as design:
        text = design.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        sys.exit(f"FAIL no NETS section in {path}")
    wiring = {}
    for statement in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        routing = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b.*", statement.group(2), re.S)
        wiring[statement.group(1)] = " ".join(routing.group(0).split()) if routing else ""
    if not wiring:
        sys.exit(f"FAIL no net in {path}")
    return wiring


def main():
    arguments = parse_arguments()
    base = standard_cells(arguments.base)
    eco = standard_cells(arguments.eco)

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = sorted(name for name in set(base) & set(eco) if base[name][0] != eco[name][0])
    moved = sorted(name for name in set(base) & set(eco)
                   if base[name][0] == eco[name][0] and base[name][1:] != eco[name][1:])
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(base)

    if arguments.list:
        with open(arguments.list, "w") as listing:
            for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in names:
                    listing.write(f"{kind} {name}\n")

    print(f"base standard cells {len(base)}, eco standard cells {len(eco)}")
    print(f"resized {len(resized)}, added {len(added)}, removed {len(removed)}, moved (same size) {len(moved)}")
    if arguments.base_def and arguments.eco_def:
        base_wiring = net_wiring(arguments.base_def)
        eco_wiring = net_wiring(arguments.eco_def)
        rerouted = sorted(name for name, wiring in eco_wiring.items() if base_wiring.get(name) != wiring)
        gone = sorted(set(base_wiring) - set(eco_wiring))
        print(f"rerouted nets {len(rerouted)} (new or with other wiring), nets removed {len(gone)}")
        if arguments.list:
            with open(arguments.list, "a") as listing:
                for name in rerouted:
                    listing.write(f"rerouted {name}\n")

    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"{verdict} changed cells {changed} = {share:.2f}% of the base, limit {arguments.limit_pct:.2f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
