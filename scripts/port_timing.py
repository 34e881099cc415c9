#!/usr/bin/env python3
"""Port timing of the block's Liberty models, as the chip top budgets with it, in an RST table."""
import argparse
import re
import sys
from pathlib import Path

# Pin groups: name prefix, direction, clock of their arcs
GROUPS = [
    ("sr_", "input", "clk"),
    ("vm_", "output", "clk"),
    ("apb_", "input", "pclk"),
    ("apb_", "output", "pclk"),
    ("bist_", "input", "clk"),
    ("bist_", "output", "clk"),
]

# Core clock of each revision, for its heading
CLOCKS = {
    "base": "115 MHz (8.695 ns)",
    "eco": "120 MHz (8.333 ns)",
    "eco130": "130 MHz (7.692 ns)",
    "single_port": "single-port derivative, 115 MHz (8.695 ns)",
}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_liberty(path):
    """Groups and attributes of a Liberty file. Any statement that is not one of the three forms fails."""
    tokens = tokens_of(path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path} ends inside a group")
        position += 1
        return tokens[position - 1]

    def parse_body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = take()
                if value in "(){};:,":
                    fail(f"unparsed statement in {path}: {name} : {value}")
                group.attributes[name] = value.strip('"')
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif mark == "(":
                arguments = []
                while (word := take()) != ")":
                    if word != ",":
                        arguments.append(word.strip('"'))
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, arguments)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        take()
            else:
                fail(f"unparsed statement in {path}: {name} {mark}")

    top = Group("file", [])
    if take() != "library" or take() != "(":
        fail(f"{path} does not start with a library group")
    name = take().strip('"')
    if take() != ")" or take() != "{":
        fail(f"{path}: library header not understood")
    library = Group("library", [name])
    parse_body(library)
    top.groups.append(library)
    if position != len(tokens):
        fail(f"{path} has text after its library group")
    return library


def numbers(text, path, where):
    try:
        return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]
    except ValueError:
        fail(f"table of {where} in {path} has a value that is not a number")


def table_values(table, templates, path, where):
    """Values of a table, and its template's variables and first index (empty for a scalar)."""
    if "values" not in table.attributes:
        fail(f"table {table.kind} of {where} in {path} has no values")
    values = numbers(table.attributes["values"], path, where)
    template = table.arguments[0] if table.arguments else ""
    if template == "scalar":
        if len(values) != 1:
            fail(f"scalar {table.kind} of {where} in {path} has {len(values)} values")
        return values, {}, []
    if template not in templates:
        fail(f"table {table.kind} of {where} in {path} uses an unknown template {template}")
    variables = templates[template]
    index = table.attributes.get("index_1", variables.get("index_1"))
    if index is None:
        fail(f"table {table.kind} of {where} in {path} has no index_1")
    return values, variables, numbers(index, path, where)


def at_load(values, variables, index, load, path, where):
    """Delay at the given output load, by linear interpolation between the table's points."""
    if not index:
        return values[0]
    if variables.get("variable_1") != "total_output_net_capacitance" or "variable_2" in variables:
        fail(f"delay table of {where} in {path} is not indexed by the output load alone")
    if len(index) != len(values):
        fail(f"delay table of {where} in {path} has {len(index)} indices and {len(values)} values")
    if not index[0] <= load <= index[-1]:
        fail(f"load {load} pF lies outside the table of {where} in {path} ({index[0]} to {index[-1]})")
    for left in range(len(index) - 1):
        if index[left] <= load <= index[left + 1]:
            share = (load - index[left]) / (index[left + 1] - index[left])
            return values[left] + share * (values[left + 1] - values[left])
    fail(f"load {load} pF not found in the table of {where} in {path}")


