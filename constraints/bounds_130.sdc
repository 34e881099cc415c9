# Crossing and reset bounds of the 130 MHz revision, functional mode
source [file join [file dirname [info script]] crossings_130.sdc]

# The reset release is bounded like a crossing, at one period of the 130 MHz core clock (7.692 ns)
# in place of the 8.0 ns of the lower grades. This command replaces the functional one.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {rst_n presetn}]
