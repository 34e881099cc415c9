# Floorplan of every level: netlist clean-up, scan flops, outline and tracks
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

