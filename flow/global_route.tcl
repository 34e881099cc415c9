# Global route on Metal2 to Metal5, repair with routed parasitics, antenna diodes
source $::env(FLOW_DIR)/setup.tcl
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
file mkdir $out/reports

set_routing_layers -signal Metal2-Metal5 -clock $::env(CLOCK_LAYERS)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Metal2 carries most pin access, so it gives up the most capacity to keep detailed routing short
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# A diode beside each SRAM input and each gate that an SRAM drives (flow/macro_diodes.tcl gives
# the reason), ahead of routing and the repairs, which then see the diodes' load
source $::env(FLOW_DIR)/macro_diodes.tcl
macro_diodes_legalize [macro_diodes]

global_route -congestion_iterations 50 -congestion_report_file $out/reports/5_3_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental

# Repair with the routed parasitics, then route again where cells changed
# Nets are split every 300 um, because a longer run on one layer into a single flop input can break
# the antenna ratio after detailed routing, where a diode beside the pin is joined only on a higher
# layer. 200 um cost 0.6 ns on the sr_valid fan-out. Slew and capacitance get margins, since sign-off
# reads the extraction with 12% more capacitance, the diodes add their own, and the SRAM inputs
# allow only 0.6 ns of slew.
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 300
repair_timing -setup -setup_margin 0.05 -max_passes 10

# The SRAM data inputs need about 1 ns of hold at the slow corner, and detailed routing moved
# some of them by 60 ps, so hold is repaired with 0.1 ns to spare.
repair_timing -hold -hold_margin 0.1
detailed_placement

# Diodes for the SRAM inputs and gates that the repairs put on new nets. Their load can take a
# repaired net's slew over the SRAM inputs' limit, so the design is repaired once more, and the
# nets that this repair splits get their diodes too.
macro_diodes_legalize [macro_diodes]
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 300
detailed_placement
macro_diodes_legalize [macro_diodes]

# That repair can chain buffers on the wide BIST nets of the derivative's line buffers, so
# timing is repaired again where it left a setup violation
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0.1 -max_passes 10
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    macro_diodes_legalize [macro_diodes]
}
macro_diodes_report $out/reports/5_3_macro_diodes.txt
global_route -end_incremental -congestion_report_file $out/reports/5_3_congestion_incremental.rpt
global_connect

# Antenna diodes on the nets that break the ratio
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $out/5_3_route.guide
write_db $out/5_3_global_route.odb
