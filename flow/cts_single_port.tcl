# Clock trees of the single-port derivative, a planned trunk over the builder's subtrees, and
# cells that the placed design still needs at the pulse-table outputs and the reset synchronizer
source $::env(FLOW_DIR)/setup.tcl
read_db $out/4_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock $::env(CLOCK_LAYERS)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

source $::env(FLOW_DIR)/cts_common.tcl
set block [ord::get_db_block]
set sram_pins [disconnect_sram_clock_pins]

# Clock gates among their loads
# A gate at the centroid of its registers keeps its own tree short. Global placement already
# pulls most gates there (the 61 gates moved 567 um in all on the first run), so this guards
# against a gate held beside distant enable logic. The enables have nanoseconds to spare.
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set x 0
    set y 0
    set count 0
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
        }
    }
    if {$count} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
}
detailed_placement

# Trunk and distribution
# We build the levels above the clock gates ourselves: one buf_16 beside the pin drives the trunk
# to branch buf_16 amid the register mass, which feed tap buf_8, each placed at the centroid of
# what it drives. A tap drives at most eight clock-gate pins and ungated roots, so
# the builder only makes the gated subtrees and the ungated leaves. These nets are routed on
# Metal4 and Metal5 with twice the width and spacing, where the clock's resistance is a quarter
# of Metal2's and the delay is in the buffers, not the wire.
proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Points {x y item} in groups of at most the given size: k-means from starting centres spread
# along x, then any group over the size is cut in two across its longer side.
proc cluster {points size} {
    set count [expr {int(ceil([llength $points] / double($size)))}]
    set sorted [lsort -real -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lrange [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]] 0 1]
    }
    for {set pass 0} {$pass < 30} {incr pass} {
        set groups [lrepeat $count {}]
        foreach point $points {
            set best 0
            set best_distance Inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] x y
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        for {set index 0} {$index < $count} {incr index} {
            if {[llength [lindex $groups $index]]} {
                lset centres $index [centroid [lindex $groups $index]]
            }
        }
    }
    set result {}
    set pending [lmap group $groups {expr {[llength $group] ? $group : [continue]}}]
    while {[llength $pending]} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength $group] <= $size} {
            lappend result $group
            continue
        }
        set xs [lmap point $group {lindex $point 0}]
        set ys [lmap point $group {lindex $point 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set group [lsort -real -index $axis $group]
        set half [expr {[llength $group] / 2}]
        lappend pending [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
    }
    return $result
}

# A buffer of the given master at a location in microns, driving the given input pins
proc drive {master name x y loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# Points in groups of at most the given size, each group driven by a buffer at its centroid
proc drive_groups {points size master prefix} {
    set result {}
    set index 0
    foreach group [cluster $points $size] {
        lassign [centroid $group] x y
        lappend result [list $x $y [drive $master ${prefix}_$index $x $y [lmap point $group {lindex $point 2}]]]
        incr index
    }
    return $result
}

# Sinks of clk: gate clock pins and ungated registers
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set point [list [um $x] [um $y] $iterm]
    if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $point
    } else {
        lappend registers $point
    }
}
puts "clk sinks: [llength $gates] clock gates, [llength $registers] ungated registers"

# Ungated registers in groups of up to 64, each behind a root buf_8 that later stages can delay
set roots [drive_groups $registers 64 sg13g2_buf_8 clock_ungated]
set sinks [concat $gates $roots]

# Taps, branches and trunk
set taps [drive_groups $sinks 8 sg13g2_buf_8 clock_tap]
set branches [drive_groups $taps 8 sg13g2_buf_16 clock_branch]
if {[llength $branches] > 7} {
    error "[llength $branches] branches for the trunk buffer"
}
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk [drive sg13g2_buf_16 clock_trunk [expr {[um [$clock_pin_box xMin]] + 12.0}] [expr {[um [$clock_pin_box yMax]] + 20.0}] \
    [lmap point $branches {lindex $point 2}]]
$trunk connect $clock_net
puts [format "clk distribution: %d ungated roots, %d taps, %d branches" \
    [llength $roots] [llength $taps] [llength $branches]]

