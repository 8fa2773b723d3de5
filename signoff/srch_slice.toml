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

# OWN CHECKS
[[fault]]
name = "sram_pins_toward_die_edge"
build = "tclsh scripts/faults/damage.tcl flip-sram build/srch_slice/place/srch_slice.def"
command = "make check-slice-floorplan CHECKS=orientation"
says = "FAIL orientation:"
needs = ["build/srch_slice/place/srch_slice.def"]

[[fault]]
name = "sram_pin_gap_blocked"
build = "tclsh scripts/faults/damage.tcl crowd-sram build/srch_slice/place/srch_slice.def"
command = "make check-slice-floorplan CHECKS=pin_gap"
says = "FAIL pin_gap:"
needs = ["build/srch_slice/place/srch_slice.def"]

[[fault]]
name = "cell_in_sram_halo"
build = "tclsh scripts/faults/damage.tcl cell-in-halo build/srch_slice/place/srch_slice.def"
command = "make check-slice-floorplan CHECKS=halo"
says = "FAIL halo:"
needs = ["build/srch_slice/place/srch_slice.def"]

[[fault]]
name = "feedthrough_pin_off_its_input"
build = "tclsh scripts/faults/damage.tcl move-pin build/srch_slice/place/srch_slice.def"
command = "make check-slice-floorplan CHECKS=pins"
says = "FAIL pins:"
needs = ["build/srch_slice/place/srch_slice.def"]

[[fault]]
name = "scan_chain_cut"
build = "tclsh scripts/faults/damage.tcl cut-chain build/srch_slice/place/srch_slice.def"
command = "make check-slice-floorplan CHECKS=chains"
says = "FAIL chains:"
needs = ["build/srch_slice/place/srch_slice.def"]

[[fault]]
name = "scan_flops_barred"
build = "tclsh scripts/faults/damage.tcl replace build/srch_slice/objects/asap7/srch_slice/base/vars.sh 'export DONT_USE_CELLS=\"' 'export DONT_USE_CELLS=\"SDF* '"
command = "make check-slice-floorplan CHECKS=scan_cells"
says = "FAIL scan_cells:"
needs = ["build/srch_slice/place/srch_slice.def"]

[[fault]]
name = "routing_above_m6"
build = "tclsh scripts/faults/damage.tcl replace build/srch_slice/objects/asap7/srch_slice/base/vars.sh 'export MAX_ROUTING_LAYER=\"M6\"' 'export MAX_ROUTING_LAYER=\"M7\"'"
command = "make check-slice-floorplan CHECKS=routing_layer"
says = "FAIL routing_layer:"
needs = ["build/srch_slice/place/srch_slice.def"]

[[fault]]
name = "supply_pin_off_m6"
build = "tclsh scripts/faults/damage.tcl supply-pin-layer build/srch_slice/place/srch_slice.def"
command = "make check-slice-floorplan CHECKS=pin_layers"
says = "FAIL pin_layers:"
needs = ["build/srch_slice/place/srch_slice.def"]

[[fault]]
name = "slice_mirrored_in_top"
build = "tclsh scripts/faults/damage.tcl turn-slice build/srch_top/place/srch_top.def"
command = "make check-top-floorplan CHECKS=slices"
says = "FAIL slices:"
needs = ["build/srch_top/place/srch_top.def"]

[[fault]]
name = "slvt_over_share"
build = "tclsh scripts/faults/damage.tcl all-slvt build/srch_slice/place/srch_slice.def"
command = "make check-slice-vt"
says = "FAIL slvt:"
needs = ["build/srch_slice/place/srch_slice.def"]

[[fault]]
name = "netlist_unlike_rtl"
build = "tclsh scripts/faults/damage.tcl replace rtl/slice_power.sv 'correlation_stream[0]};' '~correlation_stream[0]};'"
command = "make check-slice-equivalence"
says = "eqcheck exit 1"
needs = ["build/srch_slice/results/asap7/srch_slice/base/3_place.odb", "build/srch_slice/stages/*"]

[[fault]]
name = "scan_inputs_swapped_in_netlist"
build = "tclsh scripts/faults/damage.tcl swap-scan-inputs build/srch_slice/final/srch_slice.v"
command = "make scan-shift-slice"
says = "SCAN SHIFT FAIL"
needs = ["build/srch_slice/final/srch_slice.v", "build/srch_slice/final/srch_slice.def"]

[[fault]]
name = "config_gate_shut_in_reset"
build = "tclsh scripts/faults/netlist_damage.tcl close-gate build/srch_slice/final/srch_slice.v u_ctrl.u_cg_config.u_icg"
command = "make reset-x-slice"
says = "FAIL reset_x srch_slice: u_ctrl.threshold is xxxxxx after reset"
needs = ["build/srch_slice/final/srch_slice.v"]

