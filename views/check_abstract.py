"""Abstract of a revision as OpenROAD reads it: obstructions over the die and antenna areas on every signal pin.

Run with OpenROAD's Python: openroad -python -exit views/check_abstract.py --lef L --database D
"""
import argparse
import os
import sys

import odb
from openroad import Tech

FIRST_LAYER = "Metal1"
LAST_LAYER = "TopMetal1"
TOP_LAYER = "TopMetal2"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--database", required=True, help="routed database whose die the abstract must cover")
    parser.add_argument("--tech", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--show", nargs="*", default=[], help="pins whose antenna areas are printed")
    return parser.parse_args()


def covers(boxes, width, height):
    """True when the union of the boxes covers the rectangle from the origin to width, height."""
    xs = sorted({0, width} | {x for box in boxes for x in (box[0], box[2]) if 0 < x < width})
    ys = sorted({0, height} | {y for box in boxes for y in (box[1], box[3]) if 0 < y < height})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                return False
    return True


def main():
    arguments = parse_arguments()
    for path in (arguments.lef, arguments.database, arguments.tech):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Writer named on the first line
    with open(arguments.lef) as source:
        first = source.readline()
    if not (first.startswith("# ") and "written by" in first):
        fail(f"first line of {arguments.lef} does not say what wrote it: {first.strip()}")

    # Die of the routed revision
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None or database.getChip() is None:
        fail(f"cannot read {arguments.database}")
    die = database.getChip().getBlock().getDieArea()
    width = die.xMax() - die.xMin()
    height = die.yMax() - die.yMin()

    # The abstract through OpenROAD's LEF reader
    tech = Tech()
    tech.readLef(arguments.tech)
    tech.readLef(arguments.lef)
    master = tech.getDB().findMaster("edge_smoother")
    if master is None:
        fail(f"OpenROAD read no macro edge_smoother from {arguments.lef}")
    if (master.getWidth(), master.getHeight()) != (width, height):
        fail(f"SIZE {master.getWidth()} x {master.getHeight()} differs from the die {width} x {height}")

    # Obstructions on Metal1 to TopMetal1, none on TopMetal2
    layers = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
    blocked = layers[layers.index(FIRST_LAYER):layers.index(LAST_LAYER) + 1]
    boxes = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None:
            boxes.setdefault(layer.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    unit = database.getChip().getBlock().getDbUnitsPerMicron()
    for name in blocked:
        if not covers(boxes.get(name, []), width, height):
            extent = max(box[3] for box in boxes[name]) / unit if name in boxes else 0
            fail(f"obstructions on {name} leave part of the die free, up to y = {extent:g} of {height / unit:g} um")
    if TOP_LAYER in boxes:
        fail(f"{len(boxes[TOP_LAYER])} obstructions on {TOP_LAYER}, which the chip top uses over the block")

    # Antenna areas of every signal pin
    signal = 0
    for term in master.getMTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        signal += 1
        gate = term.getDefaultAntennaModel().getGateArea() if term.hasDefaultAntennaModel() else []
        diffusion = term.getDiffArea()
        direction = term.getIoType()
        if direction == "INPUT" and not gate:
            fail(f"input {term.getName()} has no ANTENNAGATEAREA")
        if direction == "OUTPUT" and not diffusion:
            fail(f"output {term.getName()} has no ANTENNADIFFAREA")
        if direction not in ("INPUT", "OUTPUT") and not (gate or diffusion):
            fail(f"{direction.lower()} {term.getName()} has no antenna area")
        if term.getName() in arguments.show:
            areas = [f"{kind} {value:g} on {layer.getName()}" for kind, pairs in (("gate", gate), ("diffusion", diffusion))
                     for value, layer in pairs]
            print(f"pin {term.getName()} {direction.lower()}: {', '.join(areas)}")
    if signal == 0:
        fail(f"no signal pins in {arguments.lef}")

    print(f"abstract {arguments.lef} PASS: obstructions cover 0 0 {width / unit:g} {height / unit:g} "
          f"on {blocked[0]} to {blocked[-1]}, none on {TOP_LAYER}, {signal} signal pins with antenna areas")


main()
