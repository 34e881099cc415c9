# Macro status, rows and pins of every level. The level sets the pin windows strip_from and
# strip_to (west), video_from and video_to (east), field_from and field_to (south).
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

# Strip reader on the west edge
set names [ordered_ports {sr_valid sr_sos sr_sol sr_data*}]
place_edge_pins [lreverse $names] Metal3 west $strip_from $strip_to 0.42

# Video modulator on the east edge
set names [ordered_ports {vm_valid vm_sos vm_sol vm_data*}]
place_edge_pins [lreverse $names] Metal3 east $video_from $video_to 0.42

# South field from field_from to field_to, west to east: BIST, scan and test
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
