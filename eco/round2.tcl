# ECO round 2: 130 MHz on the routed 120 MHz round
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(FLOW_OUT)
set round $::env(ECO_ROUND)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

# Physical views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Timing views as sign-off reads them
set corners {slow typ fast}
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
    foreach macro $macros {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $macro_views $corner].lib
    }
}

read_db $::env(ECO_START)
set block [ord::get_db_block]

# Sign-off's parasitics of the round before, read ahead of the constraints so that the port
# budgets take sign-off's reference register
proc read_signoff_parasitics {{folder ""}} {
    if {$folder eq ""} {
        set folder $::env(ECO_PARASITICS)
    }
    foreach corner $::corners {
        read_spef -corner $corner $folder/[dict get $::cell_views $corner].spef
    }
}
read_signoff_parasitics
set ::CLK_PERIOD $::env(ECO_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach sdc $::env(ECO_SDC_EXTRA) {
    read_sdc $sdc
}

# Worst slack per corner, and setup at the slow corner by class of path: the failing endpoints
# and the worst path of each class, with the two internal paths of least margin
proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 1 {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        return "none"
    }
    return [format "%.4f ns, %s to %s" [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
proc report_slack {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "%s %s %s: setup wns %.4f ns, tns %.3f ns, hold wns %.4f ns" $::round $stage $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    set strip_inputs [get_ports sr_*]
    set other_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match sr_* [get_full_name $port]]} {
            lappend other_inputs $port
        }
    }
    set classes [dict create \
        strip_input [list -from $strip_inputs] \
        other_input [list -from $other_inputs] \
        register [list -from [all_registers] -to [all_registers]] \
        output [list -to [all_outputs]] \
        line_data1 [list -to [get_pins -quiet {u_line_buffers.line_data1*/D}]] \
        vm_data [list -to [get_pins -quiet {u_pulse_stage.vm_data*/D}]]]
    dict for {class options} $classes {
        set failing [find_timing_paths -corner slow -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 {*}$options]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts [format "%s %s class %s: %d failing endpoints, tns %.3f ns, worst %s" $::round $stage $class \
            [llength $failing] $total [worst_path {*}$options]]
    }
}
report_slack start
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded \
    > $reports/${round}_start_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${round}_start_hold.txt

# Delay gates on the strip-reader input nets. Placement put a hold gate at each sr_ pin, on the
# net that every branch of that input shares, and it costs every branch 0.59 ns at the slow corner.
# The routed wire from the west pins to the strip input's registers now gives the hold margin, so
# the gates come out and hold repair puts delay back only on branches that still need it.
set hold_gates {}
foreach port [get_ports sr_*] {
    set net [$block findNet [get_full_name $port]]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && [$term isInputSignal]} {
            set name [$inst getName]
            set paths [find_timing_paths -corner fast -path_delay min -through [get_pins $name/A]]
            puts [format "%s hold gate %s on %s: worst hold through it at fast %.4f ns" $round $name [get_full_name $port] \
                [expr {[get_property [lindex $paths 0] slack]}]]
            foreach corner $corners {
                report_dcalc -corner $corner -from [get_pins $name/A] -to [get_pins $name/X] -digits 3 >> $reports/${round}_hold_gates.txt
            }
            lappend hold_gates [$inst getName]
        }
    }
}
if {[llength $hold_gates] != 37} {
    error "expected hold gates on sr_valid and the 36 sr_data inputs, found [llength $hold_gates]"
}

# Wiring and connections of every net, to find the nets that lose their wires and to count the
# nets that this round routes again
proc wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set codes {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    return $codes
}
proc connections {net} {
    set terms {}
    foreach term [$net getITerms] {
        lappend terms [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
        lappend terms [$term getName]
    }
    return [lsort $terms]
}
set base_wiring [dict create]
set base_connections [dict create]
foreach net [$block getNets] {
    dict set base_wiring [$net getName] [wiring $net]
    dict set base_connections [$net getName] [connections $net]
}

remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}

