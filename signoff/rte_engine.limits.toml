kind = "block"
kit = "asap7"
# planned 26,000 cells; synthesis settings alone move the count by half
cells = 52000

[limits]
# 3% per rail, shared with the top's 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.4
macro_mw.fakeregfile_64x64 = 0.9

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

# frozen outline: 105.03 x 126.09 um die from 54% utilization of the routed partition
[[goal]]
figure = "die_area_um2"
max = 13244

# power at the sign-off workload (func, TT): at least 20% below the 35.8 mW of release 1.4
[[goal]]
figure = "power_mw"
max = 28.5
