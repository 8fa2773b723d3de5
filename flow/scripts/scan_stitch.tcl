source $::env(FLOW_SCRIPTS)/scan_nets.tcl

set block [ord::get_db_block]
set band [ord::microns_to_dbu 5.4]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in bands of the given height, bottom to top or top to bottom,
# and turns at the end of each band.
proc serpentine {flops band upward} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# SCAN FLOPS BY CLOCK
# SCAN_CHAINS lists clock:first:count, so that no chain mixes two clocks.
set domains {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}

# CHAINS
# The flops of a clock are shared out west to east in equal counts. Each chain
# climbs the west half of its share and comes down the east half, so that it
# starts and ends near the pins on the south edge.
set open_outputs 0
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock first chains
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }
  set keyed [lmap inst [dict get $domains $clock] { list [lindex [center $inst] 0] $inst }]
  set by_x [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set count [llength $by_x]
  for {set index 0} {$index < $chains} {incr index} {
    set chain [expr {$first + $index}]
    set share [lrange $by_x [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
    set half [expr {[llength $share] / 2}]
    set order [concat \
      [serpentine [lrange $share 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $share $half end] $band 0]]

    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_link_[incr open_outputs]]
        $output connect $previous
      }
    }
    drive_port scan_out\[$chain\] $previous
    puts "scan chain $chain: [llength $order] flops on $clock"
  }
  dict unset domains $clock
}
dict for {clock flops} $domains {
  error "[llength $flops] scan flops on clock '$clock' belong to no chain"
}

# SPARES
# The spare cells come after the chains, so that no chain takes a spare flop.
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
