# Abstract, netlist, constraints and pin order of a routed revision
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(VIEW_DATABASE)
set view $::env(VIEW_OUT)

write_abstract_lef -bloat_occupied_layers $view/edge_smoother.lef
set abstract [open $view/edge_smoother.lef]
set text [read $abstract]
close $abstract
set abstract [open $view/edge_smoother.lef w]
puts -nonewline $abstract "# Abstract of edge_smoother for the chip top, written by views/abstract.tcl\n$text"
close $abstract
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $view/edge_smoother.v

# Functional constraints at the revision's period, with port budgets resolved against the tree
foreach corner $corners {
    read_spef -corner $corner $view/edge_smoother_$corner.spef
}
set ::CLK_PERIOD $::env(VIEW_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
write_sdc -no_timestamp $view/edge_smoother.sdc

source views/pin_order.tcl
