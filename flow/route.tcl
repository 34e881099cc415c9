# Fill cells and detailed route
source $::env(FLOW_DIR)/setup.tcl
read_db $out/5_3_global_route.odb
read_guides $out/5_3_route.guide
file mkdir $out/reports

set_routing_layers -signal Metal2-Metal5 -clock $::env(CLOCK_LAYERS)

# Plain fill only. The kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

detailed_route -droute_end_iter 64 \
    -output_drc $out/reports/5_4_route_drc.rpt -verbose 1

# Diodes where the routed wires still break the antenna ratio, and the route mended around them.
# The fill comes out first to leave the diodes room.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement
    global_connect
    detailed_route -droute_end_iter 64 -output_drc $out/reports/5_4_route_drc.rpt -verbose 1
    incr rounds
}

write_db $out/5_4_route.odb

set report [open $out/reports/5_4_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas]
puts "detailed route: $violations violations, $antennas nets over the antenna ratio"
if {$violations || $antennas} {
    exit 1
}
