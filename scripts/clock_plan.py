#!/usr/bin/env python3
"""Clock-tree plan figures from the kit's tech LEF and Liberty."""

import argparse
import bisect
import fnmatch
import json
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
CORNERS = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "typ": "sg13g2_stdcell_typ_1p20V_25C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}
LAYERS = ("Metal4", "Metal5")
RULE_WIDTH = 0.40
RULE_SPACING = 0.42
TREE_CELLS = ("sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16", "sg13g2_slgcp_1")
REPEATERS = ("sg13g2_buf_8", "sg13g2_buf_16")
SLEW_LIMITS = (0.150, 0.300)
STAGE_KEYS = {"name", "driver", "length_um", "branches", "loads", "input_slew_ns", "driving_cell"}


class PlanError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error.strerror}")


# Tech LEF

def lef_number(body, pattern, what, layer, path):
    match = re.search(pattern, body, re.M)
    if not match:
        raise PlanError(f"{path}: no {what} in LAYER {layer}")
    return float(match.group(1))


def read_wires(path):
    text = read_text(path)
    layers = {}
    for name in LAYERS:
        match = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\b", text, re.S | re.M)
        if not match:
            raise PlanError(f"{path}: no LAYER {name}")
        body = match.group(1)
        number = r"([-+\d.Ee]+)"
        layer = {
            "width": lef_number(body, rf"^\s*WIDTH\s+{number}\s*;", "WIDTH", name, path),
            "rpersq": lef_number(body, rf"RPERSQ\s+{number}", "RPERSQ", name, path),
            "cpersq": lef_number(body, rf"CPERSQDIST\s+{number}", "CPERSQDIST", name, path),
            "edge": lef_number(body, rf"EDGECAPACITANCE\s+{number}", "EDGECAPACITANCE", name, path),
        }
        # The first entry of the spacing table is the spacing at any width and run length
        table = re.search(rf"SPACINGTABLE.*?^\s*WIDTH\s+{number}\s+{number}", body, re.S | re.M)
        if table:
            layer["spacing"] = float(table.group(2))
        else:
            layer["spacing"] = lef_number(body, rf"^\s*SPACING\s+{number}\s*;", "SPACING", name, path)
        layers[name] = layer
    return layers


def resistance_per_um(layer, width):
    return layer["rpersq"] / width


def capacitance_per_um(layer, width):
    return layer["cpersq"] * width + 2 * layer["edge"]


# Liberty

class Table:
    def __init__(self, group, where):
        attributes = group["attributes"]
        try:
            self.slews = [float(x) for x in attributes["index_1"][0].split(",")]
            self.loads = [float(x) for x in attributes["index_2"][0].split(",")]
            self.values = [[float(x) for x in row.split(",")] for row in attributes["values"]]
        except (KeyError, ValueError) as error:
            raise PlanError(f"{where}: unreadable table ({error})")
        if len(self.values) != len(self.slews) or any(len(row) != len(self.loads) for row in self.values):
            raise PlanError(f"{where}: table size does not match its indices")

    def __call__(self, slew, load):
        i, u = segment(self.slews, slew)
        j, v = segment(self.loads, load)
        rows = self.values
        return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
                + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def segment(axis, x):
    # Outside the table the end segment is extended, so the lookup extrapolates linearly
    k = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return k, (x - axis[k]) / (axis[k + 1] - axis[k])


TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse_group(tokens, i, where):
    attributes = {}
    groups = []
    while tokens[i] != "}":
        name = tokens[i]
        if tokens[i + 1] == ":":
            attributes[name] = tokens[i + 2].strip('"')
            i += 3
        elif tokens[i + 1] == "(":
            i += 2
            arguments = []
            while tokens[i] != ")":
                if tokens[i] != ",":
                    arguments.append(tokens[i].strip('"'))
                i += 1
            i += 1
            if tokens[i] == "{":
                body, i = parse_group(tokens, i + 1, where)
                groups.append((name, arguments, body))
                continue
            attributes[name] = arguments
        else:
            raise PlanError(f"{where}: unparsed Liberty text at {name!r} {tokens[i + 1]!r}")
        if tokens[i] == ";":
            i += 1
    return {"attributes": attributes, "groups": groups}, i + 1


