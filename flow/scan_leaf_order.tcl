# Scan chains restitched after the clock tree, so that neighbours on a chain share a clock leaf

proc scan_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list $x $y]
}

proc scan_distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return {}
}

# Scan inputs and scan outputs that a net reaches, through buffers
proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend sinks $inst
        } elseif {[string match sg13g2_buf_* $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[scan_sinks $output]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend sinks $bterm
        }
    }
    return $sinks
}

# Chains as the database holds them, from each scan_in port to its scan_out port
proc scan_trace_chains {count} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            error "scan_in\[$index\] is missing or unconnected"
        }
        set net [$scan_in getNet]
        set chain {}
        while 1 {
            set sinks [scan_sinks $net]
            if {[llength $sinks] != 1} {
                error "chain $index: [$net getName] reaches [llength $sinks] scan inputs or outputs after [llength $chain] flops"
            }
            set sink [lindex $sinks 0]
            if {[string match *dbBTerm* $sink]} {
                if {[$sink getName] ne "scan_out\[$index\]" || ![llength $chain]} {
                    error "chain $index ends at [$sink getName] after [llength $chain] flops"
                }
                break
            }
            if {$sink in $chain} {
                error "chain $index: loop at [$sink getName]"
            }
            lappend chain $sink
            set net [[$sink findITerm Q] getNet]
            if {$net eq "NULL"} {
                error "chain $index: [$sink getName] has no Q net"
            }
        }
        lappend chains $chain
    }
    return $chains
}

# A buffer left driving nothing goes, and so in turn may the buffer ahead of it. A scan flop's
# Q net left without loads is one that stitching created, since functional logic loads the others.
proc scan_remove_dead {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            return 0
        }
    }
    set driver [scan_driver $net]
    if {$driver eq {}} {
        odb::dbNet_destroy $net
        return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        return [expr {1 + ($input eq "NULL" ? 0 : [scan_remove_dead $input])}]
    }
    if {[string match sg13g2_sdf* $master]} {
        $driver disconnect
        odb::dbNet_destroy $net
    }
    return 0
}

