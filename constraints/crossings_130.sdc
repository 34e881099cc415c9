# Crossing bounds of the 130 MHz revision, in every mode

# The crossings are bounded at 8.0 ns, one period of the 120 MHz core clock. The 130 MHz revision
# tightens each bound to one of its own core periods (7.692 ns), so that the handshake fields still
# settle within one core cycle. A command that repeats an exception of the crossing constraints with
# a new value replaces it.

# Request fields and level from the APB side, within one core period
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledge, core-ready and answer fields to the APB side, within one core period
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
