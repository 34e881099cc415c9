#!/usr/bin/env python3
"""Logic cells per RTL unit, from the flat synthesis netlist and the hierarchy it came from (yosys JSON)."""
import collections
import json
import re
import sys


def classify(cell_type):
    if cell_type.startswith("sg13g2_buf_"):
        return "buffers"
    if cell_type in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "ties"
    if cell_type.startswith("RM_IHPSG13_"):
        return "macros"
    return "logic"


def units_of(hierarchy_json):
    """First-level instances of the top and the module each one is."""
    with open(hierarchy_json) as handle:
        modules = json.load(handle)["modules"]

    def is_hierarchy(cell_type):
        # Liberty cells and macros are blackbox modules in the dump
        body = modules.get(cell_type)
        if body is None:
            return False
        return int(str(body.get("attributes", {}).get("blackbox", "0")), 2) == 0

    tops = [name for name, body in modules.items()
            if int(str(body.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        sys.exit(f"expected one top module, found {tops}")
    units = {}
    for name, cell in modules[tops[0]]["cells"].items():
        if is_hierarchy(cell["type"]):
            units[name] = cell["type"].split("$")[0]
    return tops[0], units


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_report.py synth_hier.json synth_flat.json")
    top, units = units_of(sys.argv[1])
    prefixes = sorted(units, key=len, reverse=True)

    with open(sys.argv[2]) as handle:
        flat = json.load(handle)["modules"][top]["cells"]
    counts = collections.defaultdict(collections.Counter)
    for name, cell in flat.items():
        cell_type = cell["type"]
        if not cell_type.startswith(("sg13g2_", "RM_IHPSG13_")):
            sys.exit(f"unmapped cell {name} of type {cell_type}")
        unit = next((prefix for prefix in prefixes if name.startswith(prefix + ".")), "(top)")
        kind = classify(cell_type)
        counts[unit][kind] += 1
        if kind == "logic" and re.match(r"sg13g2_s?df", cell_type):
            counts[unit]["flops"] += 1
    if not counts:
        sys.exit("no cells found in the netlist")

    total = collections.Counter()
    print(f"{'instance':32s} {'module':18s} {'logic':>7s} {'flops':>6s} {'buffers':>8s} {'ties':>5s} {'macros':>6s}")
    for unit in ["(top)"] + sorted(units):
        module = units.get(unit, top)
        row = counts[unit]
        total.update(row)
        print(f"{unit:32s} {module:18s} {row['logic']:7d} {row['flops']:6d} "
              f"{row['buffers']:8d} {row['ties']:5d} {row['macros']:6d}")
    print(f"{'total':32s} {'':18s} {total['logic']:7d} {total['flops']:6d} "
          f"{total['buffers']:8d} {total['ties']:5d} {total['macros']:6d}")

    per_module = collections.Counter()
    instances = collections.Counter()
    for unit, module in list(units.items()) + [("(top)", top)]:
        per_module[module] += counts[unit]["logic"]
        instances[module] += 1
    print()
    print(f"{'module':18s} {'instances':>9s} {'logic':>7s}")
    for module, logic in sorted(per_module.items(), key=lambda item: -item[1]):
        print(f"{module:18s} {instances[module]:9d} {logic:7d}")
    print()
    print(f"logic_cells {total['logic']}")


if __name__ == "__main__":
    main()
