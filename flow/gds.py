# Streams the final DEF with the kit's cell and SRAM layouts (klayout -b -r flow/gds.py -rd def_file=... -rd gds_file=...)
import os
import sys

import pya

top = os.environ.get("TOP", "edge_smoother")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = os.environ["MACROS"].split()

# LEF paths are given in full, because the technology file would look for them beside the DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                                   os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
                                  [os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef") for macro in macros]

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Abstracts out, the kit's layouts in
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for macro in macros:
    layout.read(os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds"))

# Only the design's tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Every cell that the design places needs a layout. Empty cells inside the SRAMs are the kit's own.
errors = 0
design = result.cell(top)
for index in design.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
for cell in result.top_cells():
    if cell.name != top:
        print(f"ERROR cell {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(1)

result.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")
