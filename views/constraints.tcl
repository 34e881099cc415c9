# Constraints of one mode, with port budgets resolved against the routed tree
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(VIEW_DATABASE)
set view $::env(VIEW_OUT)
foreach corner $corners {
    read_spef -corner $corner $view/edge_smoother_$corner.spef
}

# One mode a session, because the port budgets name a reference pin, and OpenSTA can neither
# replace nor unset such an input delay when the next mode's file is read.
set mode $::env(VIEW_MODE)
set ::CLK_PERIOD $::env(VIEW_PERIOD)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach extra $::env(VIEW_EXTRA) {
    lassign [split $extra :] extra_mode file
    if {$extra_mode eq $mode} {
        read_sdc $file
    }
}
write_sdc -no_timestamp $view/edge_smoother_$mode.sdc
