include = ["signoff/rte_top.limits.toml", "signoff/rte_top.common.toml"]
# the base's RTL with the change's patch, which make writes
design = "build/metal/design.json"

[files]
synth = "build/metal/synth/netlist.v"
def = "build/metal/rte_top/rte_top.def"
gds = "build/metal/rte_top/rte_top.gds"

[frozen]
start = "build/topflow/final/rte_top.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change of the base release: its cells, fill, pin shapes and outline stay as they are"