create_ndr -name clock_trunk -width {Metal4 0.40 Metal5 0.40} -spacing {Metal4 0.42 Metal5 0.42}
foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|branch_\d+|tap_\d+)_net$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
detailed_placement

# Gated subtrees and ungated leaves
# Leaves drive eight register clock pins within 60 um (about 35 fF), which a buf_4 does at a
# quarter of a buf_16's power, and the levels above take buf_8. The builder's dummy loads only
# balance wire, so they are left out.
set subtrees {}
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend subtrees [[[$inst findITerm GCLK] getNet] getName]
    } elseif {[string match clock_ungated_* [$inst getName]]} {
        lappend subtrees [[[$inst findITerm X] getNet] getName]
    }
}
lappend subtrees pclk
puts "builder nets: [llength $subtrees]"
clock_tree_synthesis -clk_nets [join $subtrees " "] -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -dont_use_dummy_load

# Tree buffers over the fanout limit
# The builder still gives the root buffer of one gradient engine's stage-5 gate 16 branches.
twin_overloaded_clock_buffers

# Gate domains balanced
# The builder leaves the registers behind each clock gate within a few tens of picoseconds of
# one another, but its subtrees are two to five levels deep, so the domains' means lie apart.
# Hold repair would then pad every short path from an early domain into a late one.
# Each domain more than 50 ps early against the register-weighted 90th percentile of the
# domains before balancing gets buf_4 cells ahead of its gate, one for each 120 ps it lacks, a
# pass at a time until none is early. Each group of ungated registers counts as a domain,
# delayed ahead of its root buffer.
# The estimate takes the clock wires at the rule's 0.26 ohm/um on Metal4 and Metal5, since the
# flow's clock figure of 2.5 ohm/um made the long branches look 0.2 ns slower than the other ones.
set_wire_rc -clock -resistance 2.575e-04 -capacitance 1.2e-04
set_propagated_clock [all_clocks]
proc domain_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq {}} {
            break
        }
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]] || [string match clock_ungated_* [$inst getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    error "no clock gate or ungated root above [[$iterm getInst] getName]"
}
set added 0
for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        dict lappend arrivals [domain_root $iterm] [get_property $pin arrival_max_rise]
    }
    set means {}
    set total 0
    dict for {root values} $arrivals {
        lappend means [list $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
        incr total [llength $values]
    }
    set counted 0
    foreach entry [lsort -real -index 1 $means] {
        incr counted [lindex $entry 2]
        if {$pass == 1 && $counted >= 0.9 * $total} {
            set target [lindex $entry 1]
            break
        }
    }
    set early {}
    foreach entry $means {
        if {[lindex $entry 1] < $target - 0.05} {
            lappend early $entry
        }
    }
    puts [format "domain balance pass %d: %d domains, target %.3f ns, %d early" $pass [llength $means] $target [llength $early]]
    if {![llength $early]} {
        break
    }
    foreach entry $early {
        set root [lindex $entry 0]
        set clock_pin [expr {[string match *lgcp* [[$root getMaster] getName]] ? [$root findITerm CLK] : [$root findITerm A]}]
        set count [expr {max(1, int(($target - [lindex $entry 1]) / 0.12))}]
        for {set stage 0} {$stage < $count} {incr stage} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clock_domain_delay_$added]
            set delayed [odb::dbNet_create $block clock_domain_delay_${added}_net]
            $delayed setSigType CLOCK
            [$buffer findITerm A] connect [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $delayed
            [$buffer findITerm X] connect $delayed
            $buffer setLocation {*}[$root getLocation]
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
}
if {[llength $early]} {
    error "domain balance: [llength $early] domains still early after 8 passes"
}
puts "domain balance: $added buffers"
unset_propagated_clock [all_clocks]

# Scan chains by clock leaf
# Neighbours on a chain that share a leaf buffer see no skew and no derate between them, so
# the shift paths need no hold cells. The chains keep their count, lengths and ports.
source $::env(FLOW_DIR)/scan_leaf_order.tcl
order_scan_chains_by_leaf $out/reports/scan_chains.txt $out/reports/scan_chains_leaf.txt

# A cell of the given master in front of some loads of one net, at a location in microns.
# The resizer's insert_buffer crashes here while it names the new cell.
proc buffer_loads {loads master name x y} {
    set block [ord::get_db_block]
    set first [sta::sta_to_db_pin [lindex $loads 0]]
    set net [$first getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    foreach pin $loads {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
}

# Pulse-table outputs
# The pulse tables' 64 fF output limit was broken at sign-off (69 fF on A_DOUT[9] of the first
# table) by a net that repair judged under its margin, since sign-off's extraction reads about
# 40% more than the global-route estimate on these nets. A buffer beside each output whose net
# loads it with more than half the limit, by the placement estimate, keeps the long wire off
# the macro pin.
estimate_parasitics -placement
set limit [expr {0.5 * 64e-15}]
set scene [sta::cmd_scene]
set checked 0
set largest 0
foreach table [get_cells -hierarchical *u_pulse_table*u_macro] {
    foreach pin [get_pins -of_objects $table -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] == 0} {
            continue
        }
        set load [expr {[$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]}]
        incr checked
        set largest [expr {max($largest, $load)}]
        if {$load <= $limit} {
            continue
        }
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set macro [[sta::sta_to_db_inst $table] getBBox]
        set x [ord::dbu_to_microns [$box xCenter]]
        set y [ord::dbu_to_microns [expr {[$box yCenter] - [$macro yMin] < [$macro yMax] - [$box yCenter] ? [$macro yMin] : [$macro yMax]}]]
        set y [expr {$y < [ord::dbu_to_microns [$box yCenter]] ? $y - 3.0 : $y + 3.0}]
        buffer_loads $loads sg13g2_buf_4 pulse_table_output_$checked $x $y
        puts [format "pulse-table output %s: %.1f fF, buffered at the pin" [get_full_name $pin] [expr {$load * 1e15}]]
    }
}
if {$checked == 0 || $largest <= 0} {
    error "pulse-table outputs: $checked found, largest load $largest"
}
puts [format "pulse-table outputs: %d, largest load %.1f fF" $checked [expr {$largest * 1e15}]]

# Core reset input
# In the test modes the reset release at the core synchronizer is timed for removal against a
# clock that arrives after the mean, and rst_n has no minimum input delay to spare. A delay cell
# at the synchronizer holds it, since the release is bounded only by the 8 ns maximum delay.
set synchronizer [get_pins u_core_reset_sync.*/RESET_B]
if {[llength $synchronizer] != 2} {
    error "expected the core reset synchronizer's two reset pins, found [llength $synchronizer]"
}
lassign [[[sta::sta_to_db_pin [lindex $synchronizer 0]] getInst] getLocation] x y
buffer_loads $synchronizer sg13g2_dlygate4sd3_1 core_reset_delay [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]

# Early SRAM branch
# The 18 SRAM clock pins hang on two levels of their own: a buf_16 beside the pin and a leaf
# buffer for each group of up to eight pins, so that they lead the registers by about the
# 1.05 ns of hold that the SRAM inputs need at the slow corner. The builder would add an H-tree
# with repeaters here.
set leaves {}
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    lappend leaves [list [um [$box xCenter]] [um [$box yCenter]] $iterm]
}
set sram_leaves [drive_groups $leaves 8 sg13g2_buf_16 clock_sram]
set sram_root [drive sg13g2_buf_16 sram_clock_root [expr {[um [$clock_pin_box xMin]] - 12.0}] [expr {[um [$clock_pin_box yMax]] + 20.0}] \
    [lmap point $sram_leaves {lindex $point 2}]]
[[[$block findInst sram_clock_root] findITerm X] getNet] rename sram_clk
$sram_root connect $clock_net
assign_ndr -ndr clock_trunk -net sram_clk
foreach leaf $sram_leaves {
    assign_ndr -ndr clock_trunk -net [[[[[lindex $leaf 2] getInst] findITerm X] getNet] getName]
}
detailed_placement
global_connect

write_db $out/5_1_cts_registers.odb
