source /opt/signoff/sdc.tcl

set mode func
set flow 1
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
  set flow 0
}

# CLOCKS
# In shift both clock ports carry the scan clock under their own names.
if {$mode eq "shift"} {
  create_clock -name clk -period 5000 [get_ports clk]
  create_clock -name ctl_clk -period 5000 [get_ports ctl_clk]
} else {
  create_clock -name clk -period 813.8 [get_ports clk]
  create_clock -name ctl_clk -period 4069 [get_ports ctl_clk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
if {$mode eq "shift"} {
  # Shift runs with the scan enable and test mode held high.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Test mode is static in functional operation.
  set_case_analysis 0 [get_ports test_mode]
  if {!$flow} {
    # The scan enable is static in both modes: 0 here and 1 in shift, so no
    # mode times its setup. The flow leaves it free, so that hold is repaired
    # on the chains.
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

set main [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# RESETS
# Both resets are asynchronous and enter through their synchronizers, so each
# path from the pin is bounded by one period and has no hold check.
set resets [get_ports {rst_n ctl_rst_n}]
set_max_delay 813.8 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# In shift the reset pins reach the logic behind the synchronizers through
# their bypass, within the bound above. The flow times the functional mode
# alone, where the control side of that logic has the whole control period, so
# the flow bounds it from the synchronizer's output as shift does from the pin.
if {$flow} {
  set control_sync [get_cells -quiet {u_ctl_reset_sync.stage2*}]
  if {[llength $control_sync] > 0} {
    set_max_delay 813.8 -from $control_sync
  }
}

# CLOCK CROSSING
# The register port crosses between the asynchronous clocks by a four-phase
# handshake whose held words are stable when sampled, so each direction is
# bounded by one main clock period and has no hold check.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]

# PORT BUDGETS
# Scan chain 35 holds the flops of the control clock, so its ports count
# against that clock.
set main_scan_inputs [get_ports {scan_en scan_in[*]}]
set main_scan_inputs [lsearch -all -inline -not -exact [lmap port $main_scan_inputs { get_name $port }] {scan_in[35]}]
set main_scan_outputs [lsearch -all -inline -not -exact [lmap port [get_ports {scan_out[*]}] { get_name $port }] {scan_out[35]}]

if {$mode eq "shift"} {
  set shift_inputs [concat [get_ports {dfe_* cand_ready}] [get_ports $main_scan_inputs]]
  set_input_delay {*}$main -max 1000 $shift_inputs
  set_input_delay {*}$main -min 0 $shift_inputs
  set control_inputs [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*] scan_in[35]}]
  set_input_delay {*}$control -max 1000 $control_inputs
  set_input_delay {*}$control -min 0 $control_inputs
  set shift_outputs [concat [get_ports {cand_valid cand_data[*]}] [get_ports $main_scan_outputs]]
  set_output_delay {*}$main -max 1000 $shift_outputs
  set_output_delay {*}$main -min 0 $shift_outputs
  set control_outputs [get_ports {ctl_ack ctl_rdata[*] scan_out[35]}]
  set_output_delay {*}$control -max 1000 $control_outputs
  set_output_delay {*}$control -min 0 $control_outputs
} else {
  # FRONT END
  set front_end [get_ports {dfe_*}]
  set_input_delay {*}$main -max 360 $front_end
  set_input_delay {*}$main -min 0 $front_end

  # CANDIDATES
  set_input_delay {*}$main -max 450 [get_ports cand_ready]
  set_input_delay {*}$main -min 0 [get_ports cand_ready]
  set_output_delay {*}$main -max 450 [get_ports {cand_valid cand_data[*]}]
  set_output_delay {*}$main -min 0 [get_ports {cand_valid cand_data[*]}]
  if {$flow} {
    # Here the reference is the mean of the top's own registers. Flat, it is
    # the mean of all registers, nearly all of them inside the slices, which
    # at FF are clocked 18 ps after the top's and at SS 15 ps before them
    # (flat timing of 33b21f2, late arrivals). These outputs would then lose
    # 18 ps of hold at FF, so the flow pads them as if the reference were
    # 40 ps later. With SRAM clock gates the slices' registers are clocked
    # later still, and a padding of 25 ps left -3.7 ps in flat timing at FF.
    # Sign-off reads this file without the padding.
    set_output_delay {*}$main -min -40 [get_ports {cand_valid cand_data[*]}]
  }

  # REGISTER PORT
  set register_inputs [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
  set_input_delay {*}$control -max 1800 $register_inputs
  set_input_delay {*}$control -min 0 $register_inputs
  set register_outputs [get_ports {ctl_ack ctl_rdata[*]}]
  set_output_delay {*}$control -max 1800 $register_outputs
  set_output_delay {*}$control -min 0 $register_outputs

  # TEST
  # The scan enable is static in both modes of sign-off: shift holds it at 1
  # and this mode at 0 by case analysis, so no mode times its setup. The flow
  # leaves it free so that hold is repaired on the chains, and cuts its setup,
  # since the climb to row 3 and the slice's own enable tree behind its pin do
  # not fit in the functional period.
  if {$flow} {
    set_false_path -setup -from [get_ports scan_en]
  }

  # With the scan enable at 0 the scan inputs reach only the SI pins of
  # unselected scan muxes, a case that the slice's view cannot carry, so its
  # setup arc on scan_in stays. Their setup is cut in this mode and timed at
  # the shift period. Hold stays, since the port is clocked.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_input_delay {*}$main -max 450 [get_ports $main_scan_inputs]
  set_input_delay {*}$main -min 0 [get_ports $main_scan_inputs]
  set_output_delay {*}$main -max 450 [get_ports $main_scan_outputs]
  set_output_delay {*}$main -min 0 [get_ports $main_scan_outputs]
  set_input_delay {*}$control -max 450 [get_ports {scan_in[35]}]
  set_input_delay {*}$control -min 0 [get_ports {scan_in[35]}]
  set_output_delay {*}$control -max 450 [get_ports {scan_out[35]}]
  set_output_delay {*}$control -min 0 [get_ports {scan_out[35]}]
}

# BROADCAST
# Bit 61 is 0 in every broadcast word, so row 0 takes it from a tie. The
# slices' views pass no constant through a feedthrough, which would leave bit
# 61 at rows 1 to 3 with no path at all, so its value is stated at each
# bc_out_data[61] that feeds the row above.
set_case_analysis 0 [get_pins {u_slice_0/bc_out_data[61] u_slice_1/bc_out_data[61] u_slice_2/bc_out_data[61]
  u_slice_4/bc_out_data[61] u_slice_5/bc_out_data[61] u_slice_6/bc_out_data[61]}]
