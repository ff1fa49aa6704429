# Unst-BPU eight-table derivative: limits from the specification, with core_clk at 1.0 GHz in func
# and capture, the macro power scaled to that clock, and the power of release 2.1 at eight tables
kind = "block"
kit = "asap7"

# Size for the sign-off size check, which bounds the synthesized count at 1.5 times this figure.
# It is twice the estimate of about 21,200 cells for eight tagged tables (release 2.1's 23,147 at
# ten, less about 970 a table), because synthesis settings alone move the count by half.
cells = 42400

# Static IR of 3% at 1.25 times the higher load, stated at the load itself
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power: 2.0 and 3.0 mW at 850 MHz, scaled by 1000/850, as it is dynamic
[power]
mode = "func"
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.36
macro_mw.fakeram7_64x256 = 3.53

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["port_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.008, 0.035]

# Fetch interface
[[timing.port]]
name = ["fetch_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Update interface
[[timing.port]]
name = ["upd_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register port
[[timing.port]]
name = ["rp_*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# TAP
[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock ports
[[timing.port]]
name = ["core_clk", "port_clk", "tck"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

# Scan, test, resets, and functional ports in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_fetch_rate_pct"
min = 100

[[goal]]
figure = "bench_update_rate_pct"
min = 100

[[goal]]
figure = "bench_response_latency_max"
max = 5

[[goal]]
figure = "bench_redirect_restart_max"
max = 4

# Power at the workload: eleven two-port macros at 2.36 mW and the checkpoint macro at 3.53 mW
# (29.5 mW), and the 6.7 mW of release 2.1's standard cells
[[goal]]
figure = "power_mw"
max = 36.2
