source $::env(FLOW_SCRIPTS)/scan_nets.tcl
source $::env(LAYOUT_HOOKS)

# The flow sources this file inside a procedure, so the values that the
# procedures below share are global.
global block db die_middle band held input_master repeater_masters output_master
global south_y north_y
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

  # The cells stand at equal steps on the line from pin to pin.
  set x_in [pin_x $in_port]
  set x_out [pin_x $out_port]
  set y_in [expr {[is_south $in_port] ? $::south_y : $::north_y}]
  set y_out [expr {[is_south $out_port] ? $::south_y : $::north_y}]
  set steps [expr {[llength $cells] - 1}]
  for {set index 0} {$index <= $steps} {incr index} {
    set x [expr {$x_in + ($x_out - $x_in) * $index / $steps}]
    set y [expr {$y_in + ($y_out - $y_in) * $index / $steps}]
    hold_at [lindex $cells $index] $x $y
    [lindex $cells $index] setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return [lmap net $nets { $net getName }]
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
foreach {from to} $pairs {
  lappend feed_nets {*}[build_feedthrough $from $to]
}
route_on_layers $feed_nets $::env(FEEDTHROUGH_LAYER)
puts "feedthroughs: [expr {[llength $pairs] / 2}] rebuilt"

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
    if {[is_buffer $cell] && [$cell getPlacementStatus] ne "FIRM"} {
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
