# Edge smoother, single-port derivative: the specification's sign-off limits (IHP SG13G2)
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized logic cells: twice an estimate of 17,500, the base's 16,907 cells of
# trial synthesis plus the holding and half-select registers of the single-port buffers
cells = 35000

# Static IR drop: the block's 1% share of the 3% per rail, the chip top keeping 2%
[limits]
ir_drop_pct = 1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[timing]
# Bound on clock-domain crossings and asynchronous inputs: under one core period at 120 MHz
max_delay_ns = 8.0

# Functional mode: core clock 115 MHz, APB clock 50 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# Scan shift and capture: both clocks at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# Strip reader, west edge
[[timing.port]]
name = ["sr_*"]
modes = ["func"]
input_ns = [0.0, 3.7]

# Video modulator, east edge
[[timing.port]]
name = ["vm_*"]
modes = ["func"]
output_ns = [0.0, 4.2]

# APB, south edge, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# SRAM BIST, south edge, on clk
[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test modes: every port is driven and strobed by the tester at the scan budget
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Boundary drive and load toward the chip top
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput inside a strip, output pixels per 1000 cycles at full input rate
[[goal]]
figure = "bench_pixel_rate_permille"
min = 990

# Latency from accepting input (x+2, y+2) to output (x, y), in core cycles, over every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# Outline of the derivative: a 2:1 core at 53% starting utilization with 0.603 mm2 of macros
# gives a die near 1.88 mm2. The bound holds it at least 17% under the base's 2,370,949 um2.
[[goal]]
figure = "die_area_um2"
max = 1950000

# Power on the workload at the typical corner: at least 9% under the 24.30 mW of the layout
# released in 1.2
[[goal]]
figure = "power_mw"
max = 22.0
