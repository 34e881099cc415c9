# Floorplan of the base: outline, macros, halos and pins
source $::env(FLOW_DIR)/floorplan_outline.tcl

# Line buffers in rows along the north and south core edges. Pins are on the macro's bottom
# edge, so the north row stays upright and the south row is mirrored, both facing the center.
lassign [macro_size [find_macro *u_line_buffer0*]] line_width line_height
set line_x0 $core_left
set line_x1 [snap_up [expr {$core_left + $line_width + $channel}] 0.48]
set north_y [expr {$core_top - $line_height}]
set south_y $core_bottom
place_macro -macro_name [[find_macro *u_line_buffer0*] getName] -location [list $line_x0 $north_y] -orientation R0 -exact
place_macro -macro_name [[find_macro *u_line_buffer1*] getName] -location [list $line_x1 $north_y] -orientation R0 -exact
place_macro -macro_name [[find_macro *u_line_buffer3*] getName] -location [list $line_x0 $south_y] -orientation MX -exact
place_macro -macro_name [[find_macro *u_line_buffer2*] getName] -location [list $line_x1 $south_y] -orientation MX -exact
set line_row_end [expr {$line_x1 + $line_width}]

# Pulse tables in the north-east and south-east corners, pins toward the east band
lassign [macro_size [find_macro *u_pulse_table0*]] table_width table_height
set table_x1 [snap_down [expr {$core_right - $table_width}] 0.48]
set table_x0 [snap_down [expr {$table_x1 - $channel - $table_width}] 0.48]
place_macro -macro_name [[find_macro *u_pulse_table0*] getName] -location [list $table_x0 [expr {$core_top - $table_height}]] -orientation R0 -exact
place_macro -macro_name [[find_macro *u_pulse_table1*] getName] -location [list $table_x1 [expr {$core_top - $table_height}]] -orientation R0 -exact
place_macro -macro_name [[find_macro *u_pulse_table3*] getName] -location [list $table_x0 $core_bottom] -orientation MX -exact
place_macro -macro_name [[find_macro *u_pulse_table2*] getName] -location [list $table_x1 $core_bottom] -orientation MX -exact
if {$table_x0 - $line_row_end < $channel} {
    error "no channel between the line-buffer rows and the pulse tables: widen the core"
}

# Tag buffer in the west band, centered between the rows. R90 turns its pin edge to the east.
lassign [macro_size [find_macro *u_tag_buffer*]] tag_width tag_height
set tag_y [snap [expr {$core_bottom + ($core_height - $tag_width) / 2.0}] 0.42]
place_macro -macro_name [[find_macro *u_tag_buffer*] getName] -location [list $core_left $tag_y] -orientation R90 -exact
set tag_top [expr {$tag_y + $tag_width}]

# Pin windows: strip reader between the tag buffer and the north-west line buffer, video
# modulator between the pulse tables, south field between the line buffers and the pulse tables
set strip_from [expr {$tag_top + $halo}]
set strip_to [expr {$north_y - $halo}]
set video_from [expr {$core_bottom + $table_height + $halo}]
set video_to [expr {$core_top - $table_height - $halo}]
set field_from [snap_up [expr {$line_row_end + $halo}] 0.48]
set field_to [snap_down [expr {$table_x0 - $halo}] 0.48]

source $::env(FLOW_DIR)/floorplan_pins.tcl
