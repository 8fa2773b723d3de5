source /opt/signoff/sdc.tcl

set mode func
set in_flow 1
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
  set in_flow 0
}

# CLOCK
if {$mode eq "shift"} {
  set period 5000
} else {
  set period 813.8
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they carry 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# MODE
if {$mode eq "shift"} {
  # Shift runs with the scan enable and test mode held high.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Test mode is static in functional operation.
  set_case_analysis 0 [get_ports test_mode]
  if {!$in_flow} {
    # The scan enable is static in both modes: 0 here and 1 in shift, so no
    # mode times its setup. The flow leaves it free, so that hold is repaired
    # on the shift paths of the chains as well, and times its setup against
    # the test input delay below.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# PORT ELECTRICAL
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $outputs

set outside [at_mean_arrival clk]

# SHARES
# Each segment's share of the functional period, from the release 2.0 budget table (specification,
# section "Slice port budgets"). The port delays below are written from these and the period.
set setup_uncertainty 27
set branch_share 150
set feedthrough_share 95
set own_output_share 140
set branch_input [expr {$period - $setup_uncertainty - $branch_share}]
set link_output [expr {$period - $setup_uncertainty - $own_output_share}]

# PORT BUDGETS
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 1000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  # The branch inputs come from the same registers in shift as in functional
  # mode, so their minimums are the same.
  set_input_delay {*}$outside -min 10 [get_ports {bc_in_valid bc_in_data[*] res_out_ready[*]}]
  set_input_delay {*}$outside -min 50 [get_ports {rst_n slice_id[*]}]
  set_output_delay {*}$outside -max 1000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
} else {
  # REGISTER BRANCH
  # Minimums follow the earliest arrival that flat timing reads at each group
  # of pins at FF, counted from the reference's early clock. The broadcast and
  # the link ready reach row 0 at least 25 ps after it, so 10 ps leaves the
  # 8 ps by which flat timing reads hold inside a slice worse than the slice
  # alone, and some more. The reset reaches every slice at least 113 ps after
  # it, and the top ties slice_id. The minimum of 0 that every branch had
  # before asked up to 71 ps of hold buffers at SS out of the branch's window.
  set broadcast_inputs [get_ports {bc_in_valid bc_in_data[*] res_out_ready[*]}]
  set_input_delay {*}$outside -max $branch_input $broadcast_inputs
  set_input_delay {*}$outside -min 10 $broadcast_inputs

  set static_inputs [get_ports {rst_n slice_id[*]}]
  set_input_delay {*}$outside -max $branch_input $static_inputs
  set_input_delay {*}$outside -min 50 $static_inputs

  # BROADCAST FEEDTHROUGH
  set broadcast_outputs [get_ports {bc_out_valid bc_out_data[*]}]
  set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - $branch_input - $feedthrough_share}] $broadcast_outputs
  set_output_delay {*}$outside -min 0 $broadcast_outputs

  # RESULT LINKS
  set link_inputs [get_ports {res_in_valid[*] res_in_data[*]}]
  set_input_delay {*}$outside -max [expr {$period - $setup_uncertainty - $link_output - $feedthrough_share}] $link_inputs
  set_input_delay {*}$outside -min 0 $link_inputs

  set link_outputs [get_ports {res_out_valid[*] res_out_data[*]}]
  set_output_delay {*}$outside -max $link_output $link_outputs
  set_output_delay {*}$outside -min 0 $link_outputs

  set ready_outputs [get_ports {res_in_ready[*]}]
  set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - $branch_input - $feedthrough_share}] $ready_outputs
  set_output_delay {*}$outside -min 0 $ready_outputs

  # TEST
  set test_inputs [get_ports {scan_en scan_in[*]}]
  set_input_delay {*}$outside -max 450 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs

  set test_outputs [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -max 450 $test_outputs
  set_output_delay {*}$outside -min 0 $test_outputs
}
