# Abstract, netlist and pin order of a routed revision
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(VIEW_DATABASE)
set view $::env(VIEW_OUT)

# The tool's obstructions stop at the bounding box of the block's shapes, 14.5 um short of the
# north edge, and its pins carry no antenna areas. views/abstract_lef.py completes both.
write_abstract_lef -bloat_occupied_layers $view/edge_smoother_tool.lef

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $view/edge_smoother.v

source views/pin_order.tcl
