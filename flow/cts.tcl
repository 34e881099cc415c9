# Clock trees for clk and pclk, then setup and hold repair with propagated clocks
source $::env(FLOW_DIR)/setup.tcl
read_db $out/4_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Leaves of at most eight sinks, because the Liberty fanout limit of 8 binds clock nets too
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100
repair_clock_nets
detailed_placement

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -max_passes 10
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement
global_connect

report_clock_skew -setup -corner slow
report_clock_latency -clocks clk
write_db $out/5_cts.odb
