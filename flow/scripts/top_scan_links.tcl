source $::env(FLOW_SCRIPTS)/scan_nets.tcl

set block [ord::get_db_block]
set latch [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set test_mode [[[$block findInst u_slice_0] findITerm test_mode] getNet]

# SLICE CHAINS
# Top chain 4s+k runs through chain k of u_slice_s. A latch that is open while
# the clock is low holds each slice chain's output through the high phase, so
# the next stage cannot take the bit a cycle early. The latch opens on the
# falling edge, so no output budget of the functional mode can hold its path to
# the port. An AND with test mode after it leaves that path no way through in
# functional operation and passes the chain in shift.
for {set slice 0} {$slice < 8} {incr slice} {
  set inst [$block findInst u_slice_$slice]
  set clock_net [[$inst findITerm clk] getNet]
  for {set lane 0} {$lane < 4} {incr lane} {
    set chain [expr {4 * $slice + $lane}]
    rewire [$inst findITerm scan_in\[$lane\]] [port_net scan_in\[$chain\]]

    set output [$inst findITerm scan_out\[$lane\]]
    set slice_net [$output getNet]
    if {$slice_net eq "NULL"} {
      set slice_net [odb::dbNet_create $block u_slice_${slice}_scan_out_$lane]
      $output connect $slice_net
    }
    set lockup [odb::dbInst_create $block $latch u_slice_${slice}_lockup_$lane]
    [$lockup findITerm D] connect $slice_net
    [$lockup findITerm CLK] connect $clock_net
    set held [odb::dbNet_create $block u_slice_${slice}_scan_held_$lane]
    [$lockup findITerm Q] connect $held
    set pin [$output getBBox]
    set x [$pin xMin]
    set y [expr {[$pin yMin] - [ord::microns_to_dbu 2.0]}]
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED

    set and [odb::dbInst_create $block $gate u_slice_${slice}_scan_gate_$lane]
    [$and findITerm A] connect $held
    [$and findITerm B] connect $test_mode
    set gated [odb::dbNet_create $block u_slice_${slice}_scan_gated_$lane]
    [$and findITerm Y] connect $gated
    $and setLocation $x [expr {$y - [ord::microns_to_dbu 1.08]}]
    $and setPlacementStatus PLACED
    drive_port scan_out\[$chain\] $gated

    # Row 0 hands its chains out inside the column root strip, so both cells
    # join it to stay where they stand.
    if {$slice % 4 == 0} {
      set strip [$block findRegion column_root_[expr {$slice / 4}]]
      $strip addInst $lockup
      $strip addInst $and
    }
  }
}
puts "scan: 32 slice chains linked with lockup latches and test mode gates"