# POWER SOURCES
# The slice is fed by the top, whose M7 straps (pitch 10.8 um) land on its M6
# straps. Each point is such a crossing for u_slice_0 in the top's floorplan
# (VDD straps at x = 0.928 um and VSS straps at x = 10.64 um from the slice's
# origin, then every 10.8 um), on every M6 strap that spans the core. The
# points are written by flow/scripts/slice_power_sources.tcl from the final
# database (make slice-power-sources).
[power]
sources.VDD = [
  ["M6", 0.928, 1.977],
  ["M6", 11.728, 1.977],
  ["M6", 22.528, 1.977],
  ["M6", 33.328, 1.977],
  ["M6", 44.128, 1.977],
  ["M6", 54.928, 1.977],
  ["M6", 65.728, 1.977],
  ["M6", 76.528, 1.977],
  ["M6", 87.328, 1.977],
  ["M6", 98.128, 1.977],
  ["M6", 108.928, 1.977],
  ["M6", 119.728, 1.977],
  ["M6", 130.528, 1.977],
  ["M6", 141.328, 1.977],
  ["M6", 152.128, 1.977],
  ["M6", 162.928, 1.977],
  ["M6", 0.928, 7.377],
  ["M6", 11.728, 7.377],
  ["M6", 22.528, 7.377],
  ["M6", 33.328, 7.377],
  ["M6", 44.128, 7.377],
  ["M6", 54.928, 7.377],
  ["M6", 65.728, 7.377],
  ["M6", 76.528, 7.377],
  ["M6", 87.328, 7.377],
  ["M6", 98.128, 7.377],
  ["M6", 108.928, 7.377],
  ["M6", 119.728, 7.377],
  ["M6", 130.528, 7.377],
  ["M6", 141.328, 7.377],
  ["M6", 152.128, 7.377],
  ["M6", 162.928, 7.377],
  ["M6", 0.928, 12.777],
  ["M6", 11.728, 12.777],
  ["M6", 22.528, 12.777],
  ["M6", 33.328, 12.777],
  ["M6", 44.128, 12.777],
  ["M6", 54.928, 12.777],
  ["M6", 65.728, 12.777],
  ["M6", 76.528, 12.777],
  ["M6", 87.328, 12.777],
  ["M6", 98.128, 12.777],
  ["M6", 108.928, 12.777],
  ["M6", 119.728, 12.777],
  ["M6", 130.528, 12.777],
  ["M6", 141.328, 12.777],
  ["M6", 152.128, 12.777],
  ["M6", 162.928, 12.777],
  ["M6", 0.928, 18.177],
  ["M6", 11.728, 18.177],
  ["M6", 22.528, 18.177],
  ["M6", 33.328, 18.177],
  ["M6", 44.128, 18.177],
  ["M6", 54.928, 18.177],
  ["M6", 65.728, 18.177],
  ["M6", 76.528, 18.177],
  ["M6", 87.328, 18.177],
  ["M6", 98.128, 18.177],
  ["M6", 108.928, 18.177],
  ["M6", 119.728, 18.177],
  ["M6", 130.528, 18.177],
  ["M6", 141.328, 18.177],
  ["M6", 152.128, 18.177],
  ["M6", 162.928, 18.177],
  ["M6", 0.928, 23.577],
  ["M6", 11.728, 23.577],
  ["M6", 22.528, 23.577],
  ["M6", 33.328, 23.577],
  ["M6", 44.128, 23.577],
  ["M6", 54.928, 23.577],
  ["M6", 65.728, 23.577],
  ["M6", 76.528, 23.577],
  ["M6", 87.328, 23.577],
  ["M6", 98.128, 23.577],
  ["M6", 108.928, 23.577],
  ["M6", 119.728, 23.577],
  ["M6", 130.528, 23.577],
  ["M6", 141.328, 23.577],
  ["M6", 152.128, 23.577],
  ["M6", 162.928, 23.577],
  ["M6", 0.928, 28.977],
  ["M6", 11.728, 28.977],
  ["M6", 22.528, 28.977],
  ["M6", 33.328, 28.977],
  ["M6", 44.128, 28.977],
  ["M6", 54.928, 28.977],
  ["M6", 65.728, 28.977],
  ["M6", 76.528, 28.977],
  ["M6", 87.328, 28.977],
  ["M6", 98.128, 28.977],
  ["M6", 108.928, 28.977],
  ["M6", 119.728, 28.977],
  ["M6", 130.528, 28.977],
  ["M6", 141.328, 28.977],
  ["M6", 152.128, 28.977],
  ["M6", 162.928, 28.977],
  ["M6", 0.928, 34.377],
  ["M6", 11.728, 34.377],
  ["M6", 22.528, 34.377],
  ["M6", 33.328, 34.377],
  ["M6", 44.128, 34.377],
  ["M6", 54.928, 34.377],
  ["M6", 65.728, 34.377],
  ["M6", 76.528, 34.377],
  ["M6", 87.328, 34.377],
  ["M6", 98.128, 34.377],
  ["M6", 108.928, 34.377],
  ["M6", 119.728, 34.377],
  ["M6", 130.528, 34.377],
  ["M6", 141.328, 34.377],
  ["M6", 152.128, 34.377],
  ["M6", 162.928, 34.377],
  ["M6", 0.928, 39.777],
  ["M6", 11.728, 39.777],
  ["M6", 22.528, 39.777],
  ["M6", 33.328, 39.777],
  ["M6", 44.128, 39.777],
  ["M6", 54.928, 39.777],
  ["M6", 65.728, 39.777],
  ["M6", 76.528, 39.777],
  ["M6", 87.328, 39.777],
  ["M6", 98.128, 39.777],
  ["M6", 108.928, 39.777],
  ["M6", 119.728, 39.777],
  ["M6", 130.528, 39.777],
  ["M6", 141.328, 39.777],
  ["M6", 152.128, 39.777],
  ["M6", 162.928, 39.777],
  ["M6", 0.928, 45.177],
  ["M6", 11.728, 45.177],
  ["M6", 22.528, 45.177],
  ["M6", 33.328, 45.177],
  ["M6", 44.128, 45.177],
  ["M6", 54.928, 45.177],
  ["M6", 65.728, 45.177],
  ["M6", 76.528, 45.177],
  ["M6", 87.328, 45.177],
  ["M6", 98.128, 45.177],
  ["M6", 108.928, 45.177],
  ["M6", 119.728, 45.177],
  ["M6", 130.528, 45.177],
  ["M6", 141.328, 45.177],
  ["M6", 152.128, 45.177],
  ["M6", 162.928, 45.177],
  ["M6", 0.928, 50.577],
  ["M6", 11.728, 50.577],
  ["M6", 22.528, 50.577],
  ["M6", 33.328, 50.577],
  ["M6", 44.128, 50.577],
  ["M6", 54.928, 50.577],
  ["M6", 65.728, 50.577],
  ["M6", 76.528, 50.577],
  ["M6", 87.328, 50.577],
  ["M6", 98.128, 50.577],
  ["M6", 108.928, 50.577],
  ["M6", 119.728, 50.577],
  ["M6", 130.528, 50.577],
  ["M6", 141.328, 50.577],
  ["M6", 152.128, 50.577],
  ["M6", 162.928, 50.577],
  ["M6", 0.928, 55.977],
  ["M6", 11.728, 55.977],
  ["M6", 22.528, 55.977],
  ["M6", 33.328, 55.977],
  ["M6", 44.128, 55.977],
  ["M6", 54.928, 55.977],
  ["M6", 65.728, 55.977],
  ["M6", 76.528, 55.977],
  ["M6", 87.328, 55.977],
  ["M6", 98.128, 55.977],
  ["M6", 108.928, 55.977],
  ["M6", 119.728, 55.977],
  ["M6", 130.528, 55.977],
  ["M6", 141.328, 55.977],
  ["M6", 152.128, 55.977],
  ["M6", 162.928, 55.977],
  ["M6", 0.928, 61.377],
  ["M6", 11.728, 61.377],
  ["M6", 22.528, 61.377],
  ["M6", 33.328, 61.377],
  ["M6", 44.128, 61.377],
  ["M6", 54.928, 61.377],
  ["M6", 65.728, 61.377],
  ["M6", 76.528, 61.377],
  ["M6", 87.328, 61.377],
  ["M6", 98.128, 61.377],
  ["M6", 108.928, 61.377],
  ["M6", 119.728, 61.377],
  ["M6", 130.528, 61.377],
  ["M6", 141.328, 61.377],
  ["M6", 152.128, 61.377],
  ["M6", 162.928, 61.377],
  ["M6", 0.928, 66.777],
  ["M6", 11.728, 66.777],
  ["M6", 22.528, 66.777],
  ["M6", 33.328, 66.777],
  ["M6", 44.128, 66.777],
  ["M6", 54.928, 66.777],
  ["M6", 65.728, 66.777],
  ["M6", 76.528, 66.777],
  ["M6", 87.328, 66.777],
  ["M6", 98.128, 66.777],
  ["M6", 108.928, 66.777],
  ["M6", 119.728, 66.777],
  ["M6", 130.528, 66.777],
  ["M6", 141.328, 66.777],
  ["M6", 152.128, 66.777],
  ["M6", 162.928, 66.777],
  ["M6", 0.928, 72.177],
  ["M6", 11.728, 72.177],
  ["M6", 22.528, 72.177],
  ["M6", 33.328, 72.177],
  ["M6", 44.128, 72.177],
  ["M6", 54.928, 72.177],
  ["M6", 65.728, 72.177],
  ["M6", 76.528, 72.177],
  ["M6", 87.328, 72.177],
  ["M6", 98.128, 72.177],
  ["M6", 108.928, 72.177],
  ["M6", 119.728, 72.177],
  ["M6", 130.528, 72.177],
  ["M6", 141.328, 72.177],
  ["M6", 152.128, 72.177],
  ["M6", 162.928, 72.177],
  ["M6", 0.928, 77.577],
  ["M6", 11.728, 77.577],
  ["M6", 22.528, 77.577],
  ["M6", 33.328, 77.577],
  ["M6", 44.128, 77.577],
  ["M6", 54.928, 77.577],
  ["M6", 65.728, 77.577],
  ["M6", 76.528, 77.577],
  ["M6", 87.328, 77.577],
  ["M6", 98.128, 77.577],
  ["M6", 108.928, 77.577],
  ["M6", 119.728, 77.577],
  ["M6", 130.528, 77.577],
  ["M6", 141.328, 77.577],
  ["M6", 152.128, 77.577],
  ["M6", 162.928, 77.577],
  ["M6", 0.928, 82.977],
  ["M6", 11.728, 82.977],
  ["M6", 22.528, 82.977],
  ["M6", 33.328, 82.977],
  ["M6", 44.128, 82.977],
  ["M6", 54.928, 82.977],
  ["M6", 65.728, 82.977],
  ["M6", 76.528, 82.977],
  ["M6", 87.328, 82.977],
  ["M6", 98.128, 82.977],
  ["M6", 108.928, 82.977],
  ["M6", 119.728, 82.977],
  ["M6", 130.528, 82.977],
  ["M6", 141.328, 82.977],
  ["M6", 152.128, 82.977],
  ["M6", 162.928, 82.977],
  ["M6", 0.928, 88.377],
  ["M6", 11.728, 88.377],
  ["M6", 22.528, 88.377],
  ["M6", 33.328, 88.377],
  ["M6", 44.128, 88.377],
  ["M6", 54.928, 88.377],
  ["M6", 65.728, 88.377],
  ["M6", 76.528, 88.377],
  ["M6", 87.328, 88.377],
  ["M6", 98.128, 88.377],
  ["M6", 108.928, 88.377],
  ["M6", 119.728, 88.377],
  ["M6", 130.528, 88.377],
  ["M6", 141.328, 88.377],
  ["M6", 152.128, 88.377],
  ["M6", 162.928, 88.377],
  ["M6", 0.928, 93.777],
  ["M6", 11.728, 93.777],
  ["M6", 22.528, 93.777],
  ["M6", 33.328, 93.777],
  ["M6", 44.128, 93.777],
  ["M6", 54.928, 93.777],
  ["M6", 65.728, 93.777],
  ["M6", 76.528, 93.777],
  ["M6", 87.328, 93.777],
  ["M6", 98.128, 93.777],
  ["M6", 108.928, 93.777],
  ["M6", 119.728, 93.777],
  ["M6", 130.528, 93.777],
  ["M6", 141.328, 93.777],
  ["M6", 152.128, 93.777],
  ["M6", 162.928, 93.777],
  ["M6", 0.928, 99.177],
  ["M6", 11.728, 99.177],
  ["M6", 22.528, 99.177],
  ["M6", 33.328, 99.177],
  ["M6", 44.128, 99.177],
  ["M6", 54.928, 99.177],
  ["M6", 65.728, 99.177],
  ["M6", 76.528, 99.177],
  ["M6", 87.328, 99.177],
  ["M6", 98.128, 99.177],
  ["M6", 108.928, 99.177],
  ["M6", 119.728, 99.177],
  ["M6", 130.528, 99.177],
  ["M6", 141.328, 99.177],
  ["M6", 152.128, 99.177],
  ["M6", 162.928, 99.177],
  ["M6", 0.928, 104.577],
  ["M6", 11.728, 104.577],
  ["M6", 22.528, 104.577],
  ["M6", 33.328, 104.577],
  ["M6", 44.128, 104.577],
  ["M6", 54.928, 104.577],
  ["M6", 65.728, 104.577],
  ["M6", 76.528, 104.577],
  ["M6", 87.328, 104.577],
  ["M6", 98.128, 104.577],
  ["M6", 108.928, 104.577],
  ["M6", 119.728, 104.577],
  ["M6", 130.528, 104.577],
  ["M6", 141.328, 104.577],
  ["M6", 152.128, 104.577],
  ["M6", 162.928, 104.577],
  ["M6", 0.928, 109.977],
  ["M6", 11.728, 109.977],
  ["M6", 22.528, 109.977],
  ["M6", 33.328, 109.977],
  ["M6", 44.128, 109.977],
  ["M6", 54.928, 109.977],
  ["M6", 65.728, 109.977],
  ["M6", 76.528, 109.977],
  ["M6", 87.328, 109.977],
  ["M6", 98.128, 109.977],
  ["M6", 108.928, 109.977],
  ["M6", 119.728, 109.977],
  ["M6", 130.528, 109.977],
  ["M6", 141.328, 109.977],
  ["M6", 152.128, 109.977],
  ["M6", 162.928, 109.977],
  ["M6", 0.928, 115.377],
  ["M6", 11.728, 115.377],
  ["M6", 22.528, 115.377],
  ["M6", 33.328, 115.377],
  ["M6", 44.128, 115.377],
  ["M6", 54.928, 115.377],
  ["M6", 65.728, 115.377],
  ["M6", 76.528, 115.377],
  ["M6", 87.328, 115.377],
  ["M6", 98.128, 115.377],
  ["M6", 108.928, 115.377],
  ["M6", 119.728, 115.377],
  ["M6", 130.528, 115.377],
  ["M6", 141.328, 115.377],
  ["M6", 152.128, 115.377],
  ["M6", 162.928, 115.377],
  ["M6", 0.928, 120.777],
  ["M6", 11.728, 120.777],
  ["M6", 22.528, 120.777],
  ["M6", 33.328, 120.777],
  ["M6", 44.128, 120.777],
  ["M6", 54.928, 120.777],
  ["M6", 65.728, 120.777],
  ["M6", 76.528, 120.777],
  ["M6", 87.328, 120.777],
  ["M6", 98.128, 120.777],
  ["M6", 108.928, 120.777],
  ["M6", 119.728, 120.777],
  ["M6", 130.528, 120.777],
  ["M6", 141.328, 120.777],
  ["M6", 152.128, 120.777],
  ["M6", 162.928, 120.777],
  ["M6", 0.928, 126.177],
  ["M6", 11.728, 126.177],
  ["M6", 22.528, 126.177],
  ["M6", 33.328, 126.177],
  ["M6", 44.128, 126.177],
  ["M6", 54.928, 126.177],
  ["M6", 65.728, 126.177],
  ["M6", 76.528, 126.177],
  ["M6", 87.328, 126.177],
  ["M6", 98.128, 126.177],
  ["M6", 108.928, 126.177],
  ["M6", 119.728, 126.177],
  ["M6", 130.528, 126.177],
  ["M6", 141.328, 126.177],
  ["M6", 152.128, 126.177],
  ["M6", 162.928, 126.177],
  ["M6", 0.928, 131.577],
  ["M6", 11.728, 131.577],
  ["M6", 22.528, 131.577],
  ["M6", 33.328, 131.577],
  ["M6", 44.128, 131.577],
  ["M6", 54.928, 131.577],
  ["M6", 65.728, 131.577],
  ["M6", 76.528, 131.577],
  ["M6", 87.328, 131.577],
  ["M6", 98.128, 131.577],
  ["M6", 108.928, 131.577],
  ["M6", 119.728, 131.577],
  ["M6", 130.528, 131.577],
  ["M6", 141.328, 131.577],
  ["M6", 152.128, 131.577],
  ["M6", 162.928, 131.577],
  ["M6", 0.928, 136.977],
  ["M6", 11.728, 136.977],
  ["M6", 22.528, 136.977],
  ["M6", 33.328, 136.977],
  ["M6", 44.128, 136.977],
  ["M6", 54.928, 136.977],
  ["M6", 65.728, 136.977],
  ["M6", 76.528, 136.977],
  ["M6", 87.328, 136.977],
  ["M6", 98.128, 136.977],
  ["M6", 108.928, 136.977],
  ["M6", 119.728, 136.977],
  ["M6", 130.528, 136.977],
  ["M6", 141.328, 136.977],
  ["M6", 152.128, 136.977],
  ["M6", 162.928, 136.977],
  ["M6", 0.928, 142.377],
  ["M6", 11.728, 142.377],
  ["M6", 22.528, 142.377],
  ["M6", 33.328, 142.377],
  ["M6", 44.128, 142.377],
  ["M6", 54.928, 142.377],
  ["M6", 65.728, 142.377],
  ["M6", 76.528, 142.377],
  ["M6", 87.328, 142.377],
  ["M6", 98.128, 142.377],
  ["M6", 108.928, 142.377],
  ["M6", 119.728, 142.377],
  ["M6", 130.528, 142.377],
  ["M6", 141.328, 142.377],
  ["M6", 152.128, 142.377],
  ["M6", 162.928, 142.377],
  ["M6", 0.928, 147.777],
  ["M6", 11.728, 147.777],
  ["M6", 22.528, 147.777],
  ["M6", 33.328, 147.777],
  ["M6", 44.128, 147.777],
  ["M6", 54.928, 147.777],
  ["M6", 65.728, 147.777],
  ["M6", 76.528, 147.777],
  ["M6", 87.328, 147.777],
  ["M6", 98.128, 147.777],
  ["M6", 108.928, 147.777],
  ["M6", 119.728, 147.777],
  ["M6", 130.528, 147.777],
  ["M6", 141.328, 147.777],
  ["M6", 152.128, 147.777],
  ["M6", 162.928, 147.777],
  ["M6", 0.928, 153.177],
  ["M6", 11.728, 153.177],
  ["M6", 22.528, 153.177],
  ["M6", 33.328, 153.177],
  ["M6", 44.128, 153.177],
  ["M6", 54.928, 153.177],
  ["M6", 65.728, 153.177],
  ["M6", 76.528, 153.177],
  ["M6", 87.328, 153.177],
  ["M6", 98.128, 153.177],
  ["M6", 108.928, 153.177],
  ["M6", 119.728, 153.177],
  ["M6", 130.528, 153.177],
  ["M6", 141.328, 153.177],
  ["M6", 152.128, 153.177],
  ["M6", 162.928, 153.177],
]
sources.VSS = [
  ["M6", 10.640, 1.593],
  ["M6", 21.440, 1.593],
  ["M6", 32.240, 1.593],
  ["M6", 43.040, 1.593],
  ["M6", 53.840, 1.593],
  ["M6", 64.640, 1.593],
  ["M6", 75.440, 1.593],
  ["M6", 86.240, 1.593],
  ["M6", 97.040, 1.593],
  ["M6", 107.840, 1.593],
  ["M6", 118.640, 1.593],
  ["M6", 129.440, 1.593],
  ["M6", 140.240, 1.593],
  ["M6", 151.040, 1.593],
  ["M6", 161.840, 1.593],
  ["M6", 10.640, 6.993],
  ["M6", 21.440, 6.993],
  ["M6", 32.240, 6.993],
  ["M6", 43.040, 6.993],
  ["M6", 53.840, 6.993],
  ["M6", 64.640, 6.993],
  ["M6", 75.440, 6.993],
  ["M6", 86.240, 6.993],
  ["M6", 97.040, 6.993],
  ["M6", 107.840, 6.993],
  ["M6", 118.640, 6.993],
  ["M6", 129.440, 6.993],
  ["M6", 140.240, 6.993],
  ["M6", 151.040, 6.993],
  ["M6", 161.840, 6.993],
  ["M6", 10.640, 12.393],
  ["M6", 21.440, 12.393],
  ["M6", 32.240, 12.393],
  ["M6", 43.040, 12.393],
  ["M6", 53.840, 12.393],
  ["M6", 64.640, 12.393],
  ["M6", 75.440, 12.393],
  ["M6", 86.240, 12.393],
  ["M6", 97.040, 12.393],
  ["M6", 107.840, 12.393],
  ["M6", 118.640, 12.393],
  ["M6", 129.440, 12.393],
  ["M6", 140.240, 12.393],
  ["M6", 151.040, 12.393],
  ["M6", 161.840, 12.393],
  ["M6", 10.640, 17.793],
  ["M6", 21.440, 17.793],
  ["M6", 32.240, 17.793],
  ["M6", 43.040, 17.793],
  ["M6", 53.840, 17.793],
  ["M6", 64.640, 17.793],
  ["M6", 75.440, 17.793],
  ["M6", 86.240, 17.793],
  ["M6", 97.040, 17.793],
  ["M6", 107.840, 17.793],
  ["M6", 118.640, 17.793],
  ["M6", 129.440, 17.793],
  ["M6", 140.240, 17.793],
  ["M6", 151.040, 17.793],
  ["M6", 161.840, 17.793],
  ["M6", 10.640, 23.193],
  ["M6", 21.440, 23.193],
  ["M6", 32.240, 23.193],
  ["M6", 43.040, 23.193],
  ["M6", 53.840, 23.193],
  ["M6", 64.640, 23.193],
  ["M6", 75.440, 23.193],
  ["M6", 86.240, 23.193],
  ["M6", 97.040, 23.193],
  ["M6", 107.840, 23.193],
  ["M6", 118.640, 23.193],
  ["M6", 129.440, 23.193],
  ["M6", 140.240, 23.193],
  ["M6", 151.040, 23.193],
  ["M6", 161.840, 23.193],
  ["M6", 10.640, 28.593],
  ["M6", 21.440, 28.593],
  ["M6", 32.240, 28.593],
  ["M6", 43.040, 28.593],
  ["M6", 53.840, 28.593],
  ["M6", 64.640, 28.593],
  ["M6", 75.440, 28.593],
  ["M6", 86.240, 28.593],
  ["M6", 97.040, 28.593],
  ["M6", 107.840, 28.593],
  ["M6", 118.640, 28.593],
  ["M6", 129.440, 28.593],
  ["M6", 140.240, 28.593],
  ["M6", 151.040, 28.593],
  ["M6", 161.840, 28.593],
  ["M6", 10.640, 33.993],
  ["M6", 21.440, 33.993],
  ["M6", 32.240, 33.993],
  ["M6", 43.040, 33.993],
  ["M6", 53.840, 33.993],
  ["M6", 64.640, 33.993],
  ["M6", 75.440, 33.993],
  ["M6", 86.240, 33.993],
  ["M6", 97.040, 33.993],
  ["M6", 107.840, 33.993],
  ["M6", 118.640, 33.993],
  ["M6", 129.440, 33.993],
  ["M6", 140.240, 33.993],
  ["M6", 151.040, 33.993],
  ["M6", 161.840, 33.993],
  ["M6", 10.640, 39.393],
  ["M6", 21.440, 39.393],
  ["M6", 32.240, 39.393],
  ["M6", 43.040, 39.393],
  ["M6", 53.840, 39.393],
  ["M6", 64.640, 39.393],
  ["M6", 75.440, 39.393],
  ["M6", 86.240, 39.393],
  ["M6", 97.040, 39.393],
  ["M6", 107.840, 39.393],
  ["M6", 118.640, 39.393],
  ["M6", 129.440, 39.393],
  ["M6", 140.240, 39.393],
  ["M6", 151.040, 39.393],
  ["M6", 161.840, 39.393],
  ["M6", 10.640, 44.793],
  ["M6", 21.440, 44.793],
  ["M6", 32.240, 44.793],
  ["M6", 43.040, 44.793],
  ["M6", 53.840, 44.793],
  ["M6", 64.640, 44.793],
  ["M6", 75.440, 44.793],
  ["M6", 86.240, 44.793],
  ["M6", 97.040, 44.793],
  ["M6", 107.840, 44.793],
  ["M6", 118.640, 44.793],
  ["M6", 129.440, 44.793],
  ["M6", 140.240, 44.793],
  ["M6", 151.040, 44.793],
  ["M6", 161.840, 44.793],
  ["M6", 10.640, 50.193],
  ["M6", 21.440, 50.193],
  ["M6", 32.240, 50.193],
  ["M6", 43.040, 50.193],
  ["M6", 53.840, 50.193],
  ["M6", 64.640, 50.193],
  ["M6", 75.440, 50.193],
  ["M6", 86.240, 50.193],
  ["M6", 97.040, 50.193],
  ["M6", 107.840, 50.193],
  ["M6", 118.640, 50.193],
  ["M6", 129.440, 50.193],
  ["M6", 140.240, 50.193],
  ["M6", 151.040, 50.193],
  ["M6", 161.840, 50.193],
  ["M6", 10.640, 55.593],
  ["M6", 21.440, 55.593],
  ["M6", 32.240, 55.593],
  ["M6", 43.040, 55.593],
  ["M6", 53.840, 55.593],
  ["M6", 64.640, 55.593],
  ["M6", 75.440, 55.593],
  ["M6", 86.240, 55.593],
  ["M6", 97.040, 55.593],
  ["M6", 107.840, 55.593],
  ["M6", 118.640, 55.593],
  ["M6", 129.440, 55.593],
  ["M6", 140.240, 55.593],
  ["M6", 151.040, 55.593],
  ["M6", 161.840, 55.593],
  ["M6", 10.640, 60.993],
  ["M6", 21.440, 60.993],
  ["M6", 32.240, 60.993],
  ["M6", 43.040, 60.993],
  ["M6", 53.840, 60.993],
  ["M6", 64.640, 60.993],
  ["M6", 75.440, 60.993],
  ["M6", 86.240, 60.993],
  ["M6", 97.040, 60.993],
  ["M6", 107.840, 60.993],
  ["M6", 118.640, 60.993],
  ["M6", 129.440, 60.993],
  ["M6", 140.240, 60.993],
  ["M6", 151.040, 60.993],
  ["M6", 161.840, 60.993],
  ["M6", 10.640, 66.393],
  ["M6", 21.440, 66.393],
  ["M6", 32.240, 66.393],
  ["M6", 43.040, 66.393],
  ["M6", 53.840, 66.393],
  ["M6", 64.640, 66.393],
  ["M6", 75.440, 66.393],
  ["M6", 86.240, 66.393],
  ["M6", 97.040, 66.393],
  ["M6", 107.840, 66.393],
  ["M6", 118.640, 66.393],
  ["M6", 129.440, 66.393],
  ["M6", 140.240, 66.393],
  ["M6", 151.040, 66.393],
  ["M6", 161.840, 66.393],
  ["M6", 10.640, 71.793],
  ["M6", 21.440, 71.793],
  ["M6", 32.240, 71.793],
  ["M6", 43.040, 71.793],
  ["M6", 53.840, 71.793],
  ["M6", 64.640, 71.793],
  ["M6", 75.440, 71.793],
  ["M6", 86.240, 71.793],
  ["M6", 97.040, 71.793],
  ["M6", 107.840, 71.793],
  ["M6", 118.640, 71.793],
  ["M6", 129.440, 71.793],
  ["M6", 140.240, 71.793],
  ["M6", 151.040, 71.793],
  ["M6", 161.840, 71.793],
  ["M6", 10.640, 77.193],
  ["M6", 21.440, 77.193],
  ["M6", 32.240, 77.193],
  ["M6", 43.040, 77.193],
  ["M6", 53.840, 77.193],
  ["M6", 64.640, 77.193],
  ["M6", 75.440, 77.193],
  ["M6", 86.240, 77.193],
  ["M6", 97.040, 77.193],
  ["M6", 107.840, 77.193],
  ["M6", 118.640, 77.193],
  ["M6", 129.440, 77.193],
  ["M6", 140.240, 77.193],
  ["M6", 151.040, 77.193],
  ["M6", 161.840, 77.193],
  ["M6", 10.640, 82.593],
  ["M6", 21.440, 82.593],
  ["M6", 32.240, 82.593],
  ["M6", 43.040, 82.593],
  ["M6", 53.840, 82.593],
  ["M6", 64.640, 82.593],
  ["M6", 75.440, 82.593],
  ["M6", 86.240, 82.593],
  ["M6", 97.040, 82.593],
  ["M6", 107.840, 82.593],
  ["M6", 118.640, 82.593],
  ["M6", 129.440, 82.593],
  ["M6", 140.240, 82.593],
  ["M6", 151.040, 82.593],
  ["M6", 161.840, 82.593],
  ["M6", 10.640, 87.993],
  ["M6", 21.440, 87.993],
  ["M6", 32.240, 87.993],
  ["M6", 43.040, 87.993],
  ["M6", 53.840, 87.993],
  ["M6", 64.640, 87.993],
  ["M6", 75.440, 87.993],
  ["M6", 86.240, 87.993],
  ["M6", 97.040, 87.993],
  ["M6", 107.840, 87.993],
  ["M6", 118.640, 87.993],
  ["M6", 129.440, 87.993],
  ["M6", 140.240, 87.993],
  ["M6", 151.040, 87.993],
  ["M6", 161.840, 87.993],
  ["M6", 10.640, 93.393],
  ["M6", 21.440, 93.393],
  ["M6", 32.240, 93.393],
  ["M6", 43.040, 93.393],
  ["M6", 53.840, 93.393],
  ["M6", 64.640, 93.393],
  ["M6", 75.440, 93.393],
  ["M6", 86.240, 93.393],
  ["M6", 97.040, 93.393],
  ["M6", 107.840, 93.393],
  ["M6", 118.640, 93.393],
  ["M6", 129.440, 93.393],
  ["M6", 140.240, 93.393],
  ["M6", 151.040, 93.393],
  ["M6", 161.840, 93.393],
  ["M6", 10.640, 98.793],
  ["M6", 21.440, 98.793],
  ["M6", 32.240, 98.793],
  ["M6", 43.040, 98.793],
  ["M6", 53.840, 98.793],
  ["M6", 64.640, 98.793],
  ["M6", 75.440, 98.793],
  ["M6", 86.240, 98.793],
  ["M6", 97.040, 98.793],
  ["M6", 107.840, 98.793],
  ["M6", 118.640, 98.793],
  ["M6", 129.440, 98.793],
  ["M6", 140.240, 98.793],
  ["M6", 151.040, 98.793],
  ["M6", 161.840, 98.793],
  ["M6", 10.640, 104.193],
  ["M6", 21.440, 104.193],
  ["M6", 32.240, 104.193],
  ["M6", 43.040, 104.193],
  ["M6", 53.840, 104.193],
  ["M6", 64.640, 104.193],
  ["M6", 75.440, 104.193],
  ["M6", 86.240, 104.193],
  ["M6", 97.040, 104.193],
  ["M6", 107.840, 104.193],
  ["M6", 118.640, 104.193],
  ["M6", 129.440, 104.193],
  ["M6", 140.240, 104.193],
  ["M6", 151.040, 104.193],
  ["M6", 161.840, 104.193],
  ["M6", 10.640, 109.593],
  ["M6", 21.440, 109.593],
  ["M6", 32.240, 109.593],
  ["M6", 43.040, 109.593],
  ["M6", 53.840, 109.593],
  ["M6", 64.640, 109.593],
  ["M6", 75.440, 109.593],
  ["M6", 86.240, 109.593],
  ["M6", 97.040, 109.593],
  ["M6", 107.840, 109.593],
  ["M6", 118.640, 109.593],
  ["M6", 129.440, 109.593],
  ["M6", 140.240, 109.593],
  ["M6", 151.040, 109.593],
  ["M6", 161.840, 109.593],
  ["M6", 10.640, 114.993],
  ["M6", 21.440, 114.993],
  ["M6", 32.240, 114.993],
  ["M6", 43.040, 114.993],
  ["M6", 53.840, 114.993],
  ["M6", 64.640, 114.993],
  ["M6", 75.440, 114.993],
  ["M6", 86.240, 114.993],
  ["M6", 97.040, 114.993],
  ["M6", 107.840, 114.993],
  ["M6", 118.640, 114.993],
  ["M6", 129.440, 114.993],
  ["M6", 140.240, 114.993],
  ["M6", 151.040, 114.993],
  ["M6", 161.840, 114.993],
  ["M6", 10.640, 120.393],
  ["M6", 21.440, 120.393],
  ["M6", 32.240, 120.393],
  ["M6", 43.040, 120.393],
  ["M6", 53.840, 120.393],
  ["M6", 64.640, 120.393],
  ["M6", 75.440, 120.393],
  ["M6", 86.240, 120.393],
  ["M6", 97.040, 120.393],
  ["M6", 107.840, 120.393],
  ["M6", 118.640, 120.393],
  ["M6", 129.440, 120.393],
  ["M6", 140.240, 120.393],
  ["M6", 151.040, 120.393],
  ["M6", 161.840, 120.393],
  ["M6", 10.640, 125.793],
  ["M6", 21.440, 125.793],
  ["M6", 32.240, 125.793],
  ["M6", 43.040, 125.793],
  ["M6", 53.840, 125.793],
  ["M6", 64.640, 125.793],
  ["M6", 75.440, 125.793],
  ["M6", 86.240, 125.793],
  ["M6", 97.040, 125.793],
  ["M6", 107.840, 125.793],
  ["M6", 118.640, 125.793],
  ["M6", 129.440, 125.793],
  ["M6", 140.240, 125.793],
  ["M6", 151.040, 125.793],
  ["M6", 161.840, 125.793],
  ["M6", 10.640, 131.193],
  ["M6", 21.440, 131.193],
  ["M6", 32.240, 131.193],
  ["M6", 43.040, 131.193],
  ["M6", 53.840, 131.193],
  ["M6", 64.640, 131.193],
  ["M6", 75.440, 131.193],
  ["M6", 86.240, 131.193],
  ["M6", 97.040, 131.193],
  ["M6", 107.840, 131.193],
  ["M6", 118.640, 131.193],
  ["M6", 129.440, 131.193],
  ["M6", 140.240, 131.193],
  ["M6", 151.040, 131.193],
  ["M6", 161.840, 131.193],
  ["M6", 10.640, 136.593],
  ["M6", 21.440, 136.593],
  ["M6", 32.240, 136.593],
  ["M6", 43.040, 136.593],
  ["M6", 53.840, 136.593],
  ["M6", 64.640, 136.593],
  ["M6", 75.440, 136.593],
  ["M6", 86.240, 136.593],
  ["M6", 97.040, 136.593],
  ["M6", 107.840, 136.593],
  ["M6", 118.640, 136.593],
  ["M6", 129.440, 136.593],
  ["M6", 140.240, 136.593],
  ["M6", 151.040, 136.593],
  ["M6", 161.840, 136.593],
  ["M6", 10.640, 141.993],
  ["M6", 21.440, 141.993],
  ["M6", 32.240, 141.993],
  ["M6", 43.040, 141.993],
  ["M6", 53.840, 141.993],
  ["M6", 64.640, 141.993],
  ["M6", 75.440, 141.993],
  ["M6", 86.240, 141.993],
  ["M6", 97.040, 141.993],
  ["M6", 107.840, 141.993],
  ["M6", 118.640, 141.993],
  ["M6", 129.440, 141.993],
  ["M6", 140.240, 141.993],
  ["M6", 151.040, 141.993],
  ["M6", 161.840, 141.993],
  ["M6", 10.640, 147.393],
  ["M6", 21.440, 147.393],
  ["M6", 32.240, 147.393],
  ["M6", 43.040, 147.393],
  ["M6", 53.840, 147.393],
  ["M6", 64.640, 147.393],
  ["M6", 75.440, 147.393],
  ["M6", 86.240, 147.393],
  ["M6", 97.040, 147.393],
  ["M6", 107.840, 147.393],
  ["M6", 118.640, 147.393],
  ["M6", 129.440, 147.393],
  ["M6", 140.240, 147.393],
  ["M6", 151.040, 147.393],
  ["M6", 161.840, 147.393],
  ["M6", 10.640, 152.793],
  ["M6", 21.440, 152.793],
  ["M6", 32.240, 152.793],
  ["M6", 43.040, 152.793],
  ["M6", 53.840, 152.793],
  ["M6", 64.640, 152.793],
  ["M6", 75.440, 152.793],
  ["M6", 86.240, 152.793],
  ["M6", 97.040, 152.793],
  ["M6", 107.840, 152.793],
  ["M6", 118.640, 152.793],
  ["M6", 129.440, 152.793],
  ["M6", 140.240, 152.793],
  ["M6", 151.040, 152.793],
  ["M6", 161.840, 152.793],
  ["M6", 10.640, 158.193],
  ["M6", 21.440, 158.193],
  ["M6", 32.240, 158.193],
  ["M6", 43.040, 158.193],
  ["M6", 53.840, 158.193],
  ["M6", 64.640, 158.193],
  ["M6", 75.440, 158.193],
  ["M6", 86.240, 158.193],
  ["M6", 97.040, 158.193],
  ["M6", 107.840, 158.193],
  ["M6", 118.640, 158.193],
  ["M6", 129.440, 158.193],
  ["M6", 140.240, 158.193],
  ["M6", 151.040, 158.193],
  ["M6", 161.840, 158.193],
]
