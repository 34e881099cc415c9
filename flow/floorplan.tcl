# Floorplan: netlist clean-up, scan flops, outline, macros, halos and pins
source $::env(FLOW_DIR)/setup.tcl

read_verilog $out/synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Buffers from technology mapping; repair_design sizes the nets again after placement
remove_buffers

# Scan flops go in before the power grid, because scan_replace fails once the grid exists.
scan_replace
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCE] connect $scan_enable
        incr scan_flops
    }
}
puts "scan flops: $scan_flops"

# Core area from standard cells with scan flops plus macros, at the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization $::env(CORE_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "cell area %.0f um2, macro area %.0f um2, core area %.0f um2" $cell_area $macro_area $core_area]

# 2:1 outline, long side west to east. Width on the Metal2 pitch, height on whole rows,
# margins on both track pitches and the row height.
set row_height 3.78
set core_height [expr {ceil(sqrt($core_area / 2.0) / $row_height) * $row_height}]
set core_width [expr {ceil(2.0 * $core_height / 0.48) * 0.48}]
set margin_x 15.36
set margin_y 15.12
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "core %.2f x %.2f um" $core_width $core_height]

# Tracks on the cells' own grid for Metal1 to Metal5, the kit's pitches above
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Macros
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch) * $pitch}]
}

set channel 45.12
set halo 20.0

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

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Rows end 20 um short of each macro. The few sites left inside the 45 um channels are
# dropped, because no TopMetal1 strap reaches their rails and the channels carry wires only.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# Pins
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

# Spreads ports evenly between two points of the west or east edge, on whole tracks
proc place_edge_pins {names layers edge from to pitch} {
    set count [llength $names]
    set step [expr {floor(($to - $from) / ($count + 1) / $pitch) * $pitch}]
    if {$step * [llength $layers] < 2 * $pitch} {
        error "$count pins do not fit on $edge between $from and $to"
    }
    set size {1.0 0.2}
    set die [ord::get_die_area]
    set position [expr {[snap $from $pitch] + $step}]
    set index 0
    foreach name $names {
        switch $edge {
            west  { set location [list [lindex $die 0] $position] }
            east  { set location [list [lindex $die 2] $position] }
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        set position [expr {$position + $step}]
        incr index
    }
}

# Strip reader on the west edge, between the tag buffer and the north-west line buffer
set names [ordered_ports {sr_valid sr_sos sr_sol sr_data*}]
place_edge_pins [lreverse $names] Metal3 west [expr {$tag_top + $halo}] [expr {$north_y - $halo}] 0.42

# Video modulator on the east edge, between the pulse tables
set names [ordered_ports {vm_valid vm_sos vm_sol vm_data*}]
place_edge_pins [lreverse $names] Metal3 east [expr {$core_bottom + $table_height + $halo}] [expr {$core_top - $table_height - $halo}] 0.42

# South field between the line buffers and the pulse tables, west to east: BIST, scan and test
# controls, clocks and resets, APB. Interfaces are set six slots apart and each clock four slots
# from its neighbours, so that the top can run a shield beside it. The slots are then spread over
# the whole field on whole tracks, alternating Metal2 and Metal4.
set groups [list \
    [ordered_ports {bist_en bist_sel* bist_addr* bist_we bist_re bist_wdata* bist_rdata*}] \
    [ordered_ports {scan_mode scan_en scan_in* scan_out*}] \
    [ordered_ports {rst_n clk presetn pclk}] \
    [ordered_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}]]
set slot 0
set previous {}
set slots {}
foreach group $groups {
    set first 1
    foreach name $group {
        if {$previous eq {}} {
            set gap 1
        } elseif {$first} {
            set gap 6
        } elseif {$name in {clk pclk} || $previous in {clk pclk}} {
            set gap 4
        } else {
            set gap 1
        }
        incr slot $gap
        lappend slots $name $slot
        set previous $name
        set first 0
    }
}
incr slot

set field_from [snap_up [expr {$line_row_end + $halo}] 0.48]
set field_to [snap_down [expr {$table_x0 - $halo}] 0.48]
set tracks [expr {round(($field_to - $field_from) / 0.48)}]
if {$tracks < $slot} {
    error "south field has $tracks tracks for $slot slots"
}
set die_bottom [lindex [ord::get_die_area] 1]
set index 0
foreach {name position} $slots {
    set x [expr {$field_from + round(double($position) * $tracks / $slot) * 0.48}]
    set layer [lindex {Metal2 Metal4} [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x $die_bottom] -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
    incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "unplaced pins: $unplaced"
}

write_db $out/2_floorplan.odb
