set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# TRACKS
# Pins sit on M5 tracks, every sixth one, and skip the tracks that the M5
# supply straps take, so that each feedthrough can run straight up on M5.
# The flow sources this file inside a procedure, so shared values are global.
set ::pin_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set ::track_offset 0.012
set ::track_pitch 0.048
set ::slot_tracks 6
set ::strap_pitch $::env(PDN_M5_PITCH)
set ::strap_offset [expr {$core_left + $::env(PDN_M5_OFFSET)}]
set ::strap_span [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)}]
set ::strap_clearance 0.060
set ::track [expr {int(ceil(($core_left + $::env(SLICE_PIN_START) - $::track_offset) / $::track_pitch))}]

proc track_is_free {x} {
  set phase [expr {fmod($x - $::strap_offset + 100 * $::strap_pitch, $::strap_pitch)}]
  expr {$phase > $::strap_span + $::strap_clearance && $phase < $::strap_pitch - $::strap_clearance}
}

proc next_slot {} {
  while {![track_is_free [expr {$::track_offset + $::track * $::track_pitch}]]} {
    incr ::track
  }
  set x [expr {$::track_offset + $::track * $::track_pitch}]
  incr ::track $::slot_tracks
  return $x
}

proc pin_at {name x edge} {
  set length 0.192
  if {$edge eq "south"} {
    set y [expr {$length / 2}]
  } else {
    set y [expr {$::pin_top - $length / 2}]
  }
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $length]
}

# A bus bit takes five slots: the broadcast, then result lanes 0 to 3. North
# lane k stands above south lane k+1, so a link climbs one slot per slice.
proc place_bus_bits {first last} {
  for {set bit $first} {$bit <= $last} {incr bit} {
    set x [next_slot]
    pin_at bc_in_data\[$bit\] $x south
    pin_at bc_out_data\[$bit\] $x north
    for {set lane 0} {$lane < 4} {incr lane} {
      set x [next_slot]
      pin_at res_out_data\[[expr {64 * $lane + $bit}]\] $x south
      if {$lane > 0} {
        pin_at res_in_data\[[expr {64 * ($lane - 1) + $bit}]\] $x north
      }
    }
  }
}

# LOW HALF OF THE BUSES
place_bus_bits 0 31

# CLOCK, RESET AND TEST
foreach name {scan_in[0] scan_in[1] scan_en test_mode slice_id[0] slice_id[1] slice_id[2] rst_n clk
              scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_in[2] scan_in[3]} {
  pin_at $name [next_slot] south
}

# HIGH HALF OF THE BUSES
place_bus_bits 32 63

# VALID AND READY
set x [next_slot]
pin_at bc_in_valid $x south
pin_at bc_out_valid $x north
for {set lane 0} {$lane < 4} {incr lane} {
  set x [next_slot]
  pin_at res_out_valid\[$lane\] $x south
  if {$lane > 0} {
    pin_at res_in_valid\[[expr {$lane - 1}]\] $x north
  }
}
for {set lane 0} {$lane < 4} {incr lane} {
  set x [next_slot]
  pin_at res_out_ready\[$lane\] $x south
  if {$lane > 0} {
    pin_at res_in_ready\[[expr {$lane - 1}]\] $x north
  }
}
