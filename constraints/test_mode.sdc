# Scan shift and capture, with scan_enable set by the mode file
set clk_period 40.0
set pclk_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# Scan mode routes the reset ports straight to the flops and lets the test enable open every clock gate.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable selects shifting or capture for the whole mode.
set_case_analysis $scan_enable [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]

# The tester drives and strobes every port at 16 ns, on the clock of the logic behind it
set core_inputs [get_ports {sr_* bist_en bist_sel* bist_addr* bist_wdata* bist_we bist_re rst_n scan_mode scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {vm_* bist_rdata*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn scan_in[8]}]
set bus_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[8]}]

# Core clock ports
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# APB clock ports, with scan chain 8
set bus [at_mean_arrival pclk]
set_input_delay {*}$bus -max 16.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 16.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

source [file join [file dirname [info script]] crossings.sdc]
