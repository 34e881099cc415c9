# Liberty timing model of one corner, alone in its session so that no other corner's delays mix in
source $::env(FLOW_DIR)/setup.tcl
set corner [lindex $corners 0]
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_OUT)/edge_smoother_$corner.spef

set ::CLK_PERIOD $::env(VIEW_PERIOD)
set ::clock_tree_built 1
read_sdc views/model.sdc
write_timing_model -library_name edge_smoother_$corner -cell_name edge_smoother $::env(VIEW_OUT)/edge_smoother_$corner.lib
