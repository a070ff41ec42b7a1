include = "signoff/cottontail_tr.limits.toml"
design = "design.json"

# Views of the hardened lane, written by the lane's flow
[vars]
lane_views = "build/tr_lane/views"

[files]
synth = "build/cottontail_tr/synth/cottontail_tr.v"
def = "build/cottontail_tr/place/cottontail_tr.def"
gds = "build/cottontail_tr/views/cottontail_tr.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cottontail_tr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cottontail_tr_shift.sdc"]

# Memories and the hardened lane
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "tr_lane"
lef = "$lane_views/tr_lane.lef"
gds = "$lane_views/tr_lane.gds"
lib = { slow = "$lane_views/tr_lane_SS.lib", typical = "$lane_views/tr_lane_TT.lib", fast = "$lane_views/tr_lane_FF.lib" }

# Port budgets beyond the specification's
# The lane resets are timed at the pin in the window of the ADC word
[[timing.port]]
name = "lane_rst_n*"
modes = ["func"]
input_ns = [0.35, 0.65]

# Scan outputs carry the lane's output budget in functional mode, where they are cut
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.65]

# The tester drives inputs and strobes outputs at mid-cycle of the scan clock
[[timing.port]]
name = ["adc_data*", "lane_rst_n*", "tx_in*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "scan_in*"]
modes = ["shift"]
input_ns = [5.0, 5.0]

[[timing.port]]
name = ["eq_*", "tx_out*", "freq_err*", "hreadyout", "hrdata*", "hresp", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "hresetn"]
reason = "asynchronous resets, asserted at once and released through two flops of their own domain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "hresetn"]
reason = "scan_mode bypasses the reset synchronizers, so the raw resets only clear their two flops, which are not scanned"

# AHB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_ahb_slave.reset_answer"]
to = ["u_bridge.u_sync.*"]
reason = "request level and the answer to the core reset indication, each held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.reset_indication"]
to = ["u_ahb_slave.u_sync.*"]
reason = "acknowledge level and core reset indication, each held until the bus side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_write", "u_ahb_slave.request_address", "u_ahb_slave.request_wdata"]
reason = "transfer held while the request level is high, and taken only after the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.result_data", "u_registers.result_error"]
reason = "result held while the acknowledge level is high, and taken only after the synchronized acknowledge has risen"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout, and scan_en low is functional operation"
