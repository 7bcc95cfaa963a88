# port budgets of the partition, from the top floorplan: every interface between the top and an engine is
# registered at both ends; the split of the 1.111 ns period between the top and the partition follows the top's
# paths to and from each edge, and the setup uncertainty is charged on both sides (the derivation is in the
# implementation section of the specification)

# every port in scan shift, a quarter of the shift period as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# every port in func and mbist; the top's spine buffers drive the inputs and load the outputs
[[timing.port]]
name = "*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan outputs pass through the top to its pins with no register between, so they keep only 201 ps of the
# 486 ps that the top's output budget leaves
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.91]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan inputs come through the top from its pins with no register between: the top's own input budget and
# the spine
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.845]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# flits and acknowledgments, broadcast by the top from the south strip to both columns
[[timing.port]]
name = ["flit_valid", "flit_data*", "ack_valid", "ack_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.78]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# descriptors and completions, which pass the top's merge logic ahead of its registers; no output changes
# earlier than 35 ps after the mean clock arrival
[[timing.port]]
name = ["desc_valid", "desc_data*", "cpl_valid", "cpl_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]
output_ns = [-0.035, 0.845]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# credit, status and BIST outputs: the same 35 ps of hold for the top's later capture clocks
[[timing.port]]
name = ["flit_credit", "ack_credit", "idle", "busy", "bist_fail*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]
output_ns = [-0.035, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# in shift, the chains' ports keep half the period, since the top's own scan pins take a quarter and the
# spine lies between; every other output keeps the 35 ps of hold
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["desc_valid", "desc_data*", "cpl_valid", "cpl_data*", "flit_credit", "ack_credit", "idle", "busy",
  "bist_fail*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [-0.035, 2.5]
