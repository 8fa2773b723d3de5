source $::env(FLOW_SCRIPTS)/scan_nets.tcl
source $::env(LAYOUT_HOOKS)

# The flow sources this file inside a procedure, so the values that the
# procedures below share are global.
global block db die_middle band held input_master repeater_masters output_master
global south_y north_y core_bottom row_height top_row row_segments occupied
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set die_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set south_y [expr {[$core yMin] + 4 * $row_height}]
set north_y [expr {[$core yMax] - 6 * $row_height}]
set band [$block findRegion south_ports]

proc pin_x {port} {
  set box [$port getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc is_south {port} {
  expr {[[$port getBBox] yMin] < $::die_middle}
}

proc signal_iterm {inst input} {
  foreach iterm [$inst getITerms] {
    if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Puts a cell at a point and holds it there through global placement. The
# placer fails on a held cell inside a region, so a cell leaves the port band
# here and joins it again when it is released.
proc hold_at {inst x y} {
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus FIRM
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region removeInst $inst
  }
  lappend ::held $inst
}

proc plain {name} {
  string map {[ _ ] {}} $name
}

proc new_cell {master name} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name of $master"
  }
  return $cell
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

# PORT BUFFERS
# Test mode is held by case analysis, so the buffering command leaves it out.
set held {}
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -buffer_cell $::env(PORT_BUFFER)
set test_net [[$block findBTerm test_mode] getNet]
if {$test_net ne "NULL" && [llength [$test_net getITerms]] > 0} {
  insert_buffer -net [$test_net getName] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name port_buffer_test_mode -net_name port_net_test_mode
}

# FEEDTHROUGHS
# Each feedthrough is rebuilt as a cell at each pin and repeaters at equal
# steps between, on a straight M5 run. Any of them may be an inverter. The
# cells and their nets are kept from later repairs, which would otherwise
# buffer them as ordinary nets.
set input_master [lindex $::env(FEEDTHROUGH_BUFFERS) 0]
set repeater_masters [lrange $::env(FEEDTHROUGH_BUFFERS) 1 end-1]
set output_master [lindex $::env(FEEDTHROUGH_BUFFERS) end]
set inversions [llength [lsearch -all -regexp $::env(FEEDTHROUGH_BUFFERS) {^INV}]]
if {$inversions % 2 != 0} {
  error "feedthrough cells $::env(FEEDTHROUGH_BUFFERS) invert an odd number of times"
}

# The feedthrough gets an input buffer of its own. A port that also feeds a
# register keeps its port buffer for that branch, so that hold can be
# repaired there without touching the feedthrough.
proc input_buffer {port} {
  set cell [new_cell $::input_master feed_in_[plain [$port getName]]]
  [signal_iterm $cell 1] connect [$port getNet]
  [signal_iterm $cell 0] connect [new_net feed_in_net_[plain [$port getName]]]
  return $cell
}

# Cuts the old driver chain off the output port, back to the first net that
# has other loads or a port.
proc free_output {port} {
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $net
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master]} {
    error "feedthrough output [$port getName] is driven by $master"
  }
  set behind [[signal_iterm $inst 1] getNet]
  odb::dbInst_destroy $inst
  remove_dangling $behind
  return $net
}

proc build_feedthrough {from to} {
  set in_port [$::block findBTerm $from]
  set out_port [$::block findBTerm $to]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "feedthrough $from to $to: no such port"
  }
  set out_net [free_output $out_port]
  set cells [list [input_buffer $in_port]]
  set net [[signal_iterm [lindex $cells 0] 0] getNet]
  set nets [list $net]
  set stage 0
  foreach master $::repeater_masters {
    incr stage
    set repeater [new_cell $master feed_mid${stage}_[plain $to]]
    [signal_iterm $repeater 1] connect $net
    set net [new_net feed_mid${stage}_net_[plain $to]]
    [signal_iterm $repeater 0] connect $net
    lappend cells $repeater
    lappend nets $net
  }
  set last [new_cell $::output_master feed_out_[plain $to]]
  [signal_iterm $last 1] connect $net
  [signal_iterm $last 0] connect $out_net
  lappend cells $last
  foreach cell $cells {
    $cell setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return [list $in_port $cells [lmap net $nets { $net getName }]]
}

