kind = "block"
kit = "asap7"
# planned 15,000 cells of the top's own; synthesis settings alone move the count by half
cells = 30000

[limits]
# 3% per rail, shared with each partition's 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# functional and MBIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

# clear-to-send, south edge
[[timing.port]]
name = ["cts_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# acknowledgments, south edge
[[timing.port]]
name = ["ack_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# descriptors, north edge
[[timing.port]]
name = ["desc_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# completions, north edge
[[timing.port]]
name = ["cpl_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# reset and test ports; drivers and loads of every port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency, from the testbench
[[goal]]
figure = "bench_descriptors_per_kcycle"
min = 980

# one engine alone issues one descriptor a cycle
[[goal]]
figure = "bench_engine_descriptors_per_kcycle"
min = 980

[[goal]]
figure = "bench_cts_to_descriptor_cycles"
max = 13

[[goal]]
figure = "bench_ack_to_completion_cycles"
max = 12

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# frozen outline: bounding box of the notched die, 222.048 x 433.89 um, partitions at 54% and channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 96345

# power at the sign-off workload (func, TT), four partitions included: at least 20% below the 153.9 mW of release 1.4
[[goal]]
figure = "power_mw"
max = 123.0
