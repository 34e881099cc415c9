# ECO round 1: 120 MHz by sizing and buffering on the routed base. The derivative's hold round
# runs it at its own period.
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
if {[info exists ::env(ECO_MACROS)]} {
    set macros $::env(ECO_MACROS)
}
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Timing views as sign-off reads them. Its standard-cell Liberty is the platform's copy, whose
# pin capacitance ranges are narrower than those of the kit's copy that the flow reads. With the
# kit's copy the base read 0.14 ns less setup slack and 0.03 ns less hold slack than sign-off.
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

# Constraints at the ECO period, on sign-off's parasitics of the base. The parasitics come
# first, because the port budgets take as reference the register nearest the mean clock
# arrival when the constraints are read, and sign-off picks it on extracted parasitics.
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $cell_views $corner].spef
}
set ::CLK_PERIOD $::env(ECO_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Starting slack, in the terms of sign-off's timing report
set setup_slack 1
set hold_slack 1
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    puts [format "%s start %s: setup wns %.4f ns, tns %.3f ns, hold wns %.4f ns" $round $corner \
        [expr {$setup * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] [expr {$hold * 1e9}]]
    set setup_slack [expr {min($setup_slack, $setup)}]
    set hold_slack [expr {min($hold_slack, $hold)}]
}
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/${round}_start_setup.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${round}_start_hold.txt

# Hold is repaired wherever it is under 30 ps, because a chip top's flat timing reads hold a few
# ps worse than the block alone. A base that meets the period with that hold margin is written
# back as it was read, with no routing step, so that every wire stays as the base routed it.
set hold_target 30e-12
if {$setup_slack >= 0 && $hold_slack >= $hold_target} {
    puts "$round: changed cells 0, rerouted nets 0"
    write_db $out/$round.odb
    write_def $out/$round.def
    set spef_stem $out/$round
    source views/parasitics.tcl
    exit
}

# Wiring of every net, to count the nets that this round routes again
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
set base_wiring [dict create]
foreach net [$block getNets] {
    dict set base_wiring [$net getName] [wiring $net]
}

# Base cells, kept to lock whatever the repair leaves alone
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# The resizer estimates the nets that it changes from a global route. Routes that the router
# restores from the base's guides miss pins (RSZ-0074), so every net is routed globally afresh,
# which rewrites the guides but no wire. The estimates replace every net's parasitics, so
# sign-off's are read again on top, and the repair sees them on every net that it leaves alone.
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $cell_views $corner].spef
}

# Repair, with no base cell removed
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -max_passes 10
}
if {$hold_slack < $hold_target} {
    repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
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

# Nets of the changed cells lose their wires and are routed again
set rerouted [dict create]
foreach inst $touched {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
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
puts "$round: changed cells [llength $touched], nets to reroute [dict size $rerouted], old wires removed $wired"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${round}_congestion.rpt

# Clock nets carry the tree's non-default rules, twice the default spacing, but their pin ends
# were routed tapered to the default rule. A router that reads them back marks those pin ends
# against the full rule (235 Metal1 and Metal2 spacing markers on the base, none in sign-off's
# check), and reroutes the clock nets and their neighbours to clear them. The rules keep their
# widths and get the default spacing while the router runs, and their own spacing after.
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

# Diodes where the new wiring breaks the antenna ratio, each pass followed by a detailed route
set passes 0
while {[check_antennas] && $passes < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/${round}_route_drc.rpt -droute_end_iter 30 -verbose 1
    incr passes
}
foreach {layer_rule spacing} $spacings {
    $layer_rule setSpacing $spacing
}

# The router writes every clock net back without its taper marks, although it leaves their
# shapes alone. Their base wiring, copied aside before the route, is put back. A clock net whose
# shapes the router did move would get its old shapes back too, which sign-off's routing check
# would show.
foreach {net copy} $held {
    if {[wiring $net] ne [dict get $base_wiring [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        [odb::dbWire_create $net] append $copy
    }
    odb::dbWire_destroy $copy
}

# Nets whose wiring differs from the base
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

# Plain fill, as in the base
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
    puts [format "%s end %s: setup wns %.4f ns, tns %.3f ns, hold wns %.4f ns" $round $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
