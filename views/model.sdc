# Functional constraints for the Liberty timing models
set clk_period 8.695
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}
if {[info exists ::CLK_PERIOD]} {
    set clk_period $::CLK_PERIOD
}
set pclk_period 20.0
source [file join [file dirname [info script]] .. constraints clocks.sdc]

# Scan held off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# No driving cell, load or derate here. The chip top applies its own to the model's arcs, and a
# driving cell on the clock port would be counted into every arc.

source [file join [file dirname [info script]] .. constraints crossings.sdc]

# Resets, bounded like a crossing as in the functional constraints
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
