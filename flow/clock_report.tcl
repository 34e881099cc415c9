# Clock arrivals at one corner: registers, SRAM clock pins and port registers against the mean
source $::env(FLOW_DIR)/setup.tcl
set stage $::env(REPORT_STAGE)
set corner [lindex $corners 0]
read_db $out/$stage.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {[file exists $out/${stage}_$corner.spef]} {
    read_spef $out/${stage}_$corner.spef
} elseif {[file exists $out/$stage.spef]} {
    read_spef $out/$stage.spef
} else {
    estimate_parasitics -placement
}
set reports $out/reports
file mkdir $reports

# An arrival is taken midway between the early and the late latency of the rising edge
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers whose data comes from a data input, or which drive an output
set held {clk pclk rst_n presetn scan_mode scan_en}
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $held ? [continue] : $port}}]
set port_registers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input"} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] input
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $port_registers $name]} {
            dict set port_registers $name output
        } elseif {[dict get $port_registers $name] eq "input"} {
            dict set port_registers $name both
        }
    }
}

set limit 0.300
set misses 0
set report [open $reports/${stage}_clocks_$corner.txt w]
puts $report "corner $corner, stage $stage, arrivals in ns"
foreach clock {clk pclk} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    set times [dict create]
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[string match RM_* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        dict set times [get_full_name $cell] [arrival $pin]
    }
    set values [dict values $times]
    set average [mean $values]
    set sorted [lsort -real $values]
    puts $report [format "%s: %d registers, mean %.3f, min %.3f, max %.3f, spread %.3f" $clock [llength $values] \
        $average [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]

    # SRAM clock pins, functional and BIST
    if {$clock eq "clk"} {
        set sram_times {}
        set unclocked 0
        foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
            if {![string match *CLK [get_property $pin lib_pin_name]]} {
                continue
            }
            if {"clk" ni [lmap found [get_property $pin clocks] {get_full_name $found}]} {
                incr unclocked
                continue
            }
            lappend sram_times [arrival $pin]
        }
        if {$unclocked} {
            incr misses
            puts $report "  MISS $unclocked SRAM clock pins without a clock"
        }
        if {[llength $sram_times]} {
            set sorted [lsort -real $sram_times]
            puts $report [format "clk SRAM pins: %d, mean %.3f, min %.3f, max %.3f, ahead of the register mean by %.3f" \
                [llength $sram_times] [mean $sram_times] [lindex $sorted 0] [lindex $sorted end] [expr {$average - [mean $sram_times]}]]
        }
    }

    # Port registers against the mean
    set worst 0.0
    set count 0
    foreach {name side} $port_registers {
        if {![dict exists $times $name]} {
            continue
        }
        incr count
        set offset [expr {[dict get $times $name] - $average}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) > $limit} {
            incr misses
            puts $report [format "  MISS %s register %s at %+.3f from the mean" $side $name $offset]
        }
    }
    puts $report [format "%s port registers: %d, largest offset from the mean %+.3f" $clock $count $worst]
}

# Loads of every clock buffer and gate
set largest 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $largest} {
        set largest $loads
        set largest_net [$net getName]
    }
}
puts $report "largest clock net fanout: $largest ($largest_net)"
close $report

set report [open $reports/${stage}_clocks_$corner.txt]
puts [read $report]
close $report
if {$misses} {
    puts "clock report at $corner: $misses misses"
    exit 1
}