def find_groups(body, kind, **wanted):
    found = []
    for name, arguments, group in body["groups"]:
        if name == kind and all(group["attributes"].get(key) == value for key, value in wanted.items()):
            found.append((arguments, group))
    return found


class Library:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.text = re.sub(r"/\*.*?\*/", " ", self.text, flags=re.S).replace("\\\n", " ")
        self.cells = {}
        header = self.text[:self.text.find("cell (")]
        for template in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", header, re.S):
            variable = re.search(r"variable_1\s*:\s*(\w+)", template.group(2))
            if template.group(1).startswith("TIMING") and (not variable or variable.group(1) != "input_net_transition"):
                raise PlanError(f"{path}: template {template.group(1)} is not indexed by input transition first")
        thresholds = []
        for name in ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise", "slew_derate_from_library"):
            match = re.search(rf"\b{name}\s*:\s*([\d.]+)", header)
            if not match:
                raise PlanError(f"{path}: no {name}")
            thresholds.append(float(match.group(1)))
        lower, upper, derate = thresholds
        # A step through an RC line moves from the lower to the upper threshold in
        # ln((1 - lower) / (1 - upper)) time constants, and the Elmore delay stands in for one
        self.wire_slew_factor = math.log((100 - lower) / (100 - upper)) / derate

    def cell(self, master):
        if master in self.cells:
            return self.cells[master]
        match = re.search(rf'\bcell\s*\(\s*"?{re.escape(master)}"?\s*\)\s*\{{', self.text)
        if not match:
            raise PlanError(f"{self.path}: no cell {master}")
        depth = 0
        for brace in re.finditer(r"[{}]", self.text[match.end() - 1:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        body_text = self.text[match.end():match.end() - 1 + brace.start()]
        where = f"{os.path.basename(self.path)} {master}"
        body, _ = parse_group(TOKEN.findall(body_text) + ["}"], 0, where)
        pins = {arguments[0]: group for arguments, group in find_groups(body, "pin")}

        # Clock gates are timed from CLK to GCLK, buffers from A to X
        input_pin = "CLK" if "CLK" in pins else "A"
        output_pin = "GCLK" if "GCLK" in pins else "X"
        if input_pin not in pins:
            raise PlanError(f"{where}: no pin CLK or A")
        attributes = pins[input_pin]["attributes"]
        capacitance = attributes.get("rise_capacitance", attributes.get("capacitance"))
        if capacitance is None:
            raise PlanError(f"{where}: no capacitance on pin {input_pin}")
        cell = {"area": float(body["attributes"].get("area", "nan")), "input": input_pin,
                "capacitance": float(capacitance), "delay": None, "transition": None}
        if output_pin in pins:
            for _, timing in find_groups(pins[output_pin], "timing", related_pin=input_pin):
                tables = {name: group for name, _, group in timing["groups"]}
                if "cell_rise" in tables and "rise_transition" in tables:
                    cell["delay"] = Table(tables["cell_rise"], f"{where} {output_pin} cell_rise")
                    cell["transition"] = Table(tables["rise_transition"], f"{where} {output_pin} rise_transition")
                    break
        self.cells[master] = cell
        return cell

    def driver(self, master):
        cell = self.cell(master)
        if cell["delay"] is None:
            raise PlanError(f"{self.path}: no rise delay and transition tables from {cell['input']} on {master}")
        return cell


# Stage model
# The driver sees the wire and pin capacitance lumped, which ignores resistive shielding and
# so errs slow on long wires. The wire is `branches` equal spurs of length_um from the driver,
# each with an equal share of the load pins, and the path follows one spur.

def stage(library, wire, driver, length, branches, loads, slew, driving_cell=None):
    pin_load = sum(count * library.cell(master)["capacitance"] for master, count in loads)
    wire_load = wire["capacitance"] * length * branches
    elmore = wire["resistance"] * length * (wire["capacitance"] * length / 2 + pin_load / branches) * 1e-3
    if driver == "port" and driving_cell is None:
        cell_delay = 0.0
        driven_slew = slew
    else:
        cell = library.driver(driving_cell if driver == "port" else driver)
        cell_delay = cell["delay"](slew, wire_load + pin_load)
        driven_slew = cell["transition"](slew, wire_load + pin_load)
    far_slew = math.hypot(driven_slew, library.wire_slew_factor * elmore)
    return {"load": wire_load + pin_load, "cell": cell_delay, "wire": elmore,
            "delay": cell_delay + elmore, "slew": far_slew}


def repeated(library, wire, master, length):
    slew = 0.05
    for _ in range(100):
        result = stage(library, wire, master, length, 1, [[master, 1]], slew)
        if abs(result["slew"] - slew) < 1e-7:
            return result
        slew = result["slew"]
    raise PlanError(f"{master} chain at {length:.0f} um: input slew does not settle")


def length_at_slew(library, wire, master, limit):
    low, high = 1.0, 20000.0
    if repeated(library, wire, master, high)["slew"] < limit:
        return math.inf
    if repeated(library, wire, master, low)["slew"] > limit:
        return 0.0
    while high - low > 0.5:
        middle = (low + high) / 2
        if repeated(library, wire, master, middle)["slew"] < limit:
            low = middle
        else:
            high = middle
    return low


def best_spacing(library, wire, master):
    best = None
    for length in range(20, 6001, 5):
        per_um = repeated(library, wire, master, length)["delay"] / length
        if best is None or per_um < best[1]:
            best = (length, per_um)
    return best


# Path from the pin

def read_path(path):
    try:
        plan = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise PlanError(f"{path}: {error}")
    stages = plan.get("stages") if isinstance(plan, dict) else None
    if not isinstance(stages, list) or not stages:
        raise PlanError(f"{path}: no list of stages")
    for index, entry in enumerate(stages):
        where = f"{path} stage {index + 1}"
        if not isinstance(entry, dict):
            raise PlanError(f"{where}: not an object")
        unknown = set(entry) - STAGE_KEYS
        missing = {"name", "driver", "length_um", "loads"} - set(entry)
        if unknown or missing:
            raise PlanError(f"{where}: unknown keys {sorted(unknown)}, missing keys {sorted(missing)}")
        if not isinstance(entry["length_um"], (int, float)) or entry["length_um"] < 0:
            raise PlanError(f"{where}: length_um must be a number of at least 0")
        entry.setdefault("branches", 1)
        if not isinstance(entry["branches"], int) or entry["branches"] < 1:
            raise PlanError(f"{where}: branches must be a whole number of at least 1")
        loads = entry["loads"]
        if (not isinstance(loads, list) or not loads
                or not all(isinstance(load, list) and len(load) == 2 and isinstance(load[0], str)
                           and isinstance(load[1], int) and load[1] > 0 for load in loads)):
            raise PlanError(f"{where}: loads must be a list of [master, count]")
        if (entry["driver"] == "port") != (index == 0):
            raise PlanError(f"{where}: the first stage and only the first is driven by the port")
        if index == 0 and not isinstance(entry.get("input_slew_ns"), (int, float)):
            raise PlanError(f"{where}: the port stage needs input_slew_ns")
        if index > 0 and entry["driver"] not in [master for master, _ in stages[index - 1]["loads"]]:
            raise PlanError(f"{where}: driver {entry['driver']} is not a load of stage {index}")
    return stages


def evaluate_path(library, wire, stages):
    slew = stages[0]["input_slew_ns"]
    arrival = 0.0
    rows = []
    for entry in stages:
        result = stage(library, wire, entry["driver"], entry["length_um"], entry["branches"], entry["loads"], slew,
                       entry.get("driving_cell"))
        slew = result["slew"]
        arrival += result["delay"]
        rows.append((entry, result, arrival))
    return rows


# SPEF total capacitance

def read_spef(path, pattern):
    text = read_text(path)
    unit = re.search(r"^\*C_UNIT\s+([\d.Ee+-]+)\s+(PF|FF)\s*$", text, re.M)
    if not unit:
        raise PlanError(f"{path}: no *C_UNIT")
    to_femtofarad = float(unit.group(1)) * (1000.0 if unit.group(2) == "PF" else 1.0)
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", text.split("*PORTS")[0].split("*D_NET")[0], re.M))
    nets = []
    for match in re.finditer(r"^\*D_NET\s+(\S+)\s+([\d.Ee+-]+)\s*$", text, re.M):
        name = names.get(match.group(1), match.group(1)).replace("\\", "")
        if fnmatch.fnmatchcase(name, pattern):
            nets.append((name, float(match.group(2)) * to_femtofarad))
    if not nets:
        raise PlanError(f"{path}: no net matches {pattern}")
    return nets


# Tables

def text_table(title, header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    lines = [title, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)),
             "  ".join("-" * width for width in widths)]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells))
    return "\n".join(line.rstrip() for line in lines) + "\n"


