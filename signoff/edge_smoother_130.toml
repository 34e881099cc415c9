# Edge smoother, 130 MHz ECO revision
include = ["signoff/edge_smoother.limits.toml", "signoff/power_feed.toml"]
name = "edge_smoother_130"
design = "designs/edge_smoother_130.json"

# Round 2 on the routed 120 MHz round. The frozen design is still the flow's base, so the
# changes of both rounds count. A run on another base or round names them by -D base=...,
# -D flow=... and -D eco=...
[vars]
round = "round2"
base = "build/flow/6_final.odb"
flow = "build/flow"
eco = "build/eco"
views = "build/views"

# The base's synthesized netlist stays the reference, because the RTL is frozen
[files]
synth = "$flow/synth.v"
odb = "$eco/$round.odb"
gds = "$eco/$round.gds"

# Against the routed base, only sizes, buffers, clones and like-pin swaps may differ
[frozen]
start = "$base"
keep = ["logic", "pins", "outline", "clock_tree"]

# Abstract and pin order for the chip top. The pin order is that of the other revisions, and the
# abstract differs from theirs only in the antenna gate areas of the strip-reader inputs.
[[rebuilt]]
committed = "views/edge_smoother_130.lef"
built = "$views/eco130/edge_smoother.lef"

[[rebuilt]]
committed = "views/edge_smoother.pins"
built = "$views/eco130/edge_smoother.pins"

# Modes, with the core clock at 7.692 ns and the crossing bounds at one core period, the reset
# bound too in the functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/bounds_130.sdc"]
vars = { CLK_PERIOD = "7.692" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/crossings_130.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/crossings_130.sdc"]

# Scan ports in functional mode, where the tester holds them: timed at the south edge's BIST budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word addressed and the byte offset is ignored, as the interface specification's APB port table states"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register or table word has a field in bits 30 to 20, and unused bits are ignored on write (interface specification, register map)"

# SRAM macros from the kit
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Scan stitching after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin before the power grid and stitches nine chains by location after global placement"

# Reset synchronizers, functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-flop reset_sync of its own clock"

# Reset bypass in the test modes
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "with scan_mode high the tester drives the reset ports straight to the flops, timed as inputs at the 16 ns budget"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.request_level"]
reason = "request level from pclk into the two-flop u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.acknowledge", "u_cdc_handshake.core_ready"]
reason = "acknowledge and core-ready levels from clk into the two-flop synchronizers of the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.request_address", "u_cdc_handshake.request_write", "u_cdc_handshake.request_write_data"]
reason = "request fields are loaded at the launch and held until the acknowledge returns; the core reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.answer_data", "u_cdc_handshake.answer_error"]
reason = "response fields are loaded with the acknowledge and held while it is high; the APB side reads them only behind the synchronized acknowledge"
