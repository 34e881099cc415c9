# Clock trees of the single-port derivative, sized for power, and cells that the placed design
# still needs at the pulse-table outputs and the reset synchronizer
source $::env(FLOW_DIR)/setup.tcl
read_db $out/4_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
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

# Tree sized for power
# Leaves drive eight register clock pins within 60 um (about 35 fF), which a buf_4 does at a
# quarter of a buf_16's power, and the levels above and the builder's padding take buf_8. The
# first tree here used buf_16 throughout and spent 11.2 mW. Leaves stay within the Liberty
# fanout limit of 8. The builder's dummy loads only balance wire, so they are left out.
clock_tree_synthesis -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -dont_use_dummy_load

# Tree buffers over the fanout limit
# No setting of the builder keeps its H-tree from giving the root buffer of a gated net 16
# branches (each gradient engine's stage-5 gate, 70 registers), so the twin stays.
twin_overloaded_clock_buffers

# Ungated registers one stage later
# Behind their gates most registers arrive later than the ungated ones, and the clock report
# put the BIST read-data output registers 0.36 ns ahead of the mean at the slow corner, over
# the 0.3 ns allowed for port registers. One buffer at the root of the ungated tree moves
# all of them toward the mean.
set ungated [$block findNet clk_regs]
set padding [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_regs_padding]
set padded [odb::dbNet_create $block clk_regs_padded]
$padded setSigType CLOCK
foreach iterm [$ungated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $padded
    }
}
foreach iterm [$ungated getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        $padding setLocation {*}[[$iterm getInst] getLocation]
    }
}
$padding setPlacementStatus PLACED
[$padding findITerm A] connect $ungated
[$padding findITerm X] connect $padded

# Gate domains balanced
# The builder leaves the registers behind each clock gate within a few tens of picoseconds of
# one another, but the domains' means apart by 0.4 ns at the slow corner, the farther gradient
# engines latest. Hold repair then pads every short path from an early domain into a late one.
# Each domain more than 50 ps early against the register-weighted 90th percentile of the
# domains before balancing gets a buf_4 ahead of its gate, a pass at a time until none is
# early. The ungated registers count as one domain, delayed ahead of their padding buffer.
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
        if {[string match *lgcp* [[$inst getMaster] getName]] || [$inst getName] eq "clock_regs_padding"} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    error "no clock gate or padding buffer above [[$iterm getInst] getName]"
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
if {[llength $early]} {
    error "domain balance: [llength $early] domains still early after 8 passes"
}
puts "domain balance: $added buffers"
unset_propagated_clock [all_clocks]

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

connect_sram_clock_root $sram_pins
global_connect

write_db $out/5_1_cts_registers.odb
