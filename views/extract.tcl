# Parasitics of a routed revision
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(VIEW_DATABASE)
set spef_stem $::env(VIEW_OUT)/edge_smoother
source views/parasitics.tcl
