"""Complete the tool's abstract of a routed revision for the chip top.

Run with OpenROAD's Python: openroad -python -exit views/abstract_lef.py --database D --abstract IN --out OUT
"""
import argparse
import sys

import odb

FIRST_LAYER = "Metal1"
LAST_LAYER = "TopMetal1"
TOP_LAYER = "TopMetal2"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--abstract", required=True, help="LEF written by write_abstract_lef")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"cannot read {path}")
    return database.getChip().getBlock()


def via_layers(via):
    return [via.getBottomLayer(), via.getTopLayer()]


def top_metal_shapes(block, layer):
    """Shapes of the block, its wiring and its cells' views on the given layer."""
    found = []

    # Signal wiring
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        code = decoder.next()
        while code != odb.dbWireDecoder.END_DECODE:
            if code == odb.dbWireDecoder.TECH_VIA:
                layers = via_layers(decoder.getTechVia())
            elif code == odb.dbWireDecoder.VIA:
                layers = via_layers(decoder.getVia())
            elif code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
                layers = [decoder.getLayer()]
            else:
                layers = []
            if layer in layers:
                found.append(f"wire of {net.getName()}")
            code = decoder.next()

    # Power grid
    for net in block.getNets():
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = via_layers(via)
                else:
                    layers = [box.getTechLayer()]
                if layer in layers:
                    found.append(f"special wire of {net.getName()}")

    # Pins and blockages
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() == layer:
                    found.append(f"pin {term.getName()}")
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer() == layer:
            found.append("block obstruction")

    # Cells and macros as their views draw them
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for master in masters.values():
        for box in master.getObstructions():
            if box.getTechLayer() == layer:
                found.append(f"obstruction of {master.getName()}")
        for term in master.getMTerms():
            for pin in term.getMPins():
                for box in pin.getGeometry():
                    if box.getTechLayer() == layer:
                        found.append(f"pin {term.getName()} of {master.getName()}")
    return found


def largest(pairs):
    """A pin's area, the largest where its LEF gives one for each layer."""
    return max(value for value, _ in pairs) if pairs else None


def antenna_areas(term):
    """Gate and diffusion area in um2 of every cell pin on a port's net."""
    net = term.getNet()
    if net is None:
        fail(f"port {term.getName()} has no net")
    if len(net.getBTerms()) != 1:
        fail(f"net {net.getName()} joins {len(net.getBTerms())} ports, which the abstract cannot share out")
    gate = 0.0
    diffusion = 0.0
    cells = 0
    for iterm in net.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        mterm = iterm.getMTerm()
        master = mterm.getMaster().getName()
        pin_gate = None
        if mterm.hasDefaultAntennaModel():
            pin_gate = largest(mterm.getDefaultAntennaModel().getGateArea())
        pin_diffusion = largest(mterm.getDiffArea())
        if pin_gate is None and pin_diffusion is None:
            fail(f"{master}/{mterm.getName()} on port {term.getName()} has no antenna area in its LEF")
        gate += pin_gate or 0.0
        diffusion += pin_diffusion or 0.0
        cells += 1
    return gate, diffusion, cells


def pin_layer(term):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"port {term.getName()} has no pin shape")
    return boxes[0].getTechLayer().getName()


