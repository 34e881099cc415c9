# Placement picture of the routed block, standard cells coloured by unit
import argparse
import os
import re
import sys

import odb
from klayout.QtGui import QGuiApplication

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import Canvas, open_block

# Unit classes in legend order: instance name pattern, colour, legend text
UNITS = [
    (r"u_strip_input\.", "#e6194b", "u_strip_input"),
    (r"u_line_buffers\.", "#f58231", "u_line_buffers"),
    (r"u_window\.", "#ffd400", "u_window"),
    (r"u_gradient_engine0\.", "#00a8e8", "u_gradient_engine0 (plane C)"),
    (r"g_engine1\.u_gradient_engine1\.", "#e040c0", "g_engine1.u_gradient_engine1 (plane M)"),
    (r"g_engine2\.u_gradient_engine2\.", "#b5b800", "g_engine2.u_gradient_engine2 (plane Y)"),
    (r"u_gradient_engine3\.", "#505050", "u_gradient_engine3 (plane K)"),
    (r"u_neighborhood\.", "#3cb44b", "u_neighborhood"),
    (r"u_edge_classifier\.", "#911eb4", "u_edge_classifier"),
    (r"u_trap_thin\.", "#9a6324", "u_trap_thin"),
    (r"u_pulse_stage\.", "#1f3fbf", "u_pulse_stage"),
    (r"u_apb_registers\.", "#008080", "u_apb_registers"),
    (r"(u_cdc_handshake|u_apb_reset_sync|u_core_reset_sync)\.", "#80e0d0",
     "u_cdc_handshake, u_apb_reset_sync, u_core_reset_sync"),
    (r"u_bist_mux\.", "#800000", "u_bist_mux"),
    (r"_\d+_$", "#000000", "top-level logic"),
]

# Clock tree, repair buffers and antenna diodes carry no unit prefix. A clock buffer is
# named after the net it drives, which can hold a unit's name, so these go first.
BUFFERS = (r"clkbuf_|clkload\d|delaybuf_|sram_clock_root$|\w+_input_buffer\d*$|place\d|wire\d|hold\d"
           r"|fanout\d|input\d|output\d|max_length\d|load_slew\d|rebuffer\d|split\d|ANTENNA_"
           r"|clock_domain_delay_\d|clock_regs_padding$|core_reset_delay$|pulse_table_output_\d"
           r"|clock_(trunk|branch_\d+|tap_\d+|ungated_\d+|sram_\d+)$")
BUFFER_COLOUR = "#b8b8b8"
BUFFER_TEXT = "clock tree, repair buffers, antenna diodes"

PIN_GROUPS = [
    (r"sr_", "#e00000", "sr_*"),
    (r"vm_", "#0050ff", "vm_*"),
    (r"bist_", "#ff8c00", "bist_*"),
    (r"scan_", "#00a000", "scan_*"),
    (r"(clk|pclk|rst_n|presetn)$", "#000000", "clk, pclk, rst_n, presetn"),
    (r"apb_", "#a000c0", "apb_*"),
]

MACRO_FILL = "#ececec"
INK = "#000000"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/flow/6_final.odb")
    parser.add_argument("--out", default="runs/layout_units.png")
    parser.add_argument("--width", type=int, default=3600)
    parser.add_argument("--inset", type=float, default=5.0)
    return parser.parse_args()


def fail(message):
    print(f"placement_picture: FAIL {message}")
    sys.exit(1)


def is_spacer(inst):
    master = inst.getMaster()
    return (master.getType() in ("CORE_SPACER", "CORE_WELLTAP")
            or re.match(r"sg13g2_(fill|decap)_", master.getName()) is not None
            or inst.getName().startswith(("FILLER", "TAP", "DECAP")))


