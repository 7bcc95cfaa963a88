include = "signoff/rte_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rte_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rte_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rte_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "the top's own scan chains are stitched in the layout"
stage = "layout"

[[macro]]
name = "rte_engine"
lef = "build/flow/rte_engine/place/rte_engine.lef"
