# Bounds on the clk and pclk crossings, the same in every mode

# The APB request, the acknowledge and the core-ready flag cross through two-flop synchronizers,
# and the address, data and response they qualify are held stable while sampled. Keep each
# crossing path under one 120 MHz core period so the synchronizer sees settled data.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