def main():
    arguments = parse_arguments()
    block = read_block(arguments.database)
    tech = block.getTech()
    unit = block.getDbUnitsPerMicron()

    # TopMetal2 belongs to the chip top, so the block must have none
    top_layer = tech.findLayer(TOP_LAYER)
    if top_layer is None:
        fail(f"no layer {TOP_LAYER} in the technology")
    shapes = top_metal_shapes(block, top_layer)
    if shapes:
        fail(f"{len(shapes)} shapes on {TOP_LAYER}, first {shapes[0]}")

    # Obstruction layers, Metal1 to TopMetal1
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    if FIRST_LAYER not in routing or LAST_LAYER not in routing:
        fail(f"routing layers {routing} lack {FIRST_LAYER} or {LAST_LAYER}")
    covered = routing[routing.index(FIRST_LAYER):routing.index(LAST_LAYER) + 1]
    die = block.getDieArea()
    if die.xMin() != 0 or die.yMin() != 0:
        fail(f"die starts at {die.xMin()} {die.yMin()}, not at the origin that the abstract assumes")
    width = die.xMax() / unit
    height = die.yMax() / unit

    # Antenna areas of each signal port
    ports = {}
    unread = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        gate, diffusion, cells = antenna_areas(term)
        direction = term.getIoType()
        if direction == "INPUT" and cells == 0:
            unread.append(term.getName())
        elif direction == "INPUT" and gate == 0.0:
            fail(f"input {term.getName()} reaches {cells} cell pins and no gate")
        elif direction == "OUTPUT" and diffusion == 0.0:
            fail(f"output {term.getName()} has no driver with a diffusion area")
        elif direction not in ("INPUT", "OUTPUT"):
            fail(f"port {term.getName()} is {direction}, which the abstract does not handle")
        ports[term.getName()] = (direction, gate, diffusion, pin_layer(term))

    try:
        with open(arguments.abstract) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.abstract}: {error}")

    # Size as the tool wrote it
    size = [line.split() for line in lines if line.strip().startswith("SIZE ")]
    if len(size) != 1 or abs(float(size[0][1]) - width) > 1e-6 or abs(float(size[0][3]) - height) > 1e-6:
        fail(f"{arguments.abstract} has SIZE {size}, not the die {width} x {height}")

    header = [
        "# Abstract of edge_smoother for the chip top, written by views/abstract.tcl and views/abstract_lef.py",
        f"# Obstructions cover the whole block on {FIRST_LAYER} to {LAST_LAYER}. {TOP_LAYER} is left to the chip top.",
        "# Antenna areas (um2) add up the kit's LEF values of every cell pin on the port's net inside the block.",
    ]
    if unread:
        header.append("# Inputs that no cell reads, with a gate area of 0:")
        for start in range(0, len(unread), 8):
            header.append("#   " + " ".join(unread[start:start + 8]))

    out = list(header)
    written = set()
    port = None
    in_obstruction = False
    obstructions = 0
    for line in lines:
        words = line.split()

        # Obstructions replaced by the die on every covered layer
        if line == "  OBS":
            in_obstruction = True
            obstructions += 1
            out.append(line)
            for layer in covered:
                out.append(f"    LAYER {layer} ;")
                out.append(f"     RECT  0 0 {width:g} {height:g} ;")
            continue
        if in_obstruction:
            if line == "  END":
                in_obstruction = False
                out.append(line)
            elif not (words[:1] == ["LAYER"] or words[:1] == ["RECT"]):
                fail(f"unexpected line in the obstructions of {arguments.abstract}: {line}")
            continue

        # Antenna areas ahead of each signal pin's first port
        if line.startswith("  PIN "):
            port = words[1]
        elif port is not None and line == "    PORT" and port in ports and port not in written:
            direction, gate, diffusion, layer = ports[port]
            if diffusion > 0.0:
                out.append(f"    ANTENNADIFFAREA {diffusion:.5f} LAYER {layer} ;")
            if direction == "INPUT" or gate > 0.0:
                out.append("    ANTENNAMODEL OXIDE1 ;")
                out.append(f"      ANTENNAGATEAREA {gate:.5f} LAYER {layer} ;")
            written.add(port)
        elif line.startswith("  END ") and words[1] == port:
            port = None
        out.append(line)

    if obstructions != 1:
        fail(f"{arguments.abstract} has {obstructions} OBS sections, not one")
    missing = sorted(set(ports) - written)
    if missing:
        fail(f"{len(missing)} ports have no PIN in {arguments.abstract}, first {missing[0]}")

    with open(arguments.out, "w") as target:
        target.write("\n".join(out) + "\n")
    print(f"abstract {arguments.out}: obstructions 0 0 {width:g} {height:g} on {covered[0]} to {covered[-1]}, "
          f"{len(ports)} signal pins with antenna areas, {len(unread)} unread inputs")


main()