# FEEDTHROUGH SITES
# Neighbouring lanes are 0.288 um apart, closer than their cells are wide.
# Held at one row and then legalized, the cells were pushed into clumps, and
# the M5 runs of a clump lay on adjacent tracks. Sign-off's extraction puts
# the coupling of a run at its far end, so such a lane read up to 30 ps slower
# than a lane alone. Each cell therefore gets a free site of its own,
# staggered over a few rows, with the pin that meets the long run on the
# lane's track, and stays locked.
set core_bottom [$core yMin]
set top_row [expr {([$core yMax] - $core_bottom) / $row_height - 1}]
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_bottom) / $row_height}]
  dict lappend row_segments $index [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] \
    [[$row getSite] getWidth] [$row getOrient]]
}

proc occupy {index x_min x_max} {
  dict lappend ::occupied $index [list $x_min $x_max]
}

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $core_bottom) / $row_height)}]
  set last [expr {min($top_row, ([$box yMax] - $core_bottom - 1) / $row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    occupy $index [$box xMin] [$box xMax]
  }
}

# The row segment that holds a cell from x_min to x_max, if that stretch of it
# is free.
proc free_segment {index x_min x_max} {
  if {![dict exists $::row_segments $index]} {
    return {}
  }
  foreach segment [dict get $::row_segments $index] {
    lassign $segment row_min row_max
    if {$x_min < $row_min || $x_max > $row_max} {
      continue
    }
    if {[dict exists $::occupied $index]} {
      foreach span [dict get $::occupied $index] {
        if {$x_min < [lindex $span 1] && $x_max > [lindex $span 0]} {
          return {}
        }
      }
    }
    return $segment
  }
  return {}
}

# Offset from a cell's origin to the point that goes on the lane's track: the
# near end of the output for the first cell, which drives the first run, and
# the input for every other cell, which the run before it reaches.
proc track_offset {inst first} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {$first && [$mterm getIoType] eq "OUTPUT"} {
      return [expr {[$box xMin] + 9}] ;# middle of the output's M1 bar
    }
    if {!$first && [$mterm getIoType] eq "INPUT"} {
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  error "[$master getName] has no signal pin to align"
}

# Rows are tried in the given order at the aligned site, then one site to
# either side, and so on. Returns the number of sites the cell is off.
proc place_on_track {inst track rows} {
  set width [[$inst getMaster] getWidth]
  set target [expr {$track - [track_offset $inst [string match feed_in_* [$inst getName]]]}]
  set shifts {0}
  for {set shift 1} {$shift <= 20} {incr shift} {
    lappend shifts $shift -$shift
  }
  foreach shift $shifts {
    foreach index $rows {
      if {![dict exists $::row_segments $index]} {
        continue
      }
      lassign [lindex [dict get $::row_segments $index] 0] - - origin site
      set x [expr {$origin + (round(double($target - $origin) / $site) + $shift) * $site}]
      set segment [free_segment $index $x [expr {$x + $width}]]
      if {$segment eq {}} {
        continue
      }
      $inst setOrient [lindex $segment 4]
      $inst setLocation $x [expr {$::core_bottom + $index * $::row_height}]
      $inst setPlacementStatus LOCKED
      occupy $index $x [expr {$x + $width}]
      return [expr {abs($shift)}]
    }
  }
  error "no free site for [$inst getName] near x [ord::dbu_to_microns $track]"
}

# Row indices by distance from a row, within the core.
proc rows_near {index count} {
  set rows [list $index]
  for {set step 1} {[llength $rows] < $count} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {$candidate >= 0 && $candidate <= $::top_row} {
        lappend rows $candidate
      }
    }
  }
  lrange $rows 0 [expr {$count - 1}]
}