def rst_table(title, header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), "   " + rule]
    lines += ["   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append("   " + rule)
    return "\n".join(line.rstrip() for line in lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock-tree plan figures from the kit's LEF and Liberty")
    parser.add_argument("path", nargs="?", help="JSON list of stages from the clock pin to a register")
    parser.add_argument("--rst", help="also write the tables as reStructuredText to this file")
    parser.add_argument("--cap-per-um", type=float, help="wire capacitance in fF/um instead of the LEF's")
    parser.add_argument("--spef", help="SPEF whose net capacitances are reported")
    parser.add_argument("--nets", default="clknet_*", help="net name pattern for --spef")
    arguments = parser.parse_args()
    if not os.environ.get("PDK_ROOT"):
        raise PlanError("PDK_ROOT is not set")
    tables = []

    # Wires on Metal4 and Metal5
    layers = read_wires(os.path.join(KIT, "lef", "sg13g2_tech.lef"))
    rows = []
    for name, layer in layers.items():
        figures = []
        for width in (layer["width"], RULE_WIDTH):
            figures += [f"{resistance_per_um(layer, width):.3f}", f"{1000 * capacitance_per_um(layer, width):.4f}"]
        rows.append((name, f"{layer['width']:.2f}", f"{layer['spacing']:.2f}", f"{layer['rpersq']:g}",
                     f"{layer['cpersq']:g}", f"{layer['edge']:g}", *figures))
    tables.append((f"Clock wires, R = RPERSQ / width, C = CPERSQDIST * width + 2 * EDGECAPACITANCE (no coupling); "
                   f"rule width {RULE_WIDTH:.2f} um, spacing {RULE_SPACING:.2f} um",
                   ("layer", "min width um", "min spacing um", "RPERSQ ohm", "CPERSQDIST pF/um2", "EDGECAP pF/um",
                    "R min ohm/um", "C min fF/um", "R rule ohm/um", "C rule fF/um"), rows))

    # The tree alternates between the two layers, so a stage's wire takes their mean
    wire = {
        "resistance": sum(resistance_per_um(layer, RULE_WIDTH) for layer in layers.values()) / len(layers),
        "capacitance": sum(capacitance_per_um(layer, RULE_WIDTH) for layer in layers.values()) / len(layers),
    }
    if arguments.cap_per_um is not None:
        wire["capacitance"] = arguments.cap_per_um / 1000
    wire_note = f"wire {wire['resistance']:.4f} ohm/um, {1000 * wire['capacitance']:.4f} fF/um"
    if arguments.cap_per_um is None:
        wire_note += " (mean of Metal4 and Metal5 at the rule width)"
    else:
        wire_note += " (capacitance given)"

    # Tree cells per corner
    libraries = {corner: Library(os.path.join(KIT, "lib", name)) for corner, name in CORNERS.items()}
    stages = read_path(arguments.path) if arguments.path else None
    masters = list(TREE_CELLS)
    for entry in stages or []:
        masters += [master for master, _ in entry["loads"] if master not in masters]
    rows = []
    for master in masters:
        for corner, library in libraries.items():
            cell = library.cell(master)
            if master in TREE_CELLS:
                library.driver(master)
            timing = ((f"{cell['delay'](0.1, 0.05):.4f}", f"{cell['transition'](0.1, 0.05):.4f}")
                      if cell["delay"] else ("", ""))
            rows.append((master, corner, cell["input"], f"{1000 * cell['capacitance']:.2f}", f"{cell['area']:.2f}",
                         *timing))
    tables.append(("Clock cells, rise delay and transition at 0.1 ns input slew and 50 fF",
                   ("master", "corner", "input", "input cap fF", "area um2", "delay ns", "transition ns"), rows))

    # Repeater spacing
    rows = []
    for master in REPEATERS:
        for corner, library in libraries.items():
            lengths = [length_at_slew(library, wire, master, limit) for limit in SLEW_LIMITS]
            best_length, per_um = best_spacing(library, wire, master)
            at_best = repeated(library, wire, master, best_length)
            rows.append((master, corner, *[f"{length:.0f}" for length in lengths], f"{best_length}",
                         f"{1e6 * per_um:.0f}", f"{at_best['slew']:.3f}"))
    tables.append((f"Repeater spacing, a buffer driving the wire into one more of its kind; {wire_note}",
                   ("master", "corner", "um at 150 ps", "um at 300 ps", "um at least delay", "ps/mm there",
                    "slew ns there"),
                   rows))

    # Path from the pin
    if stages:
        for corner, library in libraries.items():
            rows = []
            for entry, result, arrival in evaluate_path(library, wire, stages):
                spread = f"{entry['length_um']:g}"
                if entry["branches"] > 1:
                    spread = f"{entry['branches']} x {spread}"
                loads = ", ".join(f"{count} {master.removeprefix('sg13g2_')}" for master, count in entry["loads"])
                rows.append((entry["name"], entry["driver"].removeprefix("sg13g2_"), spread, loads,
                             f"{1000 * result['load']:.1f}", f"{result['cell']:.3f}", f"{result['wire']:.3f}",
                             f"{result['slew']:.3f}", f"{arrival:.3f}"))
            tables.append((f"Path from the clk pin at {corner}, insertion {arrival:.3f} ns",
                           ("stage", "driver", "wire um", "loads", "load fF", "cell ns", "wire ns", "slew ns",
                            "arrival ns"),
                           rows))

    # Extracted clock nets
    if arguments.spef:
        nets = read_spef(arguments.spef, arguments.nets)
        values = sorted(capacitance for _, capacitance in nets)
        rows = [(arguments.nets, len(values), f"{values[0]:.1f}", f"{sum(values) / len(values):.1f}",
                 f"{values[len(values) // 2]:.1f}", f"{values[-1]:.1f}")]
        largest = sorted(nets, key=lambda net: -net[1])[:5]
        rows += [(name, 1, "", f"{capacitance:.1f}", "", "") for name, capacitance in largest]
        tables.append((f"Extracted wire capacitance per net, {os.path.basename(arguments.spef)} "
                       "(pins excluded, lengths not in the file)",
                       ("nets", "count", "min fF", "mean fF", "median fF", "max fF"), rows))

    print("\n".join(text_table(*table) for table in tables))
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write("\n".join(rst_table(*table) for table in tables))


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print(f"clock_plan: error: {error}", file=sys.stderr)
        sys.exit(1)
