include = "signoff/srch_slice.limits.toml"
design = "designs/srch_slice.json"

[files]
synth = "build/srch_slice/synth/srch_slice.v"
def = "build/srch_slice/final/srch_slice.def"
gds = "build/srch_slice/final/srch_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/srch_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srch_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# SLICE PORT BUDGETS
[[timing.port]]
name = ["bc_in_*", "rst_n", "slice_id*", "res_out_ready*"]
modes = ["func"]
input_ns = [0.0, 0.727]

[[timing.port]]
name = ["res_in_valid*", "res_in_data*"]
modes = ["func"]
input_ns = [0.0, 0.030]

[[timing.port]]
name = ["bc_out_*", "res_in_ready*"]
modes = ["func"]
output_ns = [0.0, 0.040]

[[timing.port]]
name = ["res_out_valid*", "res_out_data*"]
modes = ["func"]
output_ns = [0.0, 0.737]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"
