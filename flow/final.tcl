# Final database and DEF, then extracted parasitics for the reports
source $::env(FLOW_DIR)/setup.tcl
read_db $out/5_4_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
file mkdir $out/reports

global_connect
check_placement

# Written before extraction, which drops the router's patches from the database
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
