# port budgets of the partition, from the top floorplan: every interface between the top and an engine is
# registered at both ends, so each side gets half of the 1.25 ns period and the setup uncertainty is charged
# on both sides (the derivation is in the implementation section of the specification)

# every port in scan shift, a quarter of the shift period as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan outputs pass through the top to its pins with no register between, so they keep only 250 ps of the
# 625 ps that the top's output budget leaves
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in func and mbist; the top's spine buffers drive the inputs and load the outputs
[[timing.port]]
name = "*"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
