# Liberty timing model of one corner
source $::env(FLOW_DIR)/setup.tcl

# With several corners loaded, the fast model would get the slow corner's clock-to-output,
# so the session defines and reads exactly the corner that CORNERS names.
if {[llength $corners] != 1} {
    error "a timing model session needs one corner in CORNERS, not '$corners'"
}
set corner $corners
set libraries [lmap library [get_libs *] {get_name $library}]
puts "timing model corner $corner, libraries $libraries"

read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_OUT)/edge_smoother_$corner.spef

set ::CLK_PERIOD $::env(VIEW_PERIOD)
set ::clock_tree_built 1
read_sdc views/model.sdc
write_timing_model -library_name edge_smoother_$corner -cell_name edge_smoother $::env(VIEW_OUT)/edge_smoother_$corner.lib
