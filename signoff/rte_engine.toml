include = ["signoff/rte_engine.limits.toml", "signoff/rte_engine.budgets.toml"]
design = "designs/rte_engine.json"

[files]
synth = "build/flow/rte_engine/synth/netlist.v"
def = "build/flow/rte_engine/final/final.def"
gds = "build/flow/rte_engine/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rte_engine/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rte_engine/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rte_engine/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched in the layout"
stage = "layout"

# the 900 MHz speed grade of release 2.0: the func clock, whose period sign-off's figure period_ns gives, at most
# 1,111 ps, so that a return to 1,250 ps fails sign-off (the limits' 1.25 ns is the longest the specification
# allows); make check-period holds the mbist and flow SDCs and synthesis to it too
[[goal]]
figure = "period_ns"
max = 1.111
