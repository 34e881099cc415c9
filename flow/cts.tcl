# Clock trees of clk and pclk to the registers and clock gates, SRAM clock pins held apart
source $::env(FLOW_DIR)/setup.tcl
read_db $out/4_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

source $::env(FLOW_DIR)/cts_common.tcl
set sram_pins [disconnect_sram_clock_pins]

# Leaves of at most eight sinks, because the Liberty fanout limit of 8 binds clock nets too.
# Each gated net gets its own tree, and the builder pads the ungated registers' tree with delay
# buffers to match the gates' insertion delay.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100

twin_overloaded_clock_buffers

connect_sram_clock_root $sram_pins
global_connect

write_db $out/5_1_cts_registers.odb
