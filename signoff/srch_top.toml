include = "signoff/srch_top.limits.toml"
design = "designs/srch_top.json"

[files]
synth = "build/srch_top/synth/srch_top.v"
def = "build/srch_top/final/srch_top.def"
gds = "build/srch_top/final/srch_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/srch_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srch_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "srch_slice"
lef = "build/srch_slice/abstract/srch_slice.lef"
gds = "build/srch_slice/final/srch_slice.gds"
lib = { slow = "build/srch_slice/abstract/srch_slice_slow.lib", typical = "build/srch_slice/abstract/srch_slice_typical.lib", fast = "build/srch_slice/abstract/srch_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are inserted after the floorplan"
