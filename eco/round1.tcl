# ECO round 1: 120 MHz by sizing and buffering on the routed base
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_START)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set round $::env(ECO_ROUND)
set reports $out/reports
file mkdir $reports

# Constraints at the ECO period, on the base's extracted parasitics
set ::CLK_PERIOD $::env(ECO_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)_$corner.spef
}
report_checks -corner slow -path_delay max -format end -group_path_count 5
report_checks -corner fast -path_delay min -format end -group_path_count 5

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Base cells, kept to lock whatever the repair leaves alone
set block [ord::get_db_block]
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair only what misses on the extracted parasitics. The estimates that the repair uses read
# differently, so a base that already meets the period stays as routed.
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_slack [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
puts [format "extracted at start: setup %.3f ns, hold %.3f ns" [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]

# A full global route gives the repair complete routes for its estimates. Routes restored from
# the guides of a detailed-routed database miss pins (RSZ-0074). Buffer removal stays off, so
# that no base cell is deleted.
if {$setup_slack < 0 || $hold_slack < 0} {
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
}
global_route -start_incremental
if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -max_passes 10
}
if {$hold_slack < 0} {
    repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
}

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

# Nets of the changed cells lose their wires and are routed again
set rerouted [dict create]
foreach inst $touched {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set rerouted [$net getName] $net
        }
    }
}
set wired 0
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
}
puts "changed cells [llength $touched], nets to reroute [dict size $rerouted], old wires removed $wired"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${round}_congestion.rpt
detailed_route -output_drc $reports/${round}_route_drc.rpt -droute_end_iter 30 -verbose 1

# Diodes where the wiring breaks the antenna ratio, each pass followed by a detailed route
set passes 0
while {[check_antennas] && $passes < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/${round}_route_drc.rpt -droute_end_iter 30 -verbose 1
    incr passes
}

# A net still over the ratio keeps a long Metal2 run that its diodes do not reach, because the
# router joins them from Metal3. Its Metal2 guides over 50 um move to Metal4, with Metal3 tiles
# at both ends for the vias, and the net is routed again. The whole net, with the driver's
# diffusion, then joins before the long wire is drawn.
if {[check_antennas -report_file $reports/${round}_antenna.rpt]} {
    set tech [ord::get_db_tech]
    set metal2 [$tech findLayer Metal2]
    set metal3 [$tech findLayer Metal3]
    set metal4 [$tech findLayer Metal4]
    set longest [expr {50 * [$block getDbUnitsPerMicron]}]
    set report [open $reports/${round}_antenna.rpt]
    foreach {line name} [regexp -all -line -inline {^Net: (\S+)} [read $report]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "antenna report names an unknown net $name"
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$guide getLayer] ne $metal2 || [$box dy] <= $longest} {
                continue
            }
            odb::dbGuide_create $net $metal4 $metal3 $box 0
            set low [odb::Rect]
            $low init [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + [$box dx]}]
            odb::dbGuide_create $net $metal3 $metal4 $low 0
            set high [odb::Rect]
            $high init [$box xMin] [expr {[$box yMax] - [$box dx]}] [$box xMax] [$box yMax]
            odb::dbGuide_create $net $metal3 $metal4 $high 0
            odb::dbGuide_destroy $guide
        }
        odb::dbWire_destroy [$net getWire]
        puts "antenna: $name routed again above Metal2"
    }
    close $report
    detailed_route -output_drc $reports/${round}_route_drc.rpt -droute_end_iter 30 -verbose 1
}

# Plain fill, as in the base
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# A round that leaves a router marker or an antenna is written aside and fails
set report [open $reports/${round}_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas]
puts "detailed route: $violations violations, $antennas nets over the antenna ratio"
if {$violations || $antennas} {
    write_db $out/${round}_failed.odb
    exit 1
}
write_db $out/$round.odb
write_def $out/$round.def

# Extracted timing of the round. The database is already written, because extraction drops the router's patches.
set spef_stem $out/$round
source views/parasitics.tcl
foreach corner $corners {
    read_spef -corner $corner ${spef_stem}_$corner.spef
}
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/${round}_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${round}_hold.txt
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $round $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
