"""Hold delay cells of a routed database by the paths they pad.

Run with: openroad -python -exit scripts/hold_cells.py --database FILE [--out FILE]
"""
import argparse
import os
import re
import sys

import odb

HOLD = re.compile(r"hold\d+$")
PORT_BUFFER = re.compile(r"input\d+$")
CLASSES = ("port inputs", "scan only", "shared with scan", "functional")


def fail(message):
    print(f"hold_cells: {message}", file=sys.stderr)
    sys.exit(1)


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None]
    if len(nets) != 1:
        fail(f"{inst.getName()} drives {len(nets)} nets")
    return nets[0]


def input_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getNet() is not None
            and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
    if len(nets) != 1:
        fail(f"{inst.getName()} has {len(nets)} input nets")
    return nets[0]


def driver(net):
    """Cell or port that drives a net, through other hold cells."""
    for _ in range(64):
        if net.getBTerms() and any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return "port"
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            fail(f"net {net.getName()} has {len(drivers)} drivers")
        if not HOLD.match(drivers[0].getName()):
            return drivers[0].getName()
        net = input_net(drivers[0])
    fail(f"hold chain above {net.getName()} longer than 64 cells")


def loads(net, seen=None):
    """Pins that a net reaches, through other hold cells."""
    seen = set() if seen is None else seen
    result = []
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        if HOLD.match(inst.getName()):
            if inst.getName() not in seen:
                seen.add(inst.getName())
                result += loads(output_net(inst), seen)
        else:
            result.append(iterm)
    result += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return result


def classify(inst):
    start = driver(input_net(inst))
    if start == "port" or PORT_BUFFER.match(start):
        return "port inputs"
    pins = loads(output_net(inst))
    if not pins:
        fail(f"{inst.getName()} reaches no load")
    scan = [pin for pin in pins if isinstance(pin, odb.dbITerm) and pin.getMTerm().getName() == "SCD"]
    if len(scan) == len(pins):
        return "scan only"
    if scan:
        return "shared with scan"
    return "functional"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        fail(f"no database {args.database}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.database)
    except Exception as error:
        fail(f"cannot read {args.database}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{args.database} holds no block")
    block = chip.getBlock()

    counts = dict.fromkeys(CLASSES, 0)
    masters = {}
    macro_inputs = 0
    for inst in block.getInsts():
        if not HOLD.match(inst.getName()):
            continue
        counts[classify(inst)] += 1
        master = inst.getMaster().getName()
        masters[master] = masters.get(master, 0) + 1
        if any(isinstance(pin, odb.dbITerm) and pin.getInst().getMaster().isBlock()
               for pin in loads(output_net(inst))):
            macro_inputs += 1

    total = sum(counts.values())
    lines = [f"hold delay cells in {args.database}: {total}"]
    lines += [f"  {name}: {counts[name]}" for name in CLASSES]
    lines.append(f"  of them reaching an SRAM input: {macro_inputs}")
    lines.append("  masters: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)


main()
