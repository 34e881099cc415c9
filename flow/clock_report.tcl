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

# Tree cells above a clock net, found by walking up to the port. Each net's answer, the port
# and the number of cells between it and the net, is kept, so the walk visits a net once.
set net_levels [dict create]
set tree_cells [dict create]
proc net_level {net} {
    global net_levels tree_cells
    set id [$net getId]
    if {[dict exists $net_levels $id]} {
        set known [dict get $net_levels $id]
        if {$known eq "open"} {
            error "clock net [$net getName] lies on a loop"
        }
        return $known
    }
    dict set net_levels $id open
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}]
    if {[llength $ports] + [llength $drivers] != 1} {
        error "clock net [$net getName] has [llength $ports] input ports and [llength $drivers] drivers"
    }
    if {[llength $ports]} {
        set result [list [lindex $ports 0] 0]
    } else {
        set inst [[lindex $drivers 0] getInst]
        set master [$inst getMaster]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
        }]
        # A clock gate passes CLK, any other tree cell has one input
        if {[$inst findITerm GCLK] ne "NULL"} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[$master isSequential]} {
            set inputs {}
        }
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            error "cannot trace the clock of net [$net getName] through [$inst getName] ([$master getName])"
        }
        lassign [net_level [[lindex $inputs 0] getNet]] port level
        set result [list $port [expr {$level + 1}]]
        dict set tree_cells [$inst getName] $master
    }
    dict set net_levels $id $result
    return $result
}

# Levels from the pin to each register
# Every register is walked, not only those that the timer finds clocked, so a clock pin cut
# off from its port stops the report instead of dropping out of the counts.
set levels [dict create clk {} pclk {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    if {[$iterm getNet] eq "NULL"} {
        error "register clock pin [get_full_name $pin] has no net"
    }
    lassign [net_level [$iterm getNet]] port level
    if {![dict exists $levels $port]} {
        error "register clock pin [get_full_name $pin] traces to port $port"
    }
    dict lappend levels $port $level
}
dict for {clock values} $levels {
    if {![llength $values]} {
        error "no register traces to $clock"
    }
    set sorted [lsort -integer $values]
    set histogram [dict create]
    foreach level $sorted {
        dict incr histogram $level
    }
    puts $report [format "%s levels from the pin to a register: %d registers, min %d, mean %.2f, max %d" $clock \
        [llength $values] [lindex $sorted 0] [mean $values] [lindex $sorted end]]
    puts $report "$clock registers per level: [join [lmap {level count} $histogram {string cat $level: $count}] {, }]"
}

# Tree cells by master
# The SRAM clock pins and every CLOCK net are walked as well, so the SRAM branch and any
# buffer that drives no register are counted too.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [net_level [$iterm getNet]] port level
        if {$port ni {clk pclk}} {
            error "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] traces to port $port"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lassign [net_level $net] port level
        if {$port ni {clk pclk}} {
            error "CLOCK net [$net getName] comes from port $port"
        }
    }
}
set units [expr {double([$block getDbUnitsPerMicron])}]
set by_master [dict create]
dict for {name master} $tree_cells {
    dict lappend by_master [$master getName] [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
}
puts $report "clock tree cells of clk and pclk by master, SRAM branch included:"
set total_cells 0
set total_area 0.0
foreach name [lsort [dict keys $by_master]] {
    set areas [dict get $by_master $name]
    set area [tcl::mathop::+ {*}$areas]
    puts $report [format "  %s: %d cells, %.1f um2" $name [llength $areas] $area]
    incr total_cells [llength $areas]
    set total_area [expr {$total_area + $area}]
}
puts $report [format "clock tree cells: %d, %.1f um2" $total_cells $total_area]
close $report

set report [open $reports/${stage}_clocks_$corner.txt]
puts [read $report]
close $report
if {$misses} {
    puts "clock report at $corner: $misses misses"
    exit 1
}
