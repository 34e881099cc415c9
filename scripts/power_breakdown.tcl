# Power of a layout by part of the clock tree, repair cells and the rest
#
# Sign-off's own per-instance table is used when POWER_INSTANCES names it. Otherwise the
# power is computed here with the workload's activity, and tree cells that the activity
# file doesn't name take the activity of their root: the clk port or the clock gate's output.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

foreach lib [need POWER_LIBS] {
    read_liberty $lib
}
read_db [need POWER_DB]
set block [ord::get_db_block]
set spef [need POWER_SPEF]
if {$spef eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
} else {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
set scene [sta::cmd_scene]

# Clock network from the ports
set sequential {}
set macro_sinks {}
set tree_cells {}
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $port"
    }
    set queue [list [list [$bterm getNet] 1 $port $port]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level root branch
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            if {[$master isBlock]} {
                dict set macro_sinks $name 1
                continue
            }
            set output {}
            foreach candidate [$inst getITerms] {
                if {[$candidate getIoType] eq "OUTPUT" && [$candidate getNet] ne "NULL"} {
                    set output [$candidate getNet]
                }
            }
            set cell [$master getName]
            if {[string match clkload* $name]} {
                dict set tree_cells $name [list "dummy load" $level $root {}]
                continue
            }
            if {[string match *antenna* $cell]} {
                continue
            }
            if {$output eq {} || [$output getSigType] ne "CLOCK" || [regexp {df|dll} $cell]} {
                dict set sequential $name 1
                continue
            }
            set next_root $root
            set next_branch $branch
            if {[regexp {lgcp} $cell]} {
                set next_root [$iterm getInst]
                set kind "clock gate"
            } elseif {$name eq "sram_clock_root" || $branch eq "sram"} {
                set next_branch sram
                set kind "SRAM branch"
            } elseif {[string match delaybuf* $name] || [string match clock_domain_delay_* $name]} {
                set kind "padding delay buffer"
            } elseif {[regexp {^clock_(trunk|branch_\d+|tap_\d+)$} $name]} {
                set kind "trunk and distribution"
            } elseif {$root ne $port} {
                set kind "gated subtree"
            } else {
                set kind "trunk and ungated leaves"
            }
            if {$port eq "pclk"} {
                set kind "pclk tree"
            }
            dict set tree_cells $name [list $kind $level $root $output]
            lappend queue [list $output [expr {$level + 1}] $next_root $next_branch]
        }
    }
}

# Activity: the workload's, and the roots' for new tree cells
if {[info exists ::env(POWER_ACTIVITY)]} {
    namespace eval ::so {}
    source $::env(POWER_ACTIVITY)
    foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
        foreach object $objects {
            set name [string map {\\ {} / .} [get_full_name $object]]
            if {[info exists ::so::activity($name)]} {
                $setter $object {*}$::so::activity($name)
            }
        }
    }
    set sta_insts {}
    foreach inst [sta::network_leaf_instances] {
        dict set sta_insts [[sta::sta_to_db_inst $inst] getName] $inst
    }
    dict for {name record} $tree_cells {
        lassign $record kind level root
        if {$root in {clk pclk}} {
            set key $root
        } else {
            set key "[string map {\\ {}} [$root getName]].GCLK"
        }
        if {![info exists ::so::activity($key)]} {
            error "no activity for clock root $key"
        }
        foreach pin [get_pins -of_objects [dict get $sta_insts $name]] {
            set pin_name [string map {\\ {} / .} [get_full_name $pin]]
            if {![info exists ::so::activity($pin_name)] && [get_property $pin direction] in {input output}} {
                sta::set_power_pin_activity $pin {*}$::so::activity($key)
            }
        }
    }
}

# Power per instance
set power {}
if {[info exists ::env(POWER_INSTANCES)]} {
    set table [open $::env(POWER_INSTANCES)]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        dict set power $name [list $internal $switching $leakage]
    }
    close $table
} else {
    foreach inst [sta::network_leaf_instances] {
        dict set power [string map {\\ {}} [get_full_name $inst]] [lrange [sta::instance_power $inst $scene] 0 2]
    }
}

