#!/usr/bin/env python3
"""Copies a SPEF without the named nets, so that a round's estimates stand for the nets that it changed."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--cells", help="file with the names of removed cells, whose pins go from couplings")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.nets) as listing:
        wanted = {line.strip() for line in listing if line.strip()}
    cells = set()
    if arguments.cells:
        with open(arguments.cells) as listing:
            cells = {line.strip() for line in listing if line.strip()}
    with open(arguments.source) as spef:
        lines = spef.readlines()

    index_of = {}
    for line in lines:
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match:
            index_of[match.group(2).replace("\\", "")] = match.group(1)
        elif index_of and line.startswith("*PORTS"):
            break
    missing = sorted(name for name in wanted | cells if name not in index_of)
    if missing:
        sys.exit(f"FAIL {len(missing)} nets not in {arguments.source}: {' '.join(missing[:5])}")
    dropped_indices = {index_of[name] for name in wanted}
    removed_indices = dropped_indices | {index_of[name] for name in cells}

    # Coupling capacitors of other nets to a dropped net or a removed cell's pin go too
    def couples_to_dropped(line):
        fields = line.split()
        return len(fields) == 4 and any(field.split(":")[0] in removed_indices for field in fields[1:3])

    kept = []
    dropping = False
    dropped = 0
    couplings = 0
    for line in lines:
        if line.startswith("*D_NET "):
            dropping = line.split()[1] in dropped_indices
            dropped += dropping
        if dropping:
            pass
        elif couples_to_dropped(line):
            couplings += 1
        else:
            kept.append(line)
        if line.startswith("*END"):
            dropping = False
    if dropped != len(dropped_indices):
        sys.exit(f"FAIL dropped {dropped} of {len(dropped_indices)} nets from {arguments.source}")
    with open(arguments.target, "w") as spef:
        spef.writelines(kept)
    print(f"spef {arguments.target}: {dropped} nets and {couplings} coupling capacitors to them left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