# The resizer keeps buffers on port nets, so the gates are taken out here. Each gate's loads move
# to its sr_ input net, and the gate and its output net are deleted.
set changed_nets {}
foreach name $hold_gates {
    set gate [$block findInst $name]
    set input_net [[$gate findITerm A] getNet]
    set output_net [[$gate findITerm X] getNet]
    lappend changed_nets [$input_net getName] [$output_net getName]
    foreach term [$output_net getITerms] {
        if {[$term getInst] ne $gate} {
            $term disconnect
            $term connect $input_net
        }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output_net
}

# Trunks of the strip-reader control inputs. sr_valid, sr_sol and sr_sos run about 1 mm from the
# west pins to the strip input's control registers through buf_1 to buf_4 repeaters, at about
# 0.25 ns a stage at the slow corner. Repeaters that drive more than 150 um are sized to buf_8.
# The sr_data inputs end at the pixel register beside the pins and keep their buffers, because
# their hold margin is the smallest at the fast corner.
proc span {net} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [[$term getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach term [$net getBTerms] {
        lappend xs [[$term getBBox] xMin]
        lappend ys [[$term getBBox] yMin]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
}
set trunk_repeaters {}
foreach port {sr_valid sr_sol sr_sos} {
    set nets [list [$block findNet $port]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {[span $output] > 150} {
                    lappend trunk_repeaters [$inst getName]
                }
                lappend nets $output
            }
        }
    }
}
foreach name $trunk_repeaters {
    puts "$round trunk repeater $name: [get_property [get_cells $name] ref_name] to sg13g2_buf_8"
    replace_cell $name sg13g2_buf_8
}

# Estimates for the repair: a fresh global route of every net, which rewrites the guides but no
# wire, and sign-off's parasitics on top for every net that the round has not changed
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental
estimate_parasitics -global_routing
set listing [open $out/${round}_changed_nets.txt w]
puts $listing [join $changed_nets \n]
close $listing
set listing [open $out/${round}_removed_cells.txt w]
puts $listing [join $hold_gates \n]
close $listing
file mkdir $out/parasitics
foreach corner $corners {
    set view [dict get $cell_views $corner].spef
    puts [exec python3 eco/spef_without.py --nets $out/${round}_changed_nets.txt --cells $out/${round}_removed_cells.txt \
        $::env(ECO_PARASITICS)/$view $out/parasitics/$view]
}
read_signoff_parasitics $out/parasitics
report_slack "gates removed"
report_checks -corner fast -path_delay min -from [get_ports sr_*] -group_path_count 40 -endpoint_path_count 1 -format end \
    > $reports/${round}_sr_hold.txt

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "removal"} {
    exit
}

# Repair: setup with a margin over the loss between the estimate and extraction, which was
# 0.16 ns on the strip input's paths in a development run of this round, then hold to the 30 ps
# target of round 1
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
repair_timing -setup -setup_margin 0.25 -skip_buffer_removal -max_passes 10
report_slack "setup repaired"
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
report_slack "hold repaired"
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded \
    > $reports/${round}_repaired_setup.txt
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "repair"} {
    exit
}

# Diodes for SRAM inputs and SRAM-driven gates that the repair put on new nets
source flow/macro_diodes.tcl
set macro_diodes_added [macro_diodes]

# Legalize the new and resized cells alone
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend touched $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $base_cells $name] 1]
    }
}
check_placement
macro_diodes_report $reports/${round}_macro_diodes.txt

# Nets whose pins changed, or whose cells changed or moved, lose their wires and are routed again
set rerouted [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $base_connections $name] || [dict get $base_connections $name] ne [connections $net]} {
        dict set rerouted $name $net
    }
}
foreach inst $touched {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            dict set rerouted [$net getName] $net
        }
    }
}
set wired 0
dict for {name net} $rerouted {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        dict unset rerouted $name
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
}
puts "$round: changed cells [expr {[llength $touched] + [llength $hold_gates]}] (removed [llength $hold_gates],\
 trunk repeaters [llength $trunk_repeaters]), nets to reroute [dict size $rerouted], old wires removed $wired"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${round}_congestion.rpt

# Clock nets carry the tree's double spacing rule, but their pin ends were routed tapered. The rules
# get the default spacing while the router runs, as in round 1, and the clock wiring is put back after.
set tech [ord::get_db_tech]
set spacings {}
foreach rule [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend spacings $layer_rule [$layer_rule getSpacing]
            $layer_rule setSpacing [$layer getSpacing]
        }
    }
}
set held {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
        set copy [odb::dbWire_create $block 0]
        $copy append [$net getWire]
        lappend held $net $copy
    }
}
detailed_route -output_drc $reports/${round}_route_drc.rpt -droute_end_iter 30 -verbose 1

# Diodes where the new wiring breaks the antenna ratio
set passes 0
while {[check_antennas] && $passes < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/${round}_route_drc.rpt -droute_end_iter 30 -verbose 1
    incr passes
}
foreach {layer_rule spacing} $spacings {
    $layer_rule setSpacing $spacing
}
foreach {net copy} $held {
    if {[wiring $net] ne [dict get $base_wiring [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        [odb::dbWire_create $net] append $copy
    }
    odb::dbWire_destroy $copy
}

# Nets whose wiring differs from the round before
set changed_wiring 0
set outside 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $base_wiring $name] || [dict get $base_wiring $name] ne [wiring $net]} {
        incr changed_wiring
        if {![dict exists $rerouted $name]} {
            incr outside
        }
    }
}
puts "$round: rerouted nets $changed_wiring, of which $outside outside the changed cells' nets"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# A round that leaves a router marker or an antenna is written aside and fails
set report [open $reports/${round}_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $reports/${round}_antenna.rpt]
puts "$round: detailed route $violations violations, $antennas nets over the antenna ratio"
if {$violations || $antennas} {
    write_db $out/${round}_failed.odb
    exit 1
}
write_db $out/$round.odb
write_def $out/$round.def

# Extracted timing of the round
set spef_stem $out/$round
source views/parasitics.tcl
foreach corner $corners {
    read_spef -corner $corner ${spef_stem}_$corner.spef
}
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded \
    > $reports/${round}_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${round}_hold.txt
report_slack end
