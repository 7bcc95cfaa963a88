include = ["signoff/rte_top.limits.toml", "signoff/rte_top.common.toml"]
design = "design.json"

[files]
synth = "build/flow/rte_top/synth/netlist.v"
def = "build/topflow/final/rte_top.def"
gds = "build/topflow/final/rte_top.gds"