def classify(inst):
    name = inst.getName()
    if re.match(BUFFERS, name) or inst.getMaster().getType() == "CORE_ANTENNACELL":
        return len(UNITS)
    for index, (pattern, _, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def pin_group(name):
    for index, (pattern, _, _) in enumerate(PIN_GROUPS):
        if re.match(pattern, name):
            return index
    return None


def main():
    args = parse_arguments()
    block, micron, die_width, die_height = open_block(args.database, fail)

    def microns(box):
        return box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron

    # Sort instances into macros, unit classes and fill
    macros = []
    cells = [[] for _ in range(len(UNITS) + 1)]
    spacers = 0
    unknown = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            if inst.getMaster().getName().startswith("RM_IHPSG13_"):
                macros.append(inst)
            continue
        if is_spacer(inst):
            spacers += 1
            continue
        index = classify(inst)
        if index is None:
            name = inst.getName()
            prefix = name.split(".")[0] if "." in name else re.sub(r"\d+", "N", name)
            unknown[prefix] = unknown.get(prefix, 0) + 1
            continue
        cells[index].append(microns(inst.getBBox()))

    if not macros:
        fail(f"no SRAM macro in {args.database}")
    if unknown:
        for prefix, count in sorted(unknown.items()):
            print(f"placement_picture: {count} cells without a class, named {prefix}...")
        fail("the class table does not cover every unit prefix")

    # Ports by group, each at the centre of its pin
    pins = [[] for _ in PIN_GROUPS]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = pin_group(bterm.getName())
        if group is None:
            fail(f"port {bterm.getName()} belongs to no pin group")
        for bpin in bterm.getBPins():
            x0, y0, x1, y1 = microns(bpin.getBBox())
            pins[group].append(((x0 + x1) / 2, (y0 + y1) / 2, bterm.getName()))

    # Picture frame: margins for the pin labels, the legend and the pin field below the die
    pixel = (die_width + 240) / args.width
    legend_rows = 9
    bottom = -(70 + 26 * legend_rows + 40) * pixel
    canvas = Canvas((-120.0, bottom, die_width + 120.0, die_height + 70.0), args.width, fail)

    # Standard cells, then macros with their names
    for (_, colour, _), boxes in zip(UNITS + [(None, BUFFER_COLOUR, None)], cells):
        for x0, y0, x1, y1 in boxes:
            canvas.box(x0, y0, x1, y1, colour)

    for inst in macros:
        x0, y0, x1, y1 = microns(inst.getBBox())
        canvas.box(x0, y0, x1, y1, MACRO_FILL, INK, 3)
        room = x1 - x0 - 20
        lines = [inst.getName()]
        if canvas.text_width(lines[0], 26) > room:
            parts = inst.getName().split(".")
            lines = [part + "." for part in parts[:-1]] + [parts[-1]]
        step = 34 * pixel
        middle = (y0 + y1) / 2 + step * len(lines) / 2
        for number, line in enumerate(lines):
            canvas.text(line, (x0 + x1) / 2, middle - number * step, 26, "center")
        master = inst.getMaster().getName()
        size = 20 if canvas.text_width(master, 20) < room else 14
        canvas.text(master, (x0 + x1) / 2, middle - len(lines) * step - 4 * pixel, size, "center")

    canvas.box(0, 0, die_width, die_height, None, INK, 3)
    canvas.text(f"edge_smoother placement by unit, {args.database}", 0, die_height + 40 * pixel, 28)

    # Pin marks, drawn outward from the die edge
    mark = 16 * pixel
    for group, points in enumerate(pins):
        colour = PIN_GROUPS[group][1]
        for x, y, _ in points:
            if y < 1:
                canvas.box(x - pixel, -mark, x + pixel, 0, colour)
            elif y > die_height - 1:
                canvas.box(x - pixel, die_height, x + pixel, die_height + mark, colour)
            elif x < 1:
                canvas.box(-mark, y - pixel, 0, y + pixel, colour)
            else:
                canvas.box(die_width, y - pixel, die_width + mark, y + pixel, colour)

    for group, anchor, x in ((0, "right", -mark - 8 * pixel), (1, "left", die_width + mark + 8 * pixel)):
        ys = [y for _, y, _ in pins[group]]
        if ys:
            canvas.text(f"{PIN_GROUPS[group][2]} ({len(ys)})", x, (min(ys) + max(ys)) / 2, 26, anchor)

    # South pin field, magnified below the die
    south = sorted((x, group, name) for group, points in enumerate(pins) for x, y, name in points if y < 1)
    west = south[0][0] - 4
    east = south[-1][0] + 4
    inset_width = (east - west) * args.inset
    inset_left = min((west + east - inset_width) / 2, die_width - inset_width)
    inset_top = -110 * pixel
    pin_length = 40 * pixel
    canvas.line(west, -mark - 4 * pixel, east, -mark - 4 * pixel, INK, 3)
    canvas.line(west, -mark - 4 * pixel, inset_left, inset_top + 36 * pixel)
    canvas.line(east, -mark - 4 * pixel, inset_left + inset_width, inset_top + 36 * pixel)
    canvas.text(f"south pin field, x = {south[0][0]:.2f} to {south[-1][0]:.2f} um, {args.inset:g} times larger",
                inset_left + inset_width / 2, inset_top + 20 * pixel, 24, "center")
    canvas.line(inset_left, inset_top, inset_left + inset_width, inset_top, INK, 3)
    for x, group, _ in south:
        position = inset_left + (x - west) * args.inset
        canvas.box(position - 0.2 * args.inset, inset_top - pin_length, position + 0.2 * args.inset, inset_top,
                   PIN_GROUPS[group][1])
    for group in range(len(PIN_GROUPS)):
        members = [(x, name) for x, g, name in south if g == group]
        if not members:
            continue
        centre = inset_left + ((members[0][0] + members[-1][0]) / 2 - west) * args.inset
        label = f"{PIN_GROUPS[group][2]} ({len(members)})"
        if len(members) <= 4:
            label = ", ".join(name for _, name in members) + " (west to east)"
        canvas.text(label, centre, inset_top - pin_length - (20 if group % 2 else 48) * pixel, 22, "center")

    # Legend in columns: units, then buffers and macros, then port groups
    entries = [(UNITS[index][1], None, f"{UNITS[index][2]} ({len(cells[index]):,})")
               for index in range(len(UNITS)) if cells[index]]
    entries.append((BUFFER_COLOUR, None, f"{BUFFER_TEXT} ({len(cells[-1]):,})"))
    entries.append((MACRO_FILL, INK, f"SRAM macro ({len(macros)})"))
    columns = [entries[:legend_rows], entries[legend_rows:],
               [(colour, None, f"{label} pins") for _, colour, label in PIN_GROUPS]]
    x = 0.0
    for column in columns:
        for row, (fill, outline, label) in enumerate(column):
            y = -(70 + 26 * row) * pixel
            canvas.box(x, y - 9 * pixel, x + 18 * pixel, y + 9 * pixel, fill, outline, 1)
            canvas.text(label, x + 26 * pixel, y, 22)
        x += max(canvas.text_width(label, 22) for _, _, label in column) + 70 * pixel
    canvas.text(f"Cell counts in parentheses. The {spacers:,} fill cells are not drawn.",
                0, -(70 + 26 * legend_rows) * pixel, 22)

    width, height = canvas.save(args.out)
    drawn = sum(len(boxes) for boxes in cells)
    print(f"placement_picture: {drawn} cells, {len(macros)} macros, {sum(len(points) for points in pins)} pins, "
          f"{width} x {height} px, {os.path.getsize(args.out)} bytes, {args.out}")


# Qt needs an application object for its fonts, and no display
os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
application = QGuiApplication([])
main()
