# Clock tree picture of a routed block, cells and nets coloured by level from the clock port
import argparse
import math
import os
import re
import sys

import odb
from klayout.QtGui import QGuiApplication

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import Canvas, open_block

# Tree cell kinds in legend order: name, master pattern, marker shape
KINDS = [
    ("buffer", r"sg13g2_buf_", "circle"),
    ("inverter", r"sg13g2_inv_", "triangle"),
    ("clock gate", r"sg13g2_s?lgcp_", "square"),
    ("delay cell", r"sg13g2_dly", "diamond"),
]

# Level colours run from dark blue at the port to purple at the leaves
GRADIENT = ["#1a237e", "#1e88e5", "#00acc1", "#43a047", "#c0ca33", "#fbc02d", "#fb8c00", "#e53935", "#d81b60",
            "#8e24aa", "#4a148c"]

MACRO_FILL = "#f6f6f6"
MACRO_FRAME = "#a8a8a8"
MACRO_TEXT = "#909090"
OUTLINE = "#202020"
INK = "#000000"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--width", type=int, default=3000)
    return parser.parse_args()


def fail(message):
    print(f"clock_tree_picture: FAIL {message}")
    sys.exit(1)


def kind_of(master):
    for index, (_, pattern, _) in enumerate(KINDS):
        if re.match(pattern, master.getName()):
            return index
    return None


def level_colour(level, deepest):
    position = level / max(deepest, 1) * (len(GRADIENT) - 1)
    low = min(int(position), len(GRADIENT) - 2)
    fraction = position - low
    start = GRADIENT[low]
    end = GRADIENT[low + 1]
    channels = [round(int(start[i:i + 2], 16) * (1 - fraction) + int(end[i:i + 2], 16) * fraction) for i in (1, 3, 5)]
    return "#" + "".join(f"{channel:02x}" for channel in channels)


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