proc order_scan_chains_by_leaf {stitched_report leaf_report} {
    set block [ord::get_db_block]
    set height [[$block getDieArea] yMax]

    # Chains as stitched at placement
    if {![file exists $stitched_report]} {
        error "missing chain report $stitched_report"
    }
    set stitched {}
    set file [open $stitched_report]
    foreach line [split [string trimright [read $file] \n] \n] {
        if {![regexp {^chain (\d+) (\w+) +(\d+) flops, first (\S+), last (\S+)$} $line -> index clock length first last]} {
            close $file
            error "unparsed line in $stitched_report: $line"
        }
        if {$index != [llength $stitched]} {
            close $file
            error "$stitched_report lists chain $index at line [expr {[llength $stitched] + 1}]"
        }
        lappend stitched [list $clock $length $first $last]
    }
    close $file
    if {[llength $stitched] != 9} {
        error "$stitched_report lists [llength $stitched] chains, not 9"
    }
    set before [scan_trace_chains 9]
    set all_flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend all_flops $inst
        }
    }
    set traced 0
    foreach chain $before expected $stitched index {0 1 2 3 4 5 6 7 8} {
        lassign $expected clock length first last
        if {[llength $chain] != $length} {
            error "chain $index traces to [llength $chain] flops, the report gives $length"
        }
        if {[[lindex $chain 0] getName] ne $first || [[lindex $chain end] getName] ne $last} {
            error "chain $index traces from [[lindex $chain 0] getName] to [[lindex $chain end] getName],\
                the report gives $first to $last"
        }
        incr traced $length
    }
    if {$traced != [llength $all_flops]} {
        error "chains hold $traced flops, the design has [llength $all_flops] scan flops"
    }

    # Clock leaf, gate domain and clock of every flop
    set leaf_of [dict create]
    set domain_of [dict create]
    set clock_of [dict create]
    set domain_of_leaf [dict create]
    foreach inst $all_flops {
        set driver [scan_driver [[$inst findITerm CLK] getNet]]
        if {$driver eq {}} {
            error "clock of [$inst getName] has no driver"
        }
        set leaf [$driver getInst]
        dict set leaf_of $inst $leaf
        if {![dict exists $domain_of_leaf $leaf]} {
            set domain {}
            set cell $leaf
            while 1 {
                set master [[$cell getMaster] getName]
                if {[string match *lgcp* $master] && $domain eq {}} {
                    set domain $cell
                    set net [[$cell findITerm CLK] getNet]
                } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match *lgcp* $master]} {
                    set net [[$cell findITerm A] getNet]
                } else {
                    error "clock of [$inst getName] passes through $master"
                }
                if {[llength [$net getBTerms]]} {
                    set port [[lindex [$net getBTerms] 0] getName]
                    break
                }
                set driver [scan_driver $net]
                if {$driver eq {}} {
                    error "clock net [$net getName] has no driver"
                }
                set cell [$driver getInst]
            }
            if {$domain eq {}} {
                set domain "ungated $port"
            }
            dict set domain_of_leaf $leaf [list $domain $port]
        }
        lassign [dict get $domain_of_leaf $leaf] domain port
        dict set domain_of $inst $domain
        dict set clock_of $inst $port
    }
    foreach chain $before expected $stitched index {0 1 2 3 4 5 6 7 8} {
        foreach inst $chain {
            if {[dict get $clock_of $inst] ne [lindex $expected 0]} {
                error "[$inst getName] on chain $index is clocked by [dict get $clock_of $inst]"
            }
        }
    }

    # Synchronizer stages as one segment, the first stage ahead
    set second_of [dict create]
    foreach inst $all_flops {
        if {[string match *.meta\$* [$inst getName]]} {
            foreach load [[[$inst findITerm Q] getNet] getITerms] {
                if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
                    dict set second_of $inst [$load getInst]
                }
            }
            if {![dict exists $second_of $inst]} {
                error "synchronizer stage [$inst getName] drives no second stage"
            }
        }
    }
    set paired [dict values $second_of]

    # Segments by leaf, leaves by strip, strips by clock
    # Leaves are cut into vertical strips of equal flop count, one a chain as at placement. Each
    # strip is walked north over its western leaves and back south over its eastern ones, so its
    # chain starts and ends near the south pin field.
    set sequences [dict create]
    foreach clock {clk pclk} strips {8 1} {
        set leaves [dict create]
        set total 0
        foreach inst $all_flops {
            if {[dict get $clock_of $inst] ne $clock || $inst in $paired} {
                continue
            }
            set segment [expr {[dict exists $second_of $inst] ? [list $inst [dict get $second_of $inst]] : [list $inst]}]
            dict lappend leaves [dict get $leaf_of $inst] $segment
            incr total [llength $segment]
        }
        set centroids {}
        dict for {leaf segments} $leaves {
            set x 0
            set y 0
            set size 0
            foreach segment $segments {
                foreach inst $segment {
                    lassign [scan_pin_xy [$inst findITerm CLK]] flop_x flop_y
                    incr x $flop_x
                    incr y $flop_y
                    incr size
                }
            }
            lappend centroids [list $leaf [expr {$x / $size}] [expr {$y / $size}] $size]
        }
        set strip_leaves [lrepeat $strips {}]
        set counted 0
        foreach entry [lsort -integer -index 1 $centroids] {
            set strip [expr {min($strips - 1, int(($counted + [lindex $entry 3] / 2.0) * $strips / $total))}]
            lset strip_leaves $strip [concat [lindex $strip_leaves $strip] [list $entry]]
            incr counted [lindex $entry 3]
        }

        # Leaf order in a strip
        # A nearest-neighbour walk inside a window that sweeps along the strip, with a penalty
        # for leaving the gate domain. The window keeps the walk from stranding leaves that it
        # would have to fetch from the far end of the strip later.
        set window [ord::microns_to_dbu 150]
        set penalty [ord::microns_to_dbu 60]
        set sequence {}
        foreach entries $strip_leaves {
            set strip_flops [tcl::mathop::+ 0 {*}[lmap entry $entries {lindex $entry 3}]]
            set counted 0
            set pending {}
            foreach entry [lsort -integer -index 1 $entries] {
                lassign $entry leaf x y size
                set along [expr {$counted + $size / 2.0 < $strip_flops / 2.0 ? $y : 2 * $height - $y}]
                lappend pending [list $leaf $x $y $along]
                incr counted $size
            }
            set point [list [lindex [lsort -integer -index 1 $pending] 0 1] 0]
            set domain {}
            while {[llength $pending]} {
                set reach [expr {[tcl::mathfunc::min {*}[lmap entry $pending {lindex $entry 3}]] + $window}]
                set best {}
                set best_cost inf
                set index 0
                foreach entry $pending {
                    lassign $entry leaf x y along
                    if {$along <= $reach} {
                        set cost [scan_distance $point [list $x $y]]
                        if {[lindex [dict get $domain_of_leaf $leaf] 0] ne $domain} {
                            set cost [expr {$cost + $penalty}]
                        }
                        if {$cost < $best_cost} {
                            set best $index
                            set best_cost $cost
                        }
                    }
                    incr index
                }
                set leaf [lindex $pending $best 0]
                set pending [lreplace $pending $best $best]
                set domain [lindex [dict get $domain_of_leaf $leaf] 0]

                # Flops of a leaf by nearest neighbour, from the last flop placed
                set items {}
                foreach segment [dict get $leaves $leaf] {
                    lappend items [list $segment [scan_pin_xy [[lindex $segment 0] findITerm SCD]]]
                }
                while {[llength $items]} {
                    set best 0
                    set best_distance inf
                    set index 0
                    foreach item $items {
                        set distance [scan_distance $point [lindex $item 1]]
                        if {$distance < $best_distance} {
                            set best $index
                            set best_distance $distance
                        }
                        incr index
                    }
                    set segment [lindex $items $best 0]
                    set items [lreplace $items $best $best]
                    lappend sequence $segment
                    set point [scan_pin_xy [[lindex $segment end] findITerm Q]]
                }
            }
        }
        dict set sequences $clock [list $strips $total $sequence]
    }

    # Balanced cut
    # Chain lengths stay within two flops of each other. A cut never falls inside a synchronizer
    # segment, and a chain takes the cut nearest its share that still leaves the later chains a
    # feasible remainder.
    set chains {}
    dict for {clock entry} $sequences {
        lassign $entry strips total sequence
        set cuts [dict create 0 0]
        set position 0
        set index 0
        foreach segment $sequence {
            incr position [llength $segment]
            incr index
            dict set cuts $position $index
        }
        set shortest [expr {$total / $strips}]
        set plan [list 0]
        set alternatives [list {}]
        while {[llength $plan] <= $strips} {
            set chain [llength $plan]
            set start [lindex $plan end]
            set options {}
            if {$chain == $strips} {
                if {$total - $start >= $shortest && $total - $start <= $shortest + 2} {
                    lappend options $total
                }
            } else {
                set ideal [expr {round(double($chain) * $total / $strips)}]
                set ranked {}
                foreach length [list $shortest [expr {$shortest + 1}] [expr {$shortest + 2}]] {
                    if {[dict exists $cuts [expr {$start + $length}]]} {
                        lappend ranked [list [expr {abs($start + $length - $ideal)}] [expr {$start + $length}]]
                    }
                }
                foreach option [lsort -integer -index 0 $ranked] {
                    lappend options [lindex $option 1]
                }
            }
            if {[llength $options]} {
                lappend plan [lindex $options 0]
                lappend alternatives [lrange $options 1 end]
                continue
            }

            # Back up to the latest chain with another choice
            while {[llength $plan] > 1 && ![llength [lindex $alternatives end]]} {
                set plan [lrange $plan 0 end-1]
                set alternatives [lrange $alternatives 0 end-1]
            }
            if {[llength $plan] == 1} {
                error "$total $clock flops cannot be cut into $strips chains within two flops"
            }
            lset plan end [lindex $alternatives end 0]
            lset alternatives end [lrange [lindex $alternatives end] 1 end]
        }
        foreach start [lrange $plan 0 end-1] end [lrange $plan 1 end] {
            set chain {}
            foreach segment [lrange $sequence [dict get $cuts $start] [expr {[dict get $cuts $end] - 1}]] {
                lappend chain {*}$segment
            }
            lappend chains $chain
        }
    }

    # Restitching
    set touched {}
    set index 0
    foreach chain $chains {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set previous [$scan_in getNet]
        set port_loads [$previous getITerms]
        if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
            set previous [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
        }
        foreach inst $chain {
            set scan_data [$inst findITerm SCD]
            set old [$scan_data getNet]
            if {$old ne $previous} {
                $scan_data disconnect
                $scan_data connect $previous
                lappend touched [$old getName]
            }
            set previous [[$inst findITerm Q] getNet]
        }

        # Port buffer of scan_out, or the port itself
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set driver [scan_driver [$scan_out getNet]]
        if {$driver ne {} && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set sink [[$driver getInst] findITerm A]
        } else {
            set sink $scan_out
        }
        set old [$sink getNet]
        if {$old ne $previous} {
            $sink disconnect
            $sink connect $previous
            lappend touched [$old getName]
        }
        incr index
    }
    set removed 0
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            incr removed [scan_remove_dead $net]
        }
    }

    # Chains read back as planned
    set after [scan_trace_chains 9]
    foreach chain $chains traced $after index {0 1 2 3 4 5 6 7 8} {
        if {$chain ne $traced} {
            error "chain $index reads back differently from its plan"
        }
    }

    # Report in the stitching format
    set report [open $leaf_report w]
    set index 0
    foreach chain $chains {
        puts $report [format "chain %d %s %5d flops, first %s, last %s" $index \
            [dict get $clock_of [lindex $chain 0]] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    close $report

    # Summary, before and after
    puts "scan leaf order: $removed scan buffers removed"
    puts "scan leaf order: lengths [lmap chain $chains {llength $chain}]"
    foreach label {before after} chain_set [list $before $chains] {
        set shared_leaf 0
        set shared_domain 0
        set neither 0
        set wire 0
        set ports 0
        foreach chain $chain_set index {0 1 2 3 4 5 6 7 8} {
            foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
                if {[dict get $leaf_of $from] eq [dict get $leaf_of $to]} {
                    incr shared_leaf
                } elseif {[dict get $domain_of $from] eq [dict get $domain_of $to]} {
                    incr shared_domain
                } else {
                    incr neither
                }
                set wire [expr {$wire + [scan_distance [scan_pin_xy [$from findITerm Q]] [scan_pin_xy [$to findITerm SCD]]]}]
            }
            foreach kind {scan_in scan_out} iterm [list [[lindex $chain 0] findITerm SCD] [[lindex $chain end] findITerm Q]] {
                set box [[$block findBTerm "$kind\[$index\]"] getBBox]
                set ports [expr {$ports + [scan_distance [list [$box xCenter] [$box yCenter]] [scan_pin_xy $iterm]]}]
            }
        }
        set pairs [expr {$shared_leaf + $shared_domain + $neither}]
        puts [format "scan leaf order %-6s pairs %d: leaf %d (%.1f%%), gate domain %d (%.1f%%), neither %d (%.1f%%); Q to SCD %.1f mm, ports to chain ends %.1f mm" \
            $label $pairs $shared_leaf [expr {100.0 * $shared_leaf / $pairs}] $shared_domain [expr {100.0 * $shared_domain / $pairs}] \
            $neither [expr {100.0 * $neither / $pairs}] [expr {$wire / 1e3 / [$block getDefUnits]}] [expr {$ports / 1e3 / [$block getDefUnits]}]]
    }
}
