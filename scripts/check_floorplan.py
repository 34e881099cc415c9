#!/usr/bin/env python3
"""Holds the floorplan and placed databases to the floorplan and scan targets.

Run under OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py [options]
"""
import argparse
import math
import re
import sys

import odb

LINE_BUFFERS = {"u_line_buffer0": ("north", "R0"), "u_line_buffer1": ("north", "R0"),
                "u_line_buffer2": ("south", "MX"), "u_line_buffer3": ("south", "MX")}
# Pulse tables: in the base at the north and south core edges, in the single-port derivative
# as a block at the east end of the band between the line-buffer rows, pairs facing each other
PULSE_TABLES = {"u_pulse_table0": ("north", "R0"), "u_pulse_table1": ("north", "R0"),
                "u_pulse_table2": ("south", "MX"), "u_pulse_table3": ("south", "MX")}
LEVELS = ("base", "single_port")
SOUTH_PORTS = ("apb_", "bist_", "scan_", "clk", "rst_n", "pclk", "presetn")
SOUTH_GROUPS = (("bist",), ("scan",), ("clk", "rst_n", "pclk", "presetn"), ("apb",))
TRACK = 0.48


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/flow/2_floorplan.odb")
    parser.add_argument("--placed", default="build/flow/4_place.odb")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--channel", type=float, default=45.0)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--top-layer", default="Metal5")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--level", choices=LEVELS, default="base")
    parser.add_argument("--field", type=float, default=156.0, help="least width of the south pin field, um")
    return parser.parse_args()


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def macros_of(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


def find(macros, part):
    names = [name for name in macros if f".{part}." in f".{name}."]
    return macros[names[0]] if len(names) == 1 else None


def check_outline(check, block, args, micron):
    die = block.getDieArea()
    core = block.getCoreArea()
    ratio = core.dx() / core.dy()
    check.expect(abs(ratio - args.aspect) / args.aspect < 0.01,
                 f"core is {core.dx() / micron:.1f} x {core.dy() / micron:.1f} um, ratio {ratio:.3f}, not {args.aspect}")
    check.expect(die.dx() > die.dy(), "long side of the die is not west to east")


def check_utilization(check, block, args, micron):
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = area / (core.dx() * core.dy())
    check.expect(abs(utilization - args.utilization) < 0.005,
                 f"starting utilization {utilization:.4f}, not {args.utilization}")


def check_macros(check, block, args, micron):
    macros = macros_of(block)
    core = block.getCoreArea()
    check.expect(len(macros) == 9, f"{len(macros)} macros, not 9")
    for part, (row, orient) in list(LINE_BUFFERS.items()) + list(PULSE_TABLES.items()):
        inst = find(macros, part)
        if inst is None:
            check.expect(False, f"no single macro for {part}")
            continue
        box = inst.getBBox()
        check.expect(inst.getOrient() == orient, f"{part} is {inst.getOrient()}, not {orient}")
        if args.level == "single_port" and part in PULSE_TABLES:
            continue
        edge = box.yMax() == core.yMax() if row == "north" else box.yMin() == core.yMin()
        check.expect(edge, f"{part} is not flush with the {row} core edge")
    if args.level == "single_port":
        check_table_block(check, macros, args, micron)
    for part in ("u_line_buffer0", "u_line_buffer3"):
        inst = find(macros, part)
        check.expect(inst is not None and inst.getBBox().xMin() == core.xMin(), f"{part} is not flush with the west core edge")
    for part in ("u_pulse_table1", "u_pulse_table2"):
        inst = find(macros, part)
        check.expect(inst is not None and core.xMax() - inst.getBBox().xMax() < micron, f"{part} is not at the east core edge")
    tag = find(macros, "u_tag_buffer")
    check.expect(tag is not None and tag.getOrient() == "R90", "tag buffer is not turned R90 with its pins to the east")
    if tag is not None:
        check.expect(tag.getBBox().xMin() == core.xMin(), "tag buffer is not in the west band")

    # Channels between macros that face each other
    boxes = [(name, inst.getBBox()) for name, inst in macros.items()]
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            gap_x = max(other_box.xMin() - box.xMax(), box.xMin() - other_box.xMax())
            gap_y = max(other_box.yMin() - box.yMax(), box.yMin() - other_box.yMax())
            gap = max(gap_x, gap_y) / micron
            check.expect(gap >= args.channel, f"channel of {gap:.1f} um between {name} and {other}")


def check_table_block(check, macros, args, micron):
    north_row = min(find(macros, part).getBBox().yMin() for part in ("u_line_buffer0", "u_line_buffer1"))
    south_row = max(find(macros, part).getBBox().yMax() for part in ("u_line_buffer2", "u_line_buffer3"))
    tables = {part: find(macros, part) for part in PULSE_TABLES}
    if None in tables.values():
        return
    for part, inst in tables.items():
        box = inst.getBBox()
        inside = box.yMin() - south_row >= args.channel * micron and north_row - box.yMax() >= args.channel * micron
        check.expect(inside, f"{part} is not in the band between the line-buffer rows with a {args.channel} um channel")
    north = min(tables[part].getBBox().yMin() for part in ("u_pulse_table0", "u_pulse_table1"))
    south = max(tables[part].getBBox().yMax() for part in ("u_pulse_table2", "u_pulse_table3"))
    check.expect(north - south >= args.channel * micron, "pulse-table pairs leave no gap between them")


def check_keepouts(check, block, args, micron):
    halo = args.halo * micron - micron // 100
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for box in boxes:
            gap_x = max(box.xMin() - cell.xMax(), cell.xMin() - box.xMax())
            gap_y = max(box.yMin() - cell.yMax(), cell.yMin() - box.yMax())
            if max(gap_x, gap_y) < halo:
                intruders.append(inst.getName())
    check.expect(not intruders, f"{len(intruders)} cells inside a macro halo, first {intruders[:3]}")


def check_pins(check, block, args, micron):
    die = block.getDieArea()
    macros = macros_of(block)
    line2 = find(macros, "u_line_buffer2")
    field_end = south_field_end(block, macros, args)
    video_window = None
    if args.level == "single_port" and None not in [find(macros, part) for part in PULSE_TABLES]:
        video_window = (max(find(macros, part).getBBox().yMax() for part in ("u_pulse_table2", "u_pulse_table3")),
                        min(find(macros, part).getBBox().yMin() for part in ("u_pulse_table0", "u_pulse_table1")))
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            check.expect(False, f"pin {name} has no shape")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if name.startswith("sr_"):
            check.expect(box.xMin() == die.xMin() and layer == "Metal3", f"pin {name} is not on the west edge in Metal3")
        elif name.startswith("vm_"):
            check.expect(box.xMax() == die.xMax() and layer == "Metal3", f"pin {name} is not on the east edge in Metal3")
            if video_window is not None:
                check.expect(video_window[0] <= box.yMin() and box.yMax() <= video_window[1],
                             f"pin {name} is not between the pulse-table pairs")
        elif name.startswith(SOUTH_PORTS):
            field = line2 is not None and field_end is not None and \
                line2.getBBox().xMax() <= box.xMin() and box.xMax() <= field_end
            check.expect(box.yMin() == die.yMin() and layer in ("Metal2", "Metal4") and field,
                         f"pin {name} is not in the south field east of LB2")
        else:
            check.expect(False, f"pin {name} has no assigned edge")


def south_field_end(block, macros, args):
    """East end of the south field: pulse table 3 in the base, the core's east edge in the derivative."""
    if args.level == "single_port":
        return block.getCoreArea().xMax()
    table3 = find(macros, "u_pulse_table3")
    return table3.getBBox().xMin() if table3 is not None else None


def interface_of(name):
    for index, group in enumerate(SOUTH_GROUPS):
        if name.split("[")[0].split("_")[0] in group or name in group:
            return index
    return None


def check_pin_field(check, block, args, micron):
    die = block.getDieArea()
    macros = macros_of(block)
    line2 = find(macros, "u_line_buffer2")
    field_end = south_field_end(block, macros, args)
    if line2 is None or field_end is None:
        check.expect(False, "no line buffer 2 or pulse table 3 to bound the south field")
        return
    pins = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.yMin() == die.yMin() and bterm.getSigType() not in ("POWER", "GROUND"):
                    pins.append(((box.xMin() + box.xMax()) / 2 / micron, box.getTechLayer().getName(), bterm.getName()))
    pins.sort()
    check.expect(len(pins) > 2, f"{len(pins)} pins on the south edge")
    if len(pins) < 3:
        return

    # Spread over the field inside the halos
    field_from = line2.getBBox().xMax() / micron + args.halo
    field_to = field_end / micron - args.halo
    check.expect(field_to - field_from >= args.field - 0.5,
                 f"south field is {field_to - field_from:.2f} um wide, under {args.field} um")
    extent = pins[-1][0] - pins[0][0]
    check.expect(extent >= 0.9 * (field_to - field_from),
                 f"south pins span {extent:.2f} um of a {field_to - field_from:.2f} um field")

    # Whole tracks, and twice the track pitch on one layer
    tight = [(a[2], b[2]) for a, b in zip(pins, pins[1:]) if b[0] - a[0] < TRACK - 0.005]
    check.expect(not tight, f"{len(tight)} south pin pairs closer than one track, first {tight[:2]}")
    for layer in ("Metal2", "Metal4"):
        same = [pin for pin in pins if pin[1] == layer]
        tight = [(a[2], b[2]) for a, b in zip(same, same[1:]) if b[0] - a[0] < 2 * TRACK - 0.005]
        check.expect(not tight, f"{len(tight)} {layer} south pin pairs closer than {2 * TRACK:.2f} um, first {tight[:2]}")

    # A free track on each side of a clock
    for index, (x, layer, name) in enumerate(pins):
        if name not in ("clk", "pclk"):
            continue
        neighbors = [pins[other] for other in (index - 1, index + 1) if 0 <= other < len(pins)]
        close = [other[2] for other in neighbors if abs(other[0] - x) < 2 * TRACK - 0.005]
        check.expect(not close, f"{name} has no free track toward {close}")

    # Interfaces in runs of their own, west to east
    order = [interface_of(name) for _, _, name in pins]
    check.expect(None not in order, f"south pin {pins[order.index(None)][2] if None in order else ''} belongs to no interface")
    runs = [group for index, group in enumerate(order) if index == 0 or group != order[index - 1]]
    check.expect(runs == sorted(runs) and len(runs) == len(set(runs)),
                 f"south interfaces are not in single runs in the order BIST, scan, clocks and resets, APB: {runs}")


def check_layers(check, block, args, micron):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(args.top_layer).getRoutingLevel()
    check.expect(0 < block.getMaxRoutingLayer() <= top,
                 f"signal routing reaches routing level {block.getMaxRoutingLayer()}, above {args.top_layer}")
    with open("flow/place.tcl") as handle:
        setting = re.search(r"set_routing_layers -signal (\w+)-(\w+)", handle.read())
    check.expect(setting is not None and tech.findLayer(setting.group(2)).getRoutingLevel() <= top,
                 "flow/place.tcl does not keep signals at or below the top layer")
    supply = tech.findLayer(args.supply_layer).getRoutingLevel()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > supply:
                    check.expect(False, f"{net.getName()} has a shape on {layer.getName()}")
                    return
        pins = [box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()]
        check.expect(pins and set(pins) == {args.supply_layer}, f"{net.getName()} pins are on {sorted(set(pins))}")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    """Driver of a net, looking through buffers that repair added."""
    while net is not None:
        if net.getBTerms() and any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return net.getBTerms()[0]
        iterm = driver_of(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("sg13g2_buf_"):
            net = inst.findITerm("A").getNet()
            continue
        return iterm
    return None


def check_scan(check, block, args, micron):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    check.expect(flops and not plain, f"{len(plain)} flops without scan, first {plain[:3]}")
    seen = set()
    for chain in range(args.chains):
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_out is None:
            check.expect(False, f"no port scan_out[{chain}]")
            continue
        source = through_buffers(scan_out.getNet())
        length = 0
        while source is not None and not isinstance(source, odb.dbBTerm):
            inst = source.getInst()
            if not inst.getMaster().getName().startswith("sg13g2_sdf") or inst.getName() in seen:
                break
            seen.add(inst.getName())
            length += 1
            source = through_buffers(inst.findITerm("SCD").getNet())
        reached = isinstance(source, odb.dbBTerm) and source.getName() == f"scan_in[{chain}]"
        check.expect(reached and length > 0, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
    check.expect(len(seen) == len(flops), f"chains hold {len(seen)} of {len(flops)} scan flops")


def main():
    args = parse_arguments()
    check = Checker()
    _, floorplan = load(args.floorplan)
    _, placed = load(args.placed)
    micron = placed.getDbUnitsPerMicron()
    check_outline(check, placed, args, micron)
    check_utilization(check, floorplan, args, micron)
    check_macros(check, placed, args, micron)
    check_keepouts(check, placed, args, micron)
    check_pins(check, placed, args, micron)
    check_pin_field(check, placed, args, micron)
    check_layers(check, placed, args, micron)
    check_scan(check, placed, args, micron)
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


main()