# A cell at a pin takes the rows nearest that edge and the repeaters the rows
# at equal steps between.
proc pin_row {port} {
  expr {[is_south $port] ? 0 : $::top_row}
}

set pairs [list bc_in_valid bc_out_valid]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pairs bc_in_data\[$bit\] bc_out_data\[$bit\]
}
for {set lane 0} {$lane < 3} {incr lane} {
  set next [expr {$lane + 1}]
  lappend pairs res_in_valid\[$lane\] res_out_valid\[$next\]
  lappend pairs res_out_ready\[$next\] res_in_ready\[$lane\]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pairs res_in_data\[[expr {64 * $lane + $bit}]\] res_out_data\[[expr {64 * $next + $bit}]\]
  }
}
set feed_nets {}
set sites {}
foreach {from to} $pairs {
  lassign [build_feedthrough $from $to] in_port cells nets
  lappend feed_nets {*}$nets
  set track [pin_x $in_port]
  set first [pin_row $in_port]
  set last [pin_row [$block findBTerm $to]]
  set steps [expr {[llength $cells] - 1}]
  for {set index 0} {$index <= $steps} {incr index} {
    set row [expr {round($first + double($last - $first) * $index / $steps)}]
    lappend sites [list $track $row [lindex $cells $index]]
  }
}

# West to east, so that each cell meets only those placed before it on its
# left.
set shifted 0
foreach site [lsort -integer -index 0 $sites] {
  lassign $site track row cell
  if {[place_on_track $cell $track [rows_near $row 8]] > 0} {
    incr shifted
  }
}
route_on_layers $feed_nets $::env(FEEDTHROUGH_LAYER)
puts "feedthroughs: [expr {[llength $pairs] / 2}] rebuilt, [llength $sites] cells locked, $shifted of them off their track"

# OTHER PORTS
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] eq "clk"} {
    continue
  }
  if {[$port getIoType] eq "INPUT"} {
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  } else {
    set driver [$net getFirstOutput]
    set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
  }
  set y [expr {[is_south $port] ? $south_y : $north_y}]
  foreach cell $cells {
    if {[is_buffer $cell] && [$cell getPlacementStatus] ni {FIRM LOCKED}} {
      hold_at $cell [pin_x $port] $y
    }
  }
}

# PORT REGISTERS
# The register behind each input of the register branch and the output
# register of the own link stand at their pin, so that the path between them
# is a few microns long.
proc is_flop {inst} {
  regexp {^SDF} [[$inst getMaster] getName]
}

# The register behind an input may sit behind a gate (the reset term of a
# synchronous reset), so the search looks three cells deep and passes by the
# feedthrough repeaters.
proc port_register {port} {
  set net [$port getNet]
  if {[$port getIoType] eq "INPUT"} {
    set nets [list $net]
    for {set depth 0} {$depth < 3} {incr depth} {
      set flops {}
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [string match feed_* [$inst getName]]} {
            continue
          }
          if {[is_flop $inst]} {
            lappend flops $inst
          } elseif {[signal_iterm $inst 0] ne "NULL"} {
            lappend next [[signal_iterm $inst 0] getNet]
          }
        }
      }
      if {[llength $flops] > 0} {
        return [expr {[llength $flops] == 1 ? [lindex $flops 0] : "NULL"}]
      }
      set nets $next
    }
    return "NULL"
  }
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    set net [[signal_iterm $inst 1] getNet]
  }
  return "NULL"
}

set register_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^(bc_in_|res_out_ready\[0\]|res_out_valid\[0\]|res_out_data\[([0-9]|[1-5][0-9]|6[0-3])\]$|rst_n|slice_id)} [$port getName]]} {
    lappend register_ports $port
  }
}
set registers 0
foreach port $register_ports {
  set register [port_register $port]
  if {$register eq "NULL"} {
    puts "port cells: no register at [$port getName]"
    continue
  }
  hold_at $register [pin_x $port] [expr {$south_y + 4 * $row_height}]
  incr registers
}
puts "port cells: [llength $held] cells held at the pins, $registers of them registers"

# SUPPLIES
global_connect