def port_figures(path, load):
    """{(prefix, direction): figures} of the model's ports, with the number of pins that have arcs."""
    library = parse_liberty(path)
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.arguments[0]] = dict(template.attributes)
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path} has {len(cells)} cells, not one")
    pins = cells[0].children("pin")
    for bus in cells[0].children("bus"):
        if bus.children("timing"):
            fail(f"bus {bus.arguments[0]} in {path} has arcs of its own, which the port table does not cover")
        for pin in bus.children("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins.append(pin)

    figures = {}
    for prefix, direction, clock in GROUPS:
        members = [pin for pin in pins if pin.arguments[0].startswith(prefix)
                   and pin.attributes.get("direction") == direction]
        if not members:
            fail(f"no {direction} pins {prefix}* in {path}")
        found = {"setup": [], "hold": [], "delay": [], "timed": 0, "pins": len(members)}
        for pin in members:
            name = pin.arguments[0]
            arcs = pin.children("timing")
            for arc in arcs:
                related = arc.attributes.get("related_pin")
                kind = arc.attributes.get("timing_type")
                if related != clock:
                    fail(f"{name} in {path} has an arc from {related}, not from {clock}")
                if direction == "input" and kind in ("setup_rising", "hold_rising"):
                    tables = [table for table in arc.groups if table.kind in ("rise_constraint", "fall_constraint")]
                    for table in tables:
                        found[kind.split("_")[0]].extend(table_values(table, templates, path, name)[0])
                elif direction == "output" and kind == "rising_edge":
                    tables = [table for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
                    for table in tables:
                        values, variables, index = table_values(table, templates, path, name)
                        found["delay"].append(at_load(values, variables, index, load, path, name))
                else:
                    fail(f"{name} in {path} has a {kind} arc, which the port table does not cover")
                if not tables:
                    fail(f"{kind} arc of {name} in {path} has no table")
            if arcs:
                found["timed"] += 1
        if direction == "input" and not (found["setup"] and found["hold"]):
            fail(f"{prefix}* inputs in {path} have no setup or no hold arc")
        if direction == "output" and not found["delay"]:
            fail(f"{prefix}* outputs in {path} have no clock-to-output arc")
        figures[(prefix, direction)] = found
    return figures


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", nargs=3, action="append", required=True, metavar=("REVISION", "CORNER", "LIBERTY"))
    parser.add_argument("--load", type=float, required=True, help="output load in pF at which clock-to-output is read")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    revisions = {}
    for revision, corner, path in arguments.model:
        revisions.setdefault(revision, {})[corner] = port_figures(path, arguments.load)

    lines = [
        ".. Generated by scripts/port_timing.py from the built Liberty models. Edit the script, not this file.",
        "",
        "Port timing",
        "-----------",
        "",
        "These are the figures that the chip top budgets with, read from the block's Liberty model of each",
        "revision and corner. Times are in ns from the clock edge at the block's pin, so the block's insertion",
        "delay is inside them. Setup and hold are the largest requirements over the group's pins and both edges.",
        f"Clock-to-output is read at a load of {arguments.load * 1000:g} fF.",
    ]
    untimed = set()
    for revision, corners in revisions.items():
        names = list(corners)
        title = f"Revision {revision}, {CLOCKS[revision]}" if revision in CLOCKS else f"Revision {revision}"
        lines += ["", title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
        lines += ["   * - ports", "     - figure"] + [f"     - {corner}" for corner in names]
        for prefix, direction, clock in GROUPS:
            counts = {(corners[corner][(prefix, direction)]["timed"], corners[corner][(prefix, direction)]["pins"])
                      for corner in names}
            if len(counts) != 1:
                fail(f"{prefix}* {direction}s of revision {revision} have arcs on different pins across corners")
            timed, pins = counts.pop()
            if timed < pins:
                untimed.add(f"{pins - timed} of the {pins} ``{prefix}*`` {direction}s")
            if direction == "input":
                rows = [(f"worst setup to ``{clock}``", "setup", max), (f"worst hold to ``{clock}``", "hold", max)]
            else:
                rows = [(f"worst clock-to-output from ``{clock}``", "delay", max),
                        (f"best clock-to-output from ``{clock}``", "delay", min)]
            for figure, key, pick in rows:
                lines += [f"   * - ``{prefix}*`` {direction}s", f"     - {figure}"]
                lines += [f"     - {pick(corners[corner][(prefix, direction)][key]):.3f}" for corner in names]
    if untimed:
        lines += ["", f"No arc reaches {', '.join(sorted(untimed))} in the models, so they add no figure."]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"port timing of {len(arguments.model)} models written to {arguments.out}")


main()