def main():
    args = parse_arguments()
    block, micron, die_width, die_height = open_block(args.database, fail)

    def centre(box):
        return (box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron

    port = block.findBTerm(args.clock)
    if port is None:
        fail(f"no port named {args.clock} in {args.database}")
    root = port.getNet()
    if root is None:
        fail(f"port {args.clock} has no net in {args.database}")
    if not port.getBPins():
        fail(f"port {args.clock} has no pin shape in {args.database}")
    port_location = centre(port.getBPins()[0].getBBox())

    # Trace from the port, breadth first, so a cell's level is its depth below the port net
    nets = []
    cells = []
    registers = 0
    macro_pins = 0
    others = []
    unfollowed = []
    queue = [(root, 0, port_location)] if root.getSigType() == "CLOCK" else []
    visited = {root.getId()}
    while queue:
        net, level, source = queue.pop(0)
        loads = []
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            clock_pin = iterm.getMTerm().getSigType() == "CLOCK"
            kind = kind_of(master)

            if master.isBlock() and clock_pin:
                macro_pins += 1
                loads.append((centre(iterm.getBBox()), "macro"))
                continue
            location = centre(inst.getBBox())
            if kind is not None and (clock_pin or KINDS[kind][0] != "clock gate"):
                output = next((term.getNet() for term in inst.getITerms()
                               if term.getIoType() == "OUTPUT" and term.getNet() is not None), None)
                cells.append((inst, level + 1, kind, location, output is None))
                loads.append((location, "cell"))
                if output is None or output.getId() in visited:
                    continue
                visited.add(output.getId())
                if output.getSigType() == "CLOCK":
                    queue.append((output, level + 1, location))
                else:
                    unfollowed.append(f"{inst.getName()} -> {output.getName()} ({output.getSigType()})")
            elif master.isSequential() and clock_pin:
                registers += 1
                loads.append((location, "register"))
            else:
                others.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                loads.append((location, "other"))
        for bterm in net.getBTerms():
            if bterm.getId() != port.getId() and bterm.getBPins():
                others.append(f"port {bterm.getName()}")
                loads.append((centre(bterm.getBPins()[0].getBBox()), "other"))
        nets.append((net, level, source, loads))

    if not cells:
        fail(f"no clock tree cell under port {args.clock} in {args.database} "
             f"(net {root.getName()} has signal type {root.getSigType()}, "
             f"{len(root.getITerms())} instance pins)")
    deepest = max(level for _, level, _, _, _ in cells)

    # Text summary
    print(f"clock_tree_picture: port {args.clock}, {args.database}")
    print(f"{'level':>5}  {'kind':<11} {'master':<20} {'cells':>6} {'output open':>12}")
    table = {}
    for inst, level, kind, _, open_output in cells:
        key = (level, kind, inst.getMaster().getName())
        count, opened = table.get(key, (0, 0))
        table[key] = (count + 1, opened + open_output)
    for (level, kind, master), (count, opened) in sorted(table.items()):
        print(f"{level:>5}  {KINDS[kind][0]:<11} {master:<20} {count:>6} {opened:>12}")

    print(f"{'level':>5}  {'nets':>6} {'loads':>7} {'max fanout':>11}  net with the most loads")
    for level in range(deepest + 1):
        group = [(len(loads), net.getName()) for net, net_level, _, loads in nets if net_level == level]
        if group:
            widest = max(group)
            print(f"{level:>5}  {len(group):>6} {sum(count for count, _ in group):>7} {widest[0]:>11}  {widest[1]}")

    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst, _, _, _, _ in cells) / micron ** 2
    fanout, widest_net = max((len(loads), net.getName()) for net, _, _, loads in nets)
    print(f"tree cells {len(cells):,}, area {area:,.1f} um2; levels 1 to {deepest}; "
          f"nets {len(nets):,}, max fanout {fanout} ({widest_net})")
    print(f"sinks {registers + macro_pins:,}: {registers:,} register clock pins, {macro_pins} SRAM clock pins")
    if others:
        print(f"other loads {len(others)}, not counted as sinks: {', '.join(others[:8])}")
    if unfollowed:
        print(f"tree cell outputs on non-clock nets, not followed: {', '.join(unfollowed[:8])}")

    # Legend entries: marker kinds, then one line per level
    kinds = [("star", level_colour(0, deepest), OUTLINE, f"{args.clock} port")]
    for index, (name, _, shape) in enumerate(KINDS):
        total = sum(1 for _, _, kind, _, _ in cells if kind == index)
        kinds.append((shape, "#c0c0c0", OUTLINE, f"{name} ({total:,})"))
    opened = sum(1 for _, _, _, _, open_output in cells if open_output)
    kinds.append(("circle", None, "#606060", f"load cell, output open, drawn hollow ({opened:,})"))
    kinds.append(("register", "#606060", None, f"register clock pin ({registers:,})"))
    kinds.append(("macro", "#606060", INK, f"SRAM clock pin ({macro_pins})"))
    if others:
        kinds.append(("other", None, None, f"other load, a line without a dot ({len(others)})"))

    levels = []
    for level in range(deepest + 1):
        counts = []
        for index, (name, _, _) in enumerate(KINDS):
            members = [open_output for _, cell_level, kind, _, open_output in cells
                       if cell_level == level and kind == index]
            if members:
                open_count = sum(members)
                counts.append(plural(len(members), name) + (f" ({open_count} open)" if open_count else ""))
        driven = sum(1 for _, net_level, _, _ in nets if net_level == level)
        label = ", ".join(counts) if counts else f"the {args.clock} port"
        levels.append((level, f"level {level}: {label}, {plural(driven, 'net')} driven"))

    # Picture frame: a title line above the die and the legend below it
    pixel = (die_width + 80) / args.width
    legend_rows = max(len(kinds), math.ceil(len(levels) / 2))
    bottom = -(60 + 30 * legend_rows + 50) * pixel
    canvas = Canvas((-40.0, bottom, die_width + 40.0, die_height + 70.0), args.width, fail, antialias=True)

    # Macros, lighter than in the placement picture
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("RM_IHPSG13_"):
            continue
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron
        canvas.box(x0, y0, x1, y1, MACRO_FILL, MACRO_FRAME, 2)
        lines = [inst.getName()]
        if canvas.text_width(lines[0], 22) > x1 - x0 - 20:
            parts = inst.getName().split(".")
            lines = [part + "." for part in parts[:-1]] + [parts[-1]]
        step = 28 * pixel
        for number, line in enumerate(lines):
            canvas.text(line, (x0 + x1) / 2, (y0 + y1) / 2 + step * ((len(lines) - 1) / 2 - number), 22, "center",
                        MACRO_TEXT)
    canvas.box(0, 0, die_width, die_height, None, INK, 3)

    # Nets from the leaves up, so the upper levels stay on top
    for net, level, (x0, y0), loads in sorted(nets, key=lambda entry: -entry[1]):
        colour = level_colour(level, deepest)
        width = 1.0 + 3.5 * (1 - level / deepest) ** 1.5
        for (x1, y1), _ in loads:
            canvas.line(x0, y0, x1, y1, colour, width)
    for net, level, _, loads in nets:
        colour = level_colour(level, deepest)
        for (x, y), load in loads:
            if load == "register":
                canvas.dot(x, y, 4, colour)
            elif load == "macro":
                canvas.dot(x, y, 7, colour, INK)

    # Tree cells, then the port
    for _, level, kind, (x, y), open_output in sorted(cells, key=lambda entry: -entry[1]):
        fill = None if open_output else level_colour(level, deepest)
        frame = level_colour(level, deepest) if open_output else OUTLINE
        canvas.marker(x, y, KINDS[kind][2], 13 if KINDS[kind][0] == "clock gate" else 11, fill, frame)
    canvas.marker(port_location[0], port_location[1], "star", 26, level_colour(0, deepest))
    canvas.text(args.clock, port_location[0] + 14 * pixel, port_location[1] + 22 * pixel, 24)

    canvas.text(f"{block.getName()} clock tree of {args.clock} by level from the port, {args.database}",
                0, die_height + 40 * pixel, 30)

    # Legend: marker kinds, then the levels in two columns
    x = 0.0
    for row, (shape, fill, frame, label) in enumerate(kinds):
        y = -(60 + 30 * row) * pixel
        if shape == "register":
            canvas.dot(x + 10 * pixel, y, 5, fill)
        elif shape == "macro":
            canvas.dot(x + 10 * pixel, y, 8, fill, frame)
        elif shape == "other":
            canvas.line(x, y, x + 20 * pixel, y, "#606060", 1.5)
        else:
            canvas.marker(x + 10 * pixel, y, shape, 18, fill, frame)
        canvas.text(label, x + 30 * pixel, y, 22)
    x += max(canvas.text_width(label, 22) for _, _, _, label in kinds) + 90 * pixel
    for column in (levels[:legend_rows], levels[legend_rows:]):
        for row, (level, label) in enumerate(column):
            y = -(60 + 30 * row) * pixel
            canvas.line(x, y, x + 22 * pixel, y, level_colour(level, deepest), 5)
            canvas.text(label, x + 32 * pixel, y, 22)
        if column:
            x += max(canvas.text_width(label, 22) for _, label in column) + 90 * pixel
    canvas.text(f"Each net is drawn as straight lines from its driver to each load, coloured by the driver's level. "
                f"Tree cells: {len(cells):,}, {area:,.1f} um2.", 0, -(60 + 30 * legend_rows + 10) * pixel, 22)

    width, height = canvas.save(args.out)
    print(f"clock_tree_picture: {width} x {height} px, {os.path.getsize(args.out):,} bytes, {args.out}")


# Qt needs an application object for its fonts, and no display
os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
application = QGuiApplication([])
main()
