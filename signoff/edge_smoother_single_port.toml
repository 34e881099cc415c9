# Single-port derivative sign-off configuration
include = ["signoff/edge_smoother_single_port.limits.toml", "signoff/power_feed_single_port.toml"]
name = "edge_smoother_single_port"
design = "designs/edge_smoother_single_port.json"

# The routed database after its hold round by default; -D stage=4_place judges the placed one
# while the back end grows, and -D flow=... a flow run in another folder
[vars]
stage = "6_hold"
flow = "build/flow-sp"
views = "build/views"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/$stage.gds"

# Hand-off abstract and pin order, written by make views from the routed database
[[rebuilt]]
committed = "views/edge_smoother_single_port.lef"
built = "$views/single_port/edge_smoother.lef"

[[rebuilt]]
committed = "views/edge_smoother_single_port.pins"
built = "$views/single_port/edge_smoother.pins"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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

# Own bench of the derivative's buffer schedule: collisions, holding register, line ends, strip
# starts, line-length errors, disable and core reset after an even column, BIST halves
[[extra_bench]]
top = "edge_smoother_sp_tb"
files = ["verif/single_port/edge_smoother_sp_tb.sv"]
inc = ["tb", "verif/single_port"]
plusargs = ["+test=full_rate", "+test=gap_patterns", "+test=random_gaps +seed=1", "+test=random_gaps +seed=2",
            "+test=strip_start", "+test=line_error", "+test=disable", "+test=core_reset", "+test=bist",
            "+test=random_events +seed=1", "+test=random_events +seed=2"]
