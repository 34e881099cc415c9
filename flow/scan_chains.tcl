# Scan chains stitched by location: chains 0 to 7 on clk, chain 8 on pclk
set block [ord::get_db_block]

# Port that a clock pin traces back to, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock of [[$iterm getInst] getName] passes through $master"
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc center_x {inst} {
    return [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2}]
}

proc center_y {inst} {
    return [expr {[lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] / 2}]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Scan flops by clock domain
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict lappend flops [clock_source [$inst findITerm CLK]] $inst
    }
}

# A synchronizer's first stage is kept directly ahead of its second stage, so that the first
# stage feeds one flop only and no chain ends on it.
proc segments {insts} {
    set second_of [dict create]
    foreach inst $insts {
        if {[string match *.meta\$* [$inst getName]]} {
            foreach load [[output_net $inst] getITerms] {
                if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
                    dict set second_of $inst [$load getInst]
                }
            }
        }
    }
    set paired [dict values $second_of]
    set result {}
    foreach inst $insts {
        if {$inst in $paired} {
            continue
        }
        if {[dict exists $second_of $inst]} {
            lappend result [list $inst [dict get $second_of $inst]]
        } else {
            lappend result [list $inst]
        }
    }
    return $result
}

# Vertical strips of equal flop count; each chain runs north on the strip's west half and
# back south on its east half, so it starts and ends near the south pin field.
proc order_chains {segments count} {
    set by_x [lsort -integer -index 0 [lmap segment $segments {list [center_x [lindex $segment 0]] $segment}]]
    set total [llength $by_x]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set west [lsort -integer -index 0 [lmap item [lrange $strip 0 [expr {$half - 1}]] {list [center_y [lindex $item 1 0]] [lindex $item 1]}]]
        set east [lsort -integer -decreasing -index 0 [lmap item [lrange $strip $half end] {list [center_y [lindex $item 1 0]] [lindex $item 1]}]]
        set order {}
        foreach item [concat $west $east] {
            lappend order {*}[lindex $item 1]
        }
        lappend chains $order
    }
    return $chains
}

set chains [concat [order_chains [segments [dict get $flops clk]] 8] [order_chains [segments [dict get $flops pclk]] 1]]

# Stitching
set report [open $out/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # The RTL ties the unstitched outputs low; drop the tie once nothing else uses it
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
    puts $report [format "chain %d %s %5d flops, first %s, last %s" $index \
        [clock_source [[lindex $chain 0] findITerm CLK]] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
