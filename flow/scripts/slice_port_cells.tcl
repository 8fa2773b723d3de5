set block [ord::get_db_block]
set core [$block getCoreArea]
set die_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_y [expr {[$core yMin] + [ord::microns_to_dbu 1.08]}]
set north_y [expr {[$core yMax] - [ord::microns_to_dbu 1.62]}]

proc port_of {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && $net ne "NULL" && [$net getBTermCount] > 0} {
      return [lindex [$net getBTerms] 0]
    }
  }
  return "NULL"
}

proc signal_net {inst input} {
  foreach iterm [$inst getITerms] {
    if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# PORT BUFFERS
# Each port buffer moves to its pin, so that the wire between them is short
# and the rest of the path starts at the edge. Detailed placement then makes
# the rows legal. The south band is a fence, so the buffers of the south pins
# join it.
set band [$block findRegion south_ports]
set at_pins {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [port_of $inst]
  if {$port eq "NULL"} {
    continue
  }
  set pin [$port getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMin] < $die_middle} {
    set y $south_y
    if {[$inst getRegion] eq "NULL"} {
      $band addInst $inst
    }
  } else {
    set y $north_y
  }
  $inst setLocation $x $y
  dict set at_pins $inst 1
}

# FEEDTHROUGH REPEATERS
# The buffer that synthesis left between the two ports of a feedthrough goes
# halfway between the two port buffers.
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $at_pins $inst]} {
    continue
  }
  set input [signal_net $inst 1]
  set output [signal_net $inst 0]
  if {$input eq "NULL" || $output eq "NULL" || [$input getFirstOutput] eq "NULL"} {
    continue
  }
  set before [[$input getFirstOutput] getInst]
  set after "NULL"
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [dict exists $at_pins [$iterm getInst]]} {
      set after [$iterm getInst]
    }
  }
  if {![dict exists $at_pins $before] || $after eq "NULL"} {
    continue
  }
  lassign [$before getLocation] x1 y1
  lassign [$after getLocation] x2 y2
  $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  incr repeaters
}
puts "port cells: [dict size $at_pins] buffers at the pins, $repeaters feedthrough repeaters"
