"""Antenna diodes of a flow database by kind, for the records.

Counts the sg13g2_antennanp cells that flow/macro_diodes.tcl placed (named macro_diode_N) by
what they serve: an SRAM input on their net, or a standard-cell input driven by an SRAM output.
Counts the router's repair diodes (every other sg13g2_antennanp) apart, and lists the SRAM
inputs and SRAM-driven gates with no macro diode on their net, other than SRAM inputs held
by a tie cell.

    openroad -python -exit scripts/diode_count.py DATABASE.odb
"""

import sys

from openroad import Design, Tech

DIODE = "sg13g2_antennanp"


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()

    macro_diodes = repair_diodes = 0
    for inst in block.getInsts():
        if inst.getMaster().getName() == DIODE:
            if inst.getName().startswith("macro_diode_"):
                macro_diodes += 1
            else:
                repair_diodes += 1

    def diodes_on(net):
        return sum(1 for term in net.getITerms()
                   if term.getInst().getMaster().getName() == DIODE and term.getInst().getName().startswith("macro_diode_"))

    sram_inputs = tied = sram_gates = 0
    bare = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for term in inst.getITerms():
            mterm = term.getMTerm()
            net = term.getNet()
            if mterm.getSigType() not in ("SIGNAL", "CLOCK") or net is None:
                continue
            if mterm.getIoType() == "INPUT":
                drivers = [other for other in net.getITerms() if other.isOutputSignal()]
                if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
                    tied += 1
                    continue
                sram_inputs += 1
                if diodes_on(net) == 0:
                    bare.append(f"{inst.getName()}/{mterm.getName()}")
            elif mterm.getIoType() == "OUTPUT":
                for load in net.getITerms():
                    master = load.getInst().getMaster()
                    if not master.isBlock() and load.isInputSignal() and master.getName() != DIODE:
                        sram_gates += 1
                        if diodes_on(net) == 0:
                            bare.append(f"{load.getInst().getName()}/{load.getMTerm().getName()}")

    print(f"{sys.argv[1]}: {macro_diodes} macro diodes for {sram_inputs} SRAM inputs driven by logic "
          f"and {sram_gates} gates driven by SRAMs; {tied} SRAM inputs held by a tie cell; "
          f"{repair_diodes} repair diodes; {len(bare)} targets with no macro diode on their net")
    for name in bare[:20]:
        print(f"  no diode: {name}")


if __name__ == "__main__":
    main()