# Classes
proc class_of {inst name} {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[dict exists $::tree_cells $name]} {
        return [lindex [dict get $::tree_cells $name] 0]
    } elseif {[$master isBlock]} {
        return "SRAM macros"
    } elseif {[dict exists $::sequential $name]} {
        return "registers"
    } elseif {[string match hold* $name]} {
        return "hold delay buffers"
    } elseif {[regexp {^(place|wire|fanout|max_length|rebuffer|split|input|output|gate|clone)[0-9]} $name]} {
        return "repair and port buffers"
    } elseif {[string match ANTENNA* $name] || [string match *antenna* $cell]} {
        return "antenna diodes"
    } elseif {[string match *fill* $cell] || [string match *decap* $cell]} {
        return "fill"
    } elseif {[string match *tie* $cell]} {
        return "tie cells"
    }
    return "other logic"
}

set classes {}
set missing 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set class [class_of $inst $name]
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    set key [string map {\\ {}} $name]
    if {[dict exists $power $key]} {
        lassign [dict get $power $key] internal switching leakage
    } elseif {$class eq "fill" || $class eq "antenna diodes"} {
        lassign {0 0 0} internal switching leakage
    } else {
        if {[incr missing] <= 5} {
            puts "no power for $name ($class)"
        }
        continue
    }
    foreach {key value} [list count 1 area $area internal $internal switching $switching leakage $leakage] {
        dict set classes $class $key [expr {([dict exists $classes $class $key] ? [dict get $classes $class $key] : 0) + $value}]
    }
}
if {$missing} {
    error "$missing instances without power"
}

# Clock nets: each driver's switching power shared by what its net drives
set shares {}
dict for {name record} $tree_cells {
    lassign $record kind level root net
    if {$net eq {}} {
        continue
    }
    set net_sta [sta::find_net [$net getName]]
    if {$net_sta eq "NULL"} {
        error "no timing net [$net getName]"
    }
    set caps [dict create wire [$net_sta wire_capacitance $scene max]]
    foreach pin [get_pins -of_objects $net_sta] {
        if {![$pin is_load] || [$pin liberty_port] eq "NULL"} {
            continue
        }
        set load [sta::sta_to_db_inst [$pin instance]]
        if {$load eq "NULL"} {
            error "no instance [get_full_name [$pin instance]]"
        }
        if {[[$load getMaster] isBlock]} {
            set part "SRAM clock pins"
        } elseif {[dict exists $tree_cells [$load getName]]} {
            set part "tree cell inputs"
        } else {
            set part "register clock pins"
        }
        dict set caps $part [expr {([dict exists $caps $part] ? [dict get $caps $part] : 0) + [[$pin liberty_port] capacitance $scene max]}]
    }
    set total [::tcl::mathop::+ {*}[dict values $caps]]
    set switching [lindex [dict get $power [string map {\\ {}} $name]] 1]
    dict for {part cap} $caps {
        dict set shares $part [expr {([dict exists $shares $part] ? [dict get $shares $part] : 0) + $switching * $cap / $total}]
    }
}

# Tables in mW
set report [open [need POWER_OUT] w]
set sum 0
puts $report [format "%-26s %7s %10s %9s %9s %9s %9s" class cells area_um2 internal switching leakage total]
foreach class [lsort [dict keys $classes]] {
    set row [dict get $classes $class]
    set total [expr {([dict get $row internal] + [dict get $row switching] + [dict get $row leakage]) * 1e3}]
    set sum [expr {$sum + $total}]
    puts $report [format "%-26s %7d %10.0f %9.3f %9.3f %9.3f %9.3f" $class [dict get $row count] [dict get $row area] \
        [expr {[dict get $row internal] * 1e3}] [expr {[dict get $row switching] * 1e3}] [expr {[dict get $row leakage] * 1e3}] $total]
}
puts $report [format "%-26s %60.3f" total $sum]
puts $report ""
puts $report "clock nets' switching by load"
foreach part [lsort [dict keys $shares]] {
    puts $report [format "  %-24s %9.3f" $part [expr {[dict get $shares $part] * 1e3}]]
}
puts $report ""
puts $report "tree cells by level and kind"
set levels {}
dict for {name record} $tree_cells {
    lassign $record kind level
    set cell [[[$block findInst $name] getMaster] getName]
    dict incr levels "$level $kind $cell"
}
foreach key [lsort -dictionary [dict keys $levels]] {
    puts $report "  $key: [dict get $levels $key]"
}
close $report
puts "wrote [need POWER_OUT]"
