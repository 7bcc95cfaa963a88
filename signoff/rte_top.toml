include = ["signoff/rte_top.limits.toml", "signoff/rte_top.common.toml"]
design = "design.json"

[files]
synth = "build/flow/rte_top/synth/netlist.v"
def = "build/topflow/final/rte_top.def"
gds = "build/topflow/final/rte_top.gds"

# the 900 MHz speed grade of release 2.0: the func clock, whose period sign-off's figure period_ns gives, at most
# 1,111 ps, so that a return to 1,250 ps fails sign-off (the limits' 1.25 ns is the longest the specification
# allows); make check-period holds the mbist and flow SDCs and synthesis to it too
[[goal]]
figure = "period_ns"
max = 1.111
