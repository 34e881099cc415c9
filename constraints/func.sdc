# Functional mode
set clk_period 8.695
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}
if {[info exists ::CLK_PERIOD]} {
    set clk_period $::CLK_PERIOD
}
set pclk_period 20.0
source [file join [file dirname [info script]] clocks.sdc]

# Scan logic is held off in functional mode.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional mode, so clock gates and scan flops follow their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]

# Core clock interfaces
set core [at_mean_arrival clk]

# Strip reader, west edge
set_input_delay {*}$core -max 3.7 [get_ports sr_*]
set_input_delay {*}$core -min 0.0 [get_ports sr_*]

# Video modulator, east edge
set_output_delay {*}$core -max 4.2 [get_ports vm_*]
set_output_delay {*}$core -min 0.0 [get_ports vm_*]

# SRAM BIST, south edge
set bist_inputs [get_ports {bist_en bist_sel* bist_addr* bist_wdata* bist_we bist_re}]
set_input_delay {*}$core -max 4.0 $bist_inputs
set_input_delay {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max 4.0 [get_ports bist_rdata*]
set_output_delay {*}$core -min 0.0 [get_ports bist_rdata*]

# APB clock interface, south edge
set bus [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$bus -max 9.0 $apb_inputs
set_input_delay {*}$bus -min 0.0 $apb_inputs
set_output_delay {*}$bus -max 9.0 $apb_outputs
set_output_delay {*}$bus -min 0.0 $apb_outputs

# Scan ports on the south edge, at the BIST budget. The tester's 16 ns applies in shift and capture.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4.0 $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 4.0 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$bus -max 4.0 [get_ports {scan_in[8]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus -max 4.0 [get_ports {scan_out[8]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[8]}]

source [file join [file dirname [info script]] crossings.sdc]

# Resets
set_input_delay 0.0 [get_ports {rst_n presetn}]

# Resets are asserted asynchronously and released through two-flop synchronizers. Bound the
# path to the first stages like a crossing, and drop hold because the release is resampled.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
