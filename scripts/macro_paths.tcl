# Setup slack of the SRAM read paths at the slow corner, on sign-off's extraction of a layout
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Sign-off takes a macro's view from the platform where it has one, as here
foreach macro $::env(MACROS) {
    set view $platform/lib/${macro}_slow_1p08V_125C.lib
    if {![file exists $view]} {
        set view $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
    read_liberty $view
}
read_db $::env(PATHS_DATABASE)

# Parasitics before constraints, so that the port budgets take sign-off's reference register
read_spef $::env(PATHS_PARASITICS)/slow_1p08V_125C.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
sta::set_analysis_type_cmd on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set report [open $::env(PATHS_OUT) w]
foreach {name pattern} {line-buffer *u_line_buffer?.*u_macro tag-buffer *u_tag_buffer*u_macro pulse-table *u_pulse_table?.u_macro} {
    set macros [get_cells -hierarchical $pattern]
    if {[llength $macros] == 0} {
        error "no macro matches $pattern"
    }
    set paths [find_timing_paths -from $macros -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path from $pattern"
    }
    set path [lindex $paths 0]
    puts $report [format "%-12s read: slack %.3f ns, %s to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
