#!/usr/bin/env python3
"""Worst supply current density per layer and via layer, from sign-off's IR segment currents.

Run under OpenROAD's Python:
    openroad -python -exit scripts/current_density.py --ir build/signoff/edge_smoother/ir [--odb ...] [--lef ...]
"""
import argparse
import collections
import csv
import os
import re
import sys
from pathlib import Path

import odb

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 10.0


def fail(message):
    print(f"current_density: FAIL {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.current.csv")
    parser.add_argument("--odb", help="default: the database that the same sign-off run read, layout/final.odb")
    parser.add_argument("--lef", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()
    arguments.odb = arguments.odb or str(Path(arguments.ir).parent / "layout" / "final.odb")
    return arguments


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width on routing layers, mA per cut on cut layers."""
    if not Path(path).is_file():
        fail(f"missing technology LEF {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS\b(.*?)^END UNITS", text, re.M | re.S)
    if units and "CURRENT" in units.group(1) and not re.search(r"CURRENT\s+MILLIAMPS\s+1000\s*;", units.group(1)):
        fail(f"{path} sets a current unit other than the default mA")
    limits = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        lines = [line.split("#")[0] for line in body.splitlines() if "DCCURRENTDENSITY" in line.split("#")[0]]
        if not lines:
            continue
        match = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;\s*", lines[0])
        if len(lines) != 1 or not match or not kind:
            fail(f"{path}: cannot read the current limit of layer {name}")
        limits[name] = (kind.group(1), float(match.group(1)))
    if not limits:
        fail(f"{path} has no DCCURRENTDENSITY")
    return limits


class Shapes:
    """Supply net shapes of one layer in square bins, for lookup by point."""

    def __init__(self, micron):
        self.step = round(BIN_UM * micron)
        self.bins = collections.defaultdict(list)

    def add(self, box):
        for column in range(box[0] // self.step, box[2] // self.step + 1):
            for row in range(box[1] // self.step, box[3] // self.step + 1):
                self.bins[column, row].append(box)

    def at(self, point):
        x, y = point
        return [box for box in self.bins.get((x // self.step, y // self.step), [])
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


def shapes_of(block, net, micron):
    """Wire shapes per layer, and via cut counts per cut layer, of a supply net."""
    wires = collections.defaultdict(lambda: Shapes(micron))
    vias = collections.defaultdict(lambda: Shapes(micron))
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                wires[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            cuts = collections.Counter()
            for part in via.getBoxes():
                if part.getTechLayer().getType() == "CUT":
                    cuts[part.getTechLayer().getName()] += 1
                    continue
                # Enclosures count as wire, since a via stack may have no strap on its middle layers
                wires[part.getTechLayer().getName()].add((x + part.xMin(), y + part.yMin(),
                                                          x + part.xMax(), y + part.yMax()))
            if len(cuts) != 1:
                fail(f"via {via.getName()} of {net.getName()} has cuts on {len(cuts)} layers")
            layer, count = cuts.popitem()
            vias[layer].add((box.xMin(), box.yMin(), box.xMax(), box.yMax(), count))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                wires[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for terminal in net.getITerms():
        for layer, rect in terminal.getGeometries():
            if layer.getType() == "ROUTING":
                wires[layer.getName()].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return wires, vias


def width_of(shapes, first, second, micron):
    """Width in um of the conductor under a segment, or None where an end lies on no shape.

    Most segments lie in one shape, and take its width across the segment. Inside a cell's
    supply pin the solver also joins nodes of two overlapping shapes, and such a segment takes
    the narrower of the two.
    """
    def across(box):
        if first[1] == second[1] and first[0] != second[0]:
            return box[3] - box[1]
        if first[0] == second[0] and first[1] != second[1]:
            return box[2] - box[0]
        return min(box[2] - box[0], box[3] - box[1])

    at_first, at_second = shapes.at(first), shapes.at(second)
    common = [box for box in at_first if box in at_second]
    if common:
        return max(map(across, common)) / micron
    if not at_first or not at_second:
        return None
    return min(max(map(across, at_first)), max(map(across, at_second))) / micron


def cut_between(tech, lower, upper):
    """The cut layer between two adjacent routing layers."""
    low, high = tech.findLayer(lower), tech.findLayer(upper)
    if low is None or high is None:
        fail(f"unknown layer {lower} or {upper}")
    if low.getRoutingLevel() > high.getRoutingLevel():
        low, high = high, low
    cut = low.getUpperLayer()
    if cut is None or cut.getType() != "CUT" or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != high.getName():
        fail(f"{lower} and {upper} are not adjacent routing layers")
    return cut.getName()


def worst_of(path, net, tech, wires, vias, limits, micron):
    """Per layer, the segment with the highest current over its limit."""
    if not path.is_file():
        fail(f"missing {path}")
    worst = {}
    cuts_of = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != COLUMNS:
            fail(f"{path}: header is {header}, expected {COLUMNS}")
        count = 0
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path} line {number}: {len(row)} fields")
            try:
                first = (round(float(row[1]) * micron), round(float(row[2]) * micron))
                second = (round(float(row[4]) * micron), round(float(row[5]) * micron))
                amperes = abs(float(row[6]))
            except ValueError:
                fail(f"{path} line {number}: not a number in {row}")
            count += 1
            if row[0] == row[3]:
                layer = row[0]
                size = width_of(wires[layer], first, second, micron) if layer in wires else None
                if size is None:
                    fail(f"{path} line {number}: no {layer} shape of {net} holds the segment {row[1:3]} to {row[4:6]}")
            else:
                if (row[0], row[3]) not in cuts_of:
                    cuts_of[(row[0], row[3])] = cut_between(tech, row[0], row[3])
                layer = cuts_of[(row[0], row[3])]
                # The solver puts one end at the via's centre and the other on the nearest node below
                found = set(vias[layer].at(first) + vias[layer].at(second)) if layer in vias else set()
                if not found:
                    fail(f"{path} line {number}: no {layer} via of {net} at {row[1:3]} or {row[4:6]}")
                size = min(box[4] for box in found)
            if layer not in limits:
                fail(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
            kind, limit = limits[layer]
            density = amperes * 1e3 / size
            entry = (density / limit, amperes, size, density, limit, kind, row[1], row[2])
            if layer not in worst or entry > worst[layer]:
                worst[layer] = entry
        if count == 0:
            fail(f"{path} has no segments")
    print(f"current_density: {path}: {count} segments")
    return worst


def main():
    arguments = parse_arguments()
    limits = read_limits(arguments.lef)
    if not Path(arguments.odb).is_file():
        fail(f"missing database {arguments.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    if database.getChip() is None:
        fail(f"{arguments.odb} holds no block")
    block = database.getChip().getBlock()
    tech = database.getTech()
    micron = block.getDbUnitsPerMicron()

    table = []
    for name in arguments.nets:
        net = block.findNet(name)
        if net is None or not net.isSpecial():
            fail(f"no supply net {name} in {arguments.odb}")
        wires, vias = shapes_of(block, net, micron)
        worst = worst_of(Path(arguments.ir) / f"{name}.current.csv", name, tech, wires, vias, limits, micron)
        levels = {layer.getName(): number for number, layer in enumerate(tech.getLayers())}
        for layer in sorted(worst, key=lambda layer: levels.get(layer, -1)):
            table.append((name, layer, *worst[layer]))

    # Wires in mA per um of width, vias in mA per cut
    print(f"{'net':<5} {'layer':<10} {'worst mA':>9} {'width':>9} {'density':>9} {'limit':>6} {'unit':<7} {'ratio':>7}  at x, y um")
    for name, layer, ratio, amperes, size, density, limit, kind, x, y in table:
        width, unit = (f"{size:.2f} um", "mA/um") if kind == "ROUTING" else (f"{size} cuts", "mA/cut")
        print(f"{name:<5} {layer:<10} {amperes * 1e3:9.4f} {width:>9} {density:9.4f} {limit:6g} {unit:<7} {ratio:7.2%}  {x}, {y}")

if __name__ == "__main__":
    main()
