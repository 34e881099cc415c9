#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (the kit's TM2.bR) on the block's GDS.

Run with the kit's KLayout Python: $PYTHON_EXE scripts/check_tm2.py --gds build/flow/6_final.gds
"""
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default="build/flow/6_final.gds")
    parser.add_argument("--layers", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--markers", default="build/checks/tm2_markers.txt")
    return parser.parse_args()


def layer_of(properties, name):
    """GDS layer and datatype of a named layer in the kit's layer properties."""
    if not Path(properties).is_file():
        fail(f"missing layer properties {properties}")
    text = Path(properties).read_text()
    match = re.search(rf"<name>{re.escape(name)}</name>\s*<source>(\d+)/(\d+)</source>", text)
    if not match:
        fail(f"no layer {name} in {properties}")
    return int(match.group(1)), int(match.group(2))


def main():
    arguments = parse_arguments()
    number, datatype = layer_of(arguments.layers, "TopMetal2.drawing")
    if not Path(arguments.gds).is_file():
        fail(f"missing GDS {arguments.gds}")

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].bbox().empty():
        fail(f"{arguments.gds} has {len(tops)} top cells or an empty one")
    top = tops[0]

    # Every TopMetal2 shape below the top, straps and rings included
    index = layout.find_layer(number, datatype)
    shapes = 0
    metal = db.Region()
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        metal = db.Region(top.begin_shapes_rec(index))
        metal.merge()
    print(f"{arguments.gds}: top cell {top.name}, TopMetal2 ({number}/{datatype}) shapes {shapes}")

    # Parts wider than 5 um survive an undersize and oversize by half that width
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)

    # Shielding is off because the wide part's own outline in the metal would shield every
    # measurement from it. Distances are projected, over runs longer than 50 um.
    markers = wide.separation_check(metal, int(round(SPACE_UM / layout.dbu)), False, db.Metrics.Projection,
                                    None, int(round(RUN_UM / layout.dbu)) + 1, None, False)

    Path(arguments.markers).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.markers, "w") as report:
        for pair in markers.each():
            box = pair.bbox()
            line = (f"TM2.bR {pair.distance() * layout.dbu:.3f} um apart at "
                    f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
                    f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
            report.write(line + "\n")
            print(line)
    print(f"check_tm2: {markers.count()} markers of TopMetal2 closer than {SPACE_UM} um to a line wider than "
          f"{WIDE_UM} um along more than {RUN_UM} um")
    if markers.count():
        print("check_tm2: FAIL")
        sys.exit(1)
    print("check_tm2: PASS")


if __name__ == "__main__":
    main()
