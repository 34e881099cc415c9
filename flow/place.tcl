# Global placement, electrical repair and setup repair at the slow corner
source $::env(FLOW_DIR)/setup.tcl
read_db $out/3_pdn.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

file mkdir $out/reports
source $::env(FLOW_DIR)/scan_chains.tcl

# Port buffers, so every switching port is driven or loaded by one cell next to its pin.
# The scan controls are under case analysis, which buffer_ports skips.
buffer_ports -inputs -outputs
foreach port {scan_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name ${port}_input_buffer
}

# One tie cell for each tied pin, placed next to it
repair_tie_fanout sg13g2_tiehi/L_HI -max_fanout 1
repair_tie_fanout sg13g2_tielo/L_LO -max_fanout 1

estimate_parasitics -placement

# Slew, capacitance and fanout, then setup. repair_design leaves a net under case analysis
# alone, so the case on scan_en is lifted while its tree to every scan flop is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 10
detailed_placement
check_placement

# Supply pins of the new buffers
global_connect

write_db $out/4_place.odb
