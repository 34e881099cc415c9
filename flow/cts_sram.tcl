# Early SRAM clock branch, then setup and hold repair with propagated clocks
source $::env(FLOW_DIR)/setup.tcl
read_db $out/5_1_cts_registers.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock $::env(CLOCK_LAYERS)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Its own session, because a second tree build in the session of the first stops with CTS-0065.
# Fed from the port net, the SRAM pins (28 in the base) arrive about 0.5 ns ahead of the register mean at the slow corner.
# The derivative builds this branch and repeats its long clock wires in its own tree script
# (SRAM_TREE planned), from the wires' own resistance.
if {$::env(SRAM_TREE) eq "builder"} {
    clock_tree_synthesis -clk_nets sram_clk -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
        -sink_clustering_enable -sink_clustering_size 4 -distance_between_buffers 100
    repair_clock_nets
}
detailed_placement

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -max_passes 10

# The derivative repairs hold only at global route (HOLD_AT_CTS 0), because this estimate put
# 315 delay buffers on SRAM inputs and scan paths that the routed wires hold by themselves.
if {![info exists ::env(HOLD_AT_CTS)] || $::env(HOLD_AT_CTS)} {
    repair_timing -hold -hold_margin 0.03
}
detailed_placement
check_placement
global_connect

report_clock_skew -setup
write_db $out/5_cts.odb
