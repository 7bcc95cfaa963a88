# the top's modes, macros, inserted scan and supply sources, shared by the configuration of the base and that of
# its metal-only change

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
lef = "build/flow/rte_engine/views/rte_engine.lef"
gds = "build/flow/rte_engine/views/rte_engine.gds"
lib = { slow = "build/flow/rte_engine/views/rte_engine_ss.lib", typical = "build/flow/rte_engine/views/rte_engine_tt.lib", fast = "build/flow/rte_engine/views/rte_engine_ff.lib" }

[power]
# the assumed bumps of the top floorplan, each a 16 um pad on an M9 strap of its own net, which it feeds at five
# points under the pad; written by flow/rte_top/bumps.tcl from the partition's LEF
sources.VDD = [
  ["M9", 30.0, 12.0], ["M9", 30.0, 16.0], ["M9", 30.0, 20.0], ["M9", 30.0, 24.0], ["M9", 30.0, 28.0],
  ["M9", 30.0, 52.0], ["M9", 30.0, 56.0], ["M9", 30.0, 60.0], ["M9", 30.0, 64.0], ["M9", 30.0, 68.0],
  ["M9", 30.0, 92.0], ["M9", 30.0, 96.0], ["M9", 30.0, 100.0], ["M9", 30.0, 104.0], ["M9", 30.0, 108.0],
  ["M9", 30.0, 132.0], ["M9", 30.0, 136.0], ["M9", 30.0, 140.0], ["M9", 30.0, 144.0], ["M9", 30.0, 148.0],
  ["M9", 30.0, 172.0], ["M9", 30.0, 176.0], ["M9", 30.0, 180.0], ["M9", 30.0, 184.0], ["M9", 30.0, 188.0],
  ["M9", 30.0, 212.0], ["M9", 30.0, 216.0], ["M9", 30.0, 220.0], ["M9", 30.0, 224.0], ["M9", 30.0, 228.0],
  ["M9", 30.0, 252.0], ["M9", 30.0, 256.0], ["M9", 30.0, 260.0], ["M9", 30.0, 264.0], ["M9", 30.0, 268.0],
  ["M9", 30.0, 292.0], ["M9", 30.0, 296.0], ["M9", 30.0, 300.0], ["M9", 30.0, 304.0], ["M9", 30.0, 308.0],
  ["M9", 30.0, 332.0], ["M9", 30.0, 336.0], ["M9", 30.0, 340.0], ["M9", 30.0, 344.0], ["M9", 30.0, 348.0],
  ["M9", 30.0, 372.0], ["M9", 30.0, 376.0], ["M9", 30.0, 380.0], ["M9", 30.0, 384.0], ["M9", 30.0, 388.0],
  ["M9", 30.0, 412.0], ["M9", 30.0, 416.0], ["M9", 30.0, 420.0], ["M9", 30.0, 424.0], ["M9", 30.0, 428.0],
  ["M9", 70.0, 12.0], ["M9", 70.0, 16.0], ["M9", 70.0, 20.0], ["M9", 70.0, 24.0], ["M9", 70.0, 28.0],
  ["M9", 70.0, 52.0], ["M9", 70.0, 56.0], ["M9", 70.0, 60.0], ["M9", 70.0, 64.0], ["M9", 70.0, 68.0],
  ["M9", 70.0, 92.0], ["M9", 70.0, 96.0], ["M9", 70.0, 100.0], ["M9", 70.0, 104.0], ["M9", 70.0, 108.0],
  ["M9", 70.0, 132.0], ["M9", 70.0, 136.0], ["M9", 70.0, 140.0], ["M9", 70.0, 144.0], ["M9", 70.0, 148.0],
  ["M9", 70.0, 172.0], ["M9", 70.0, 176.0], ["M9", 70.0, 180.0], ["M9", 70.0, 184.0], ["M9", 70.0, 188.0],
  ["M9", 70.0, 212.0], ["M9", 70.0, 216.0], ["M9", 70.0, 220.0], ["M9", 70.0, 224.0], ["M9", 70.0, 228.0],
  ["M9", 70.0, 252.0], ["M9", 70.0, 256.0], ["M9", 70.0, 260.0], ["M9", 70.0, 264.0], ["M9", 70.0, 268.0],
  ["M9", 70.0, 292.0], ["M9", 70.0, 296.0], ["M9", 70.0, 300.0], ["M9", 70.0, 304.0], ["M9", 70.0, 308.0],
  ["M9", 70.0, 332.0], ["M9", 70.0, 336.0], ["M9", 70.0, 340.0], ["M9", 70.0, 344.0], ["M9", 70.0, 348.0],
  ["M9", 70.0, 372.0], ["M9", 70.0, 376.0], ["M9", 70.0, 380.0], ["M9", 70.0, 384.0], ["M9", 70.0, 388.0],
  ["M9", 70.0, 412.0], ["M9", 70.0, 416.0], ["M9", 70.0, 420.0], ["M9", 70.0, 424.0], ["M9", 70.0, 428.0],
  ["M9", 110.0, 12.0], ["M9", 110.0, 16.0], ["M9", 110.0, 20.0], ["M9", 110.0, 24.0], ["M9", 110.0, 28.0],
  ["M9", 110.0, 52.0], ["M9", 110.0, 56.0], ["M9", 110.0, 60.0], ["M9", 110.0, 64.0], ["M9", 110.0, 68.0],
  ["M9", 110.0, 92.0], ["M9", 110.0, 96.0], ["M9", 110.0, 100.0], ["M9", 110.0, 104.0], ["M9", 110.0, 108.0],
  ["M9", 110.0, 132.0], ["M9", 110.0, 136.0], ["M9", 110.0, 140.0], ["M9", 110.0, 144.0], ["M9", 110.0, 148.0],
  ["M9", 110.0, 172.0], ["M9", 110.0, 176.0], ["M9", 110.0, 180.0], ["M9", 110.0, 184.0], ["M9", 110.0, 188.0],
  ["M9", 110.0, 212.0], ["M9", 110.0, 216.0], ["M9", 110.0, 220.0], ["M9", 110.0, 224.0], ["M9", 110.0, 228.0],
  ["M9", 110.0, 252.0], ["M9", 110.0, 256.0], ["M9", 110.0, 260.0], ["M9", 110.0, 264.0], ["M9", 110.0, 268.0],
  ["M9", 110.0, 292.0], ["M9", 110.0, 296.0], ["M9", 110.0, 300.0], ["M9", 110.0, 304.0], ["M9", 110.0, 308.0],
  ["M9", 110.0, 332.0], ["M9", 110.0, 336.0], ["M9", 110.0, 340.0], ["M9", 110.0, 344.0], ["M9", 110.0, 348.0],
  ["M9", 110.0, 372.0], ["M9", 110.0, 376.0], ["M9", 110.0, 380.0], ["M9", 110.0, 384.0], ["M9", 110.0, 388.0],
  ["M9", 110.0, 412.0], ["M9", 110.0, 416.0], ["M9", 110.0, 420.0], ["M9", 110.0, 424.0], ["M9", 110.0, 428.0],
  ["M9", 150.0, 12.0], ["M9", 150.0, 16.0], ["M9", 150.0, 20.0], ["M9", 150.0, 24.0], ["M9", 150.0, 28.0],
  ["M9", 150.0, 52.0], ["M9", 150.0, 56.0], ["M9", 150.0, 60.0], ["M9", 150.0, 64.0], ["M9", 150.0, 68.0],
  ["M9", 150.0, 92.0], ["M9", 150.0, 96.0], ["M9", 150.0, 100.0], ["M9", 150.0, 104.0], ["M9", 150.0, 108.0],
  ["M9", 150.0, 132.0], ["M9", 150.0, 136.0], ["M9", 150.0, 140.0], ["M9", 150.0, 144.0], ["M9", 150.0, 148.0],
  ["M9", 150.0, 172.0], ["M9", 150.0, 176.0], ["M9", 150.0, 180.0], ["M9", 150.0, 184.0], ["M9", 150.0, 188.0],
  ["M9", 150.0, 212.0], ["M9", 150.0, 216.0], ["M9", 150.0, 220.0], ["M9", 150.0, 224.0], ["M9", 150.0, 228.0],
  ["M9", 150.0, 252.0], ["M9", 150.0, 256.0], ["M9", 150.0, 260.0], ["M9", 150.0, 264.0], ["M9", 150.0, 268.0],
  ["M9", 150.0, 292.0], ["M9", 150.0, 296.0], ["M9", 150.0, 300.0], ["M9", 150.0, 304.0], ["M9", 150.0, 308.0],
  ["M9", 150.0, 332.0], ["M9", 150.0, 336.0], ["M9", 150.0, 340.0], ["M9", 150.0, 344.0], ["M9", 150.0, 348.0],
  ["M9", 150.0, 372.0], ["M9", 150.0, 376.0], ["M9", 150.0, 380.0], ["M9", 150.0, 384.0], ["M9", 150.0, 388.0],
  ["M9", 150.0, 412.0], ["M9", 150.0, 416.0], ["M9", 150.0, 420.0], ["M9", 150.0, 424.0], ["M9", 150.0, 428.0],
  ["M9", 190.0, 12.0], ["M9", 190.0, 16.0], ["M9", 190.0, 20.0], ["M9", 190.0, 24.0], ["M9", 190.0, 28.0],
  ["M9", 190.0, 52.0], ["M9", 190.0, 56.0], ["M9", 190.0, 60.0], ["M9", 190.0, 64.0], ["M9", 190.0, 68.0],
  ["M9", 190.0, 92.0], ["M9", 190.0, 96.0], ["M9", 190.0, 100.0], ["M9", 190.0, 104.0], ["M9", 190.0, 108.0],
  ["M9", 190.0, 132.0], ["M9", 190.0, 136.0], ["M9", 190.0, 140.0], ["M9", 190.0, 144.0], ["M9", 190.0, 148.0],
  ["M9", 190.0, 172.0], ["M9", 190.0, 176.0], ["M9", 190.0, 180.0], ["M9", 190.0, 184.0], ["M9", 190.0, 188.0],
  ["M9", 190.0, 212.0], ["M9", 190.0, 216.0], ["M9", 190.0, 220.0], ["M9", 190.0, 224.0], ["M9", 190.0, 228.0],
  ["M9", 190.0, 252.0], ["M9", 190.0, 256.0], ["M9", 190.0, 260.0], ["M9", 190.0, 264.0], ["M9", 190.0, 268.0],
]
sources.VSS = [
  ["M9", 42.0, 32.0], ["M9", 42.0, 36.0], ["M9", 42.0, 40.0], ["M9", 42.0, 44.0], ["M9", 42.0, 48.0],
  ["M9", 42.0, 72.0], ["M9", 42.0, 76.0], ["M9", 42.0, 80.0], ["M9", 42.0, 84.0], ["M9", 42.0, 88.0],
  ["M9", 42.0, 112.0], ["M9", 42.0, 116.0], ["M9", 42.0, 120.0], ["M9", 42.0, 124.0], ["M9", 42.0, 128.0],
  ["M9", 42.0, 152.0], ["M9", 42.0, 156.0], ["M9", 42.0, 160.0], ["M9", 42.0, 164.0], ["M9", 42.0, 168.0],
  ["M9", 42.0, 192.0], ["M9", 42.0, 196.0], ["M9", 42.0, 200.0], ["M9", 42.0, 204.0], ["M9", 42.0, 208.0],
  ["M9", 42.0, 232.0], ["M9", 42.0, 236.0], ["M9", 42.0, 240.0], ["M9", 42.0, 244.0], ["M9", 42.0, 248.0],
  ["M9", 42.0, 272.0], ["M9", 42.0, 276.0], ["M9", 42.0, 280.0], ["M9", 42.0, 284.0], ["M9", 42.0, 288.0],
  ["M9", 42.0, 312.0], ["M9", 42.0, 316.0], ["M9", 42.0, 320.0], ["M9", 42.0, 324.0], ["M9", 42.0, 328.0],
  ["M9", 42.0, 352.0], ["M9", 42.0, 356.0], ["M9", 42.0, 360.0], ["M9", 42.0, 364.0], ["M9", 42.0, 368.0],
  ["M9", 42.0, 392.0], ["M9", 42.0, 396.0], ["M9", 42.0, 400.0], ["M9", 42.0, 404.0], ["M9", 42.0, 408.0],
  ["M9", 82.0, 32.0], ["M9", 82.0, 36.0], ["M9", 82.0, 40.0], ["M9", 82.0, 44.0], ["M9", 82.0, 48.0],
  ["M9", 82.0, 72.0], ["M9", 82.0, 76.0], ["M9", 82.0, 80.0], ["M9", 82.0, 84.0], ["M9", 82.0, 88.0],
  ["M9", 82.0, 112.0], ["M9", 82.0, 116.0], ["M9", 82.0, 120.0], ["M9", 82.0, 124.0], ["M9", 82.0, 128.0],
  ["M9", 82.0, 152.0], ["M9", 82.0, 156.0], ["M9", 82.0, 160.0], ["M9", 82.0, 164.0], ["M9", 82.0, 168.0],
  ["M9", 82.0, 192.0], ["M9", 82.0, 196.0], ["M9", 82.0, 200.0], ["M9", 82.0, 204.0], ["M9", 82.0, 208.0],
  ["M9", 82.0, 232.0], ["M9", 82.0, 236.0], ["M9", 82.0, 240.0], ["M9", 82.0, 244.0], ["M9", 82.0, 248.0],
  ["M9", 82.0, 272.0], ["M9", 82.0, 276.0], ["M9", 82.0, 280.0], ["M9", 82.0, 284.0], ["M9", 82.0, 288.0],
  ["M9", 82.0, 312.0], ["M9", 82.0, 316.0], ["M9", 82.0, 320.0], ["M9", 82.0, 324.0], ["M9", 82.0, 328.0],
  ["M9", 82.0, 352.0], ["M9", 82.0, 356.0], ["M9", 82.0, 360.0], ["M9", 82.0, 364.0], ["M9", 82.0, 368.0],
  ["M9", 82.0, 392.0], ["M9", 82.0, 396.0], ["M9", 82.0, 400.0], ["M9", 82.0, 404.0], ["M9", 82.0, 408.0],
  ["M9", 122.0, 32.0], ["M9", 122.0, 36.0], ["M9", 122.0, 40.0], ["M9", 122.0, 44.0], ["M9", 122.0, 48.0],
  ["M9", 122.0, 72.0], ["M9", 122.0, 76.0], ["M9", 122.0, 80.0], ["M9", 122.0, 84.0], ["M9", 122.0, 88.0],
  ["M9", 122.0, 112.0], ["M9", 122.0, 116.0], ["M9", 122.0, 120.0], ["M9", 122.0, 124.0], ["M9", 122.0, 128.0],
  ["M9", 122.0, 152.0], ["M9", 122.0, 156.0], ["M9", 122.0, 160.0], ["M9", 122.0, 164.0], ["M9", 122.0, 168.0],
  ["M9", 122.0, 192.0], ["M9", 122.0, 196.0], ["M9", 122.0, 200.0], ["M9", 122.0, 204.0], ["M9", 122.0, 208.0],
  ["M9", 122.0, 232.0], ["M9", 122.0, 236.0], ["M9", 122.0, 240.0], ["M9", 122.0, 244.0], ["M9", 122.0, 248.0],
  ["M9", 122.0, 272.0], ["M9", 122.0, 276.0], ["M9", 122.0, 280.0], ["M9", 122.0, 284.0], ["M9", 122.0, 288.0],
  ["M9", 122.0, 312.0], ["M9", 122.0, 316.0], ["M9", 122.0, 320.0], ["M9", 122.0, 324.0], ["M9", 122.0, 328.0],
  ["M9", 122.0, 352.0], ["M9", 122.0, 356.0], ["M9", 122.0, 360.0], ["M9", 122.0, 364.0], ["M9", 122.0, 368.0],
  ["M9", 122.0, 392.0], ["M9", 122.0, 396.0], ["M9", 122.0, 400.0], ["M9", 122.0, 404.0], ["M9", 122.0, 408.0],
  ["M9", 162.0, 32.0], ["M9", 162.0, 36.0], ["M9", 162.0, 40.0], ["M9", 162.0, 44.0], ["M9", 162.0, 48.0],
  ["M9", 162.0, 72.0], ["M9", 162.0, 76.0], ["M9", 162.0, 80.0], ["M9", 162.0, 84.0], ["M9", 162.0, 88.0],
  ["M9", 162.0, 112.0], ["M9", 162.0, 116.0], ["M9", 162.0, 120.0], ["M9", 162.0, 124.0], ["M9", 162.0, 128.0],
  ["M9", 162.0, 152.0], ["M9", 162.0, 156.0], ["M9", 162.0, 160.0], ["M9", 162.0, 164.0], ["M9", 162.0, 168.0],
  ["M9", 162.0, 192.0], ["M9", 162.0, 196.0], ["M9", 162.0, 200.0], ["M9", 162.0, 204.0], ["M9", 162.0, 208.0],
  ["M9", 162.0, 232.0], ["M9", 162.0, 236.0], ["M9", 162.0, 240.0], ["M9", 162.0, 244.0], ["M9", 162.0, 248.0],
  ["M9", 162.0, 272.0], ["M9", 162.0, 276.0], ["M9", 162.0, 280.0], ["M9", 162.0, 284.0], ["M9", 162.0, 288.0],
  ["M9", 202.0, 32.0], ["M9", 202.0, 36.0], ["M9", 202.0, 40.0], ["M9", 202.0, 44.0], ["M9", 202.0, 48.0],
  ["M9", 202.0, 72.0], ["M9", 202.0, 76.0], ["M9", 202.0, 80.0], ["M9", 202.0, 84.0], ["M9", 202.0, 88.0],
  ["M9", 202.0, 112.0], ["M9", 202.0, 116.0], ["M9", 202.0, 120.0], ["M9", 202.0, 124.0], ["M9", 202.0, 128.0],
  ["M9", 202.0, 152.0], ["M9", 202.0, 156.0], ["M9", 202.0, 160.0], ["M9", 202.0, 164.0], ["M9", 202.0, 168.0],
  ["M9", 202.0, 192.0], ["M9", 202.0, 196.0], ["M9", 202.0, 200.0], ["M9", 202.0, 204.0], ["M9", 202.0, 208.0],
  ["M9", 202.0, 232.0], ["M9", 202.0, 236.0], ["M9", 202.0, 240.0], ["M9", 202.0, 244.0], ["M9", 202.0, 248.0],
  ["M9", 202.0, 272.0], ["M9", 202.0, 276.0], ["M9", 202.0, 280.0], ["M9", 202.0, 284.0], ["M9", 202.0, 288.0],
]
