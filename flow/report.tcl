# Slow-corner setup at the base period and at the ECO period, from the placed database
source $::env(FLOW_DIR)/setup.tcl
set stage $::env(REPORT_STAGE)
read_db $out/$stage.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set reports $out/reports
file mkdir $reports

# From the clock tree on, clocks are propagated and port budgets follow the registers' mean arrival
if {$stage ne "4_place"} {
    set ::clock_tree_built 1
}

# Extracted parasitics once the design is routed
set routed [file exists $out/$stage.spef]
if {$routed} {
    read_spef $out/$stage.spef
}

set summary [open $reports/${stage}_summary.txt w]
foreach period [list $::env(CLK_PERIOD) $::env(ECO_PERIOD)] {
    set ::env(CLK_PERIOD) $period
    read_sdc $::env(SDC_FUNC)
    if {!$routed} {
        estimate_parasitics -placement
    }
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts $summary [format "period %.3f ns: wns %.3f ns, tns %.3f ns, hold %.3f ns" $period [expr {$wns * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}]]
    report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} \
        -format full_clock_expanded > $reports/${stage}_worst_paths_${period}.txt
    foreach path [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9] {
        set depth 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_buffer]} {
                incr depth
            }
        }
        puts $summary [format "  %7.3f ns  depth %2d  %s -> %s" [get_property $path slack] [expr {$depth - 1}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Named paths at the ECO period: line-buffer and tag-buffer reads, pulse-table reads
set line_reads [get_pins -hierarchical *u_line_buffer*u_macro/A_DOUT*]
set tag_reads [get_pins -hierarchical *u_tag_buffer*u_macro/A_DOUT*]
set table_reads [get_pins -hierarchical *u_pulse_table*u_macro/A_DOUT*]
report_checks -corner slow -through $line_reads -group_path_count 4 -format full_clock_expanded > $reports/${stage}_line_buffer_reads.txt
report_checks -corner slow -through $tag_reads -format full_clock_expanded > $reports/${stage}_tag_buffer_reads.txt
report_checks -corner slow -through $table_reads -group_path_count 4 -format full_clock_expanded > $reports/${stage}_pulse_table_reads.txt
foreach {name pins} [list line_buffer_read $line_reads tag_buffer_read $tag_reads pulse_table_read $table_reads] {
    set path [lindex [find_timing_paths -through $pins -sort_by_slack -group_path_count 1] 0]
    puts $summary [format "%s at %.3f ns: slack %.3f ns" $name $::env(CLK_PERIOD) [get_property $path slack]]
}

utl::teeStringBegin
report_design_area
puts $summary [string trim [utl::teeStringEnd]]
close $summary
