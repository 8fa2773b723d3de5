set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits $name\[$bit\]
  }
  return $bits
}

# The flow sources this file inside a procedure, so the pitch is global.
set ::pin_pitch 0.768
# A group starts on an M5 track (48 nm pitch from 12 nm), as the pins of the
# slices do. A pin off the tracks breaks the router's on-grid rule.
proc place_group {names start} {
  set length 0.192
  set x [expr {0.012 + round(($start - 0.012) / 0.048) * 0.048}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$length / 2}]] -pin_size [list 0.024 $length]
    set x [expr {$x + $::pin_pitch}]
  }
}

# PIN ORDER
# Every pin is on the south edge. The register port is at the west end, the
# test ports and then the clocks and the front end in the middle between the
# two column roots, and the candidate port at the east end. Buses run LSB
# first. The scan inputs climb to row 3 of both columns within the functional
# input budget, so they start from the middle too.
set register_port [concat ctl_clk ctl_rst_n ctl_req ctl_we [bus ctl_addr 12] [bus ctl_wdata 32] \
  ctl_ack [bus ctl_rdata 32]]
set test [concat scan_en test_mode [bus scan_in 36] [bus scan_out 36]]
set front_end [concat clk rst_n dfe_valid dfe_ssb [bus dfe_ant0_i 12] [bus dfe_ant0_q 12] \
  [bus dfe_ant1_i 12] [bus dfe_ant1_q 12]]
set candidates [concat cand_valid [bus cand_data 64] cand_ready]

set middle_start [expr {($die_width - ([llength $test] + [llength $front_end]) * $::pin_pitch) / 2}]
place_group $register_port 6.0
place_group $test $middle_start
place_group $front_end [expr {$middle_start + [llength $test] * $::pin_pitch}]
place_group $candidates [expr {$die_width - 20.0 - [llength $candidates] * $::pin_pitch}]
