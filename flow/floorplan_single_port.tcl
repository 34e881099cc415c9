# Floorplan of the single-port derivative: outline, macros, halos and pins
source $::env(FLOW_DIR)/floorplan_outline.tcl

# Line buffers in rows along the north and south core edges, pins facing the center, as in the base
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
if {$core_right - $line_row_end < 2 * $halo} {
    error "line-buffer rows reach the east edge: widen the core"
}

# Pulse tables as a 2x2 block at the east end of the band between the rows. The north pair
# faces south and the south pair north, across a gap that holds the pulse stage and the vm_
# pins. The block is centered in the band, so that the line buffers' pins above and below it
# keep a channel with rows for their read registers.
lassign [macro_size [find_macro *u_pulse_table0*]] table_width table_height
set table_x1 [snap_down [expr {$core_right - $table_width}] 0.48]
set table_x0 [snap_down [expr {$table_x1 - $channel - $table_width}] 0.48]
set band_bottom [expr {$south_y + $line_height}]
set band_top $north_y
set table_gap [expr {($band_top - $band_bottom) / 3.0 - (2.0 * $table_height) / 3.0}]
set table_south_y [snap [expr {$band_bottom + $table_gap}] 0.42]
set table_north_y [snap [expr {$band_top - $table_gap - $table_height}] 0.42]
place_macro -macro_name [[find_macro *u_pulse_table0*] getName] -location [list $table_x0 $table_north_y] -orientation R0 -exact
place_macro -macro_name [[find_macro *u_pulse_table1*] getName] -location [list $table_x1 $table_north_y] -orientation R0 -exact
place_macro -macro_name [[find_macro *u_pulse_table3*] getName] -location [list $table_x0 $table_south_y] -orientation MX -exact
place_macro -macro_name [[find_macro *u_pulse_table2*] getName] -location [list $table_x1 $table_south_y] -orientation MX -exact
puts [format "pulse tables: x %.2f to %.2f, channels and gap %.1f um" $table_x0 [expr {$table_x1 + $table_width}] $table_gap]
if {$table_gap < $channel} {
    error "pulse-table block leaves under $channel um to the line-buffer rows: widen the core"
}

# Tag buffer in the west band, centered between the rows. R90 turns its pin edge to the east.
lassign [macro_size [find_macro *u_tag_buffer*]] tag_width tag_height
set tag_y [snap [expr {$core_bottom + ($core_height - $tag_width) / 2.0}] 0.42]
place_macro -macro_name [[find_macro *u_tag_buffer*] getName] -location [list $core_left $tag_y] -orientation R90 -exact
set tag_top [expr {$tag_y + $tag_width}]

# Pin windows: strip reader between the tag buffer and the north-west line buffer, video
# modulator in the gap of the pulse-table block, south field east of the south row
set strip_from [expr {$tag_top + $halo}]
set strip_to [expr {$north_y - $halo}]
set video_from [expr {$table_south_y + $table_height + $halo}]
set video_to [expr {$table_north_y - $halo}]
set field_from [snap_up [expr {$line_row_end + $halo}] 0.48]
set field_to [snap_down [expr {$core_right - $halo}] 0.48]

source $::env(FLOW_DIR)/floorplan_pins.tcl
