include = "signoff/tr_lane.limits.toml"
design = "designs/tr_lane.json"

[files]
synth = "build/tr_lane/synth/tr_lane.v"
def = "build/tr_lane/final/tr_lane.def"
gds = "build/tr_lane/views/tr_lane.gds"

# Power over sustained traffic in the workload run: the lane is released at its 13th word
# and compares the case's output from about 45 ns to 344 ns
[power]
from_ns = 50
to_ns = 340

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tr_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tr_lane_capture.sdc"]

# Port budgets of the lane, derived in the timing budgets document
[[timing.port]]
name = ["core_rst_n", "fd_*", "ctl_run", "bnd_raw_in*", "bnd_smp_in*", "bnd_par_in"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["err_partial*", "smp_data*", "raw_data*", "bnd_raw_out*", "bnd_smp_out*", "bnd_par_out", "stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.65]

# The tester drives inputs and strobes outputs at mid-cycle of the scan clock
[[timing.port]]
name = ["adc_data*", "lane_rst_n", "core_rst_n", "fd_*", "ctl_run", "bnd_raw_in*", "bnd_smp_in*", "bnd_par_in", "scan_in*"]
modes = ["shift", "capture"]
input_ns = [5.0, 5.0]

[[timing.port]]
name = ["err_partial*", "smp_data*", "raw_data*", "bnd_raw_out*", "bnd_smp_out*", "bnd_par_out", "stat_*", "scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The capture row hangs on an early branch of the lane_clk tree, so that clock arrival
# minus data arrival at the capture flops stays near zero for the ADC window at the pins
[[timing.offset]]
name = ["u_capture.word*"]
reason = "capture flops clocked early on purpose for pin timing of the ADC window"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray"]
to = ["u_fifo.u_ptr_sync.*"]
reason = "Gray write pointer, so at most one bit changes in each lane_clk cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.reset_status"]
to = ["u_fifo.u_status_sync.*"]
reason = "lane reset status, a level held for at least eight lane_clk cycles after release"

[[crossing]]
scheme = "other"
from = ["u_fifo.g_entry*"]
reason = "FIFO words. The read side starts only after the top has seen every lane's synchronized write pointer at the start value, and the fill is kept between 4 and 12 words, with a flag outside that range, so each word stays in its entry at least 4 lane cycles before it is read. The read select is the read pointer, which the start decision drives from the top, so no synchroniser of this level qualifies it."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout, and scan_en low is functional operation"
