source $::env(LAYOUT_HOOKS)
source $::env(FLOW_SCRIPTS)/top_scan_links.tcl

set block [ord::get_db_block]

# SLICE GRID
# Cells can stand only in the band, in the central channel and in the channels
# between rows, and wires cross a slice on M7 alone. Every repeater below
# therefore sits in a channel, one slice height from the next.
set ::row_y {}
set ::channel_y {}
for {set row 0} {$row < 4} {incr row} {
  set box [[$block findInst u_slice_$row] getBBox]
  lappend ::row_y [ord::dbu_to_microns [$box yMin]]
  lappend ::channel_y [expr {[ord::dbu_to_microns [$box yMin]] - $::env(TOP_CHANNEL) / 2}]
}
set west [[$block findInst u_slice_0] getBBox]
set east [[$block findInst u_slice_4] getBBox]
set ::middle_x [ord::dbu_to_microns [expr {([$west xMax] + [$east xMin]) / 2}]]
set ::band_y [expr {[lindex $::row_y 0] / 2}]
set ::longest_leg 150.0

set ::port_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 0.54}]

proc is_port {pin} {
  expr {[get_ports -quiet [get_full_name $pin]] ne ""}
}

proc pin_x {pin} {
  if {[is_port $pin]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Global placement buffers long nets as it goes. Those buffers are taken out
# again, so that the chains and trunks below start from the bare net of the
# port, register or gate that drives them.
proc is_repeater {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getBTermCount] > 0} {
      return 1
    }
  }
  return 0
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc root_net {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set before [input_net $inst]
    if {![is_repeater $inst] || $before eq "NULL"} {
      return $net
    }
    set net $before
  }
}

proc flatten {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater $inst] || [drives_port $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    incr removed [flatten $output]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# Legs run over the slices on M7 and along the channels on M6, so the nets
# behind the repeaters are given those layers, which the estimates follow too.
# Repairs would cut a leg for its length and drop the pieces over a slice, so
# these nets are kept from them.
proc keep_to_upper_layers {insts} {
  foreach inst $insts {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    route_on_layers [get_full_name $net] M6-M7
    set_dont_touch $net
  }
}

# Inserts a chain of buffers before the loads, one at each point, the first
# point next to the loads, each new buffer driving the one before it. The
# buffers are kept from later repairs only once the chain is complete, since
# none can be inserted before one that is kept.
proc repeat {loads points cell name} {
  set insts {}
  foreach point $points {
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location $point \
      -buffer_name ${name}_[llength $insts] -net_name ${name}_[llength $insts]]
    lappend insts $inst
    set loads [get_pins -of_objects $inst -filter "direction == input"]
  }
  foreach inst $insts {
    set_dont_touch $inst
  }
  keep_to_upper_layers $insts
  llength $insts
}

# Points along the band from one x to another, so that no leg is longer than
# the longest leg.
proc band_points {from to} {
  set legs [expr {int(ceil(abs($to - $from) / $::longest_leg))}]
  set points {}
  for {set leg 1} {$leg < $legs} {incr leg} {
    lappend points [list [expr {$from + ($to - $from) * $leg / $legs}] $::band_y]
  }
  return $points
}

proc driver {pin} {
  set net [get_nets -of_objects $pin]
  foreach other [get_pins -of_objects $net -filter "direction == output"] {
    return $other
  }
  foreach port [get_ports -of_objects $net] {
    return $port
  }
  error "no driver on the net of [get_full_name $pin]"
}

set repeaters 0

# SCAN INPUTS
# Chain 4s+k climbs from its pin to row s mod 4, with a repeater in the band
# and one in every channel on the way.
for {set chain 0} {$chain < 32} {incr chain} {
  set slice [expr {$chain / 4}]
  set row [expr {$slice % 4}]
  set load [get_pins u_slice_$slice/scan_in\[[expr {$chain % 4}]\]]
  flatten [root_net $load]
  set x [pin_x $load]
  set points {}
  for {set channel [expr {$row - 1}]} {$channel >= 1} {incr channel -1} {
    lappend points [list $x [lindex $::channel_y $channel]]
  }
  set source [driver $load]
  set start [pin_x $source]
  if {$row > 0 || abs($x - $start) > $::longest_leg} {
    lappend points [list $x $::band_y]
  }
  lappend points {*}[lreverse [band_points $start $x]]
  # A port that drives the chain itself gets its buffer at the pin.
  if {[is_port $source]} {
    lappend points [list $start $::port_y]
  }
  incr repeaters [repeat $load $points BUFx16f_ASAP7_75t_SL scan_in_${chain}_repeater]
}

# The band's chains start on a flop near the pins, which the repairs may leave
# on the port net itself. Their ports get a buffer at the pin.
set scan_ports [get_ports scan_in*]
for {set chain 32} {$chain < [llength $scan_ports]} {incr chain} {
  set port [get_ports scan_in\[$chain\]]
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list [pin_x $port] $::port_y] \
    -buffer_name scan_in_${chain}_port -net_name scan_in_${chain}_port]
  set_dont_touch $buffer
  incr repeaters
}

# SCAN OUTPUTS
# The same way back, from the test mode gate after the lockup latch to the
# port buffer. These paths are timed in shift alone. The leg from the first
# channel down to the band is 180 um of M6 and M7, which a BUFx4 drove at
# 355 ps of slew in sign-off's extraction, so the repeaters are BUFx12f.
for {set chain 0} {$chain < 32} {incr chain} {
  set slice [expr {$chain / 4}]
  set row [expr {$slice % 4}]
  set gate [get_pins u_slice_${slice}_scan_gate_[expr {$chain % 4}]/Y]
  set x [pin_x $gate]
  flatten [[sta::sta_to_db_pin $gate] getNet]
  set net [get_nets -of_objects $gate]
  set load [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
  if {[llength $load] != 1} {
    error "scan output $chain: expected one load after its gate"
  }
  set points {}
  if {[is_port $load]} {
    lappend points [list [pin_x $load] $::port_y]
  }
  lappend points {*}[band_points [pin_x $load] $x]
  if {$row > 0 || abs($x - [pin_x $load]) > $::longest_leg} {
    lappend points [list $x $::band_y]
  }
  for {set channel 1} {$channel < $row} {incr channel} {
    lappend points [list $x [lindex $::channel_y $channel]]
  }
  incr repeaters [repeat $load $points BUFx12f_ASAP7_75t_R scan_out_${chain}_repeater]
}

# TRUNKS
# The scan enable, test mode and slice reset climb the central channel. The
# trunk buffer of each row drives that row's two slices, its test mode gates
# and the next buffer up. The band's own loads stay on the root net for the
# repair that follows.
proc trunk {net_name loads_of_row cell name} {
  set loads {}
  set insts {}
  for {set row 3} {$row >= 0} {incr row -1} {
    lappend loads {*}[dict get $loads_of_row $row]
    if {$row > 0} {
      set y [lindex $::channel_y $row]
    } else {
      set y $::band_y
    }
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $::middle_x $y] \
      -buffer_name ${name}_$row -net_name ${name}_$row]
    lappend insts $inst
    set loads [get_pins -of_objects $inst -filter "direction == input"]
  }
  foreach inst $insts {
    set_dont_touch $inst
  }
  keep_to_upper_layers $insts
  set ::trunk_first($name) [lindex $insts end]
  puts "trunk $name: [llength $insts] buffers on $net_name"
  llength $insts
}

# Only the slice reset is timed in functional operation, so only its trunk
# takes the fast buffers. The scan inputs take them too, as their functional
# budget reaches row 3 with little to spare.
foreach {port name cell} {scan_en scan_enable_trunk BUFx8_ASAP7_75t_R test_mode test_mode_trunk BUFx8_ASAP7_75t_R
    rst_n slice_reset_trunk BUFx16f_ASAP7_75t_SL} {
  set loads_of_row {}
  for {set row 0} {$row < 4} {incr row} {
    set pins {}
    foreach slice [list $row [expr {$row + 4}]] {
      lappend pins [get_pins u_slice_$slice/$port]
    }
    if {$port eq "test_mode"} {
      foreach slice [list $row [expr {$row + 4}]] {
        foreach lane {0 1 2 3} {
          lappend pins [get_pins u_slice_${slice}_scan_gate_$lane/B]
        }
      }
    }
    dict set loads_of_row $row $pins
  }
  set root [root_net [lindex [dict get $loads_of_row 0] 0]]
  puts "trunk $name: [flatten $root] placement buffers taken out"
  # A port that switches gets its buffer back at the pin, and the trunk starts
  # behind it. Test mode is held in every mode, so its port net is left whole
  # for the repair of held ports below.
  if {[$root getBTermCount] > 0 && $port ne "test_mode"} {
    set term [lindex [$root getBTerms] 0]
    set box [$term getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$root getName] -location [list $x $::port_y] \
      -buffer_name ${name}_port -net_name ${name}_port]
    set root [[sta::sta_to_db_pin [get_pins -of_objects $buffer -filter "direction == output"]] getNet]
  }
  incr repeaters [trunk [$root getName] $loads_of_row $cell $name]
}

puts "test nets: $repeaters buffers"

# HELD PORTS
# Repairs leave the nets of ports under case analysis as they are, so the
# band's test mode loads are buffered here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_held_ports

# The repair hangs the test mode trunk behind its band buffers, whose nets
# also run to the band's clock gates, and such a net's short branches then
# wind along its long one. The trunk's first buffer goes back on the port's
# own net.
set test_mode_net [[$block findBTerm test_mode] getNet]
set trunk_input [sta::sta_to_db_pin [get_pins -of_objects $::trunk_first(test_mode_trunk) -filter "direction == input"]]
if {[$trunk_input getNet] ne $test_mode_net} {
  set trunk_buffer [$trunk_input getInst]
  $trunk_buffer setDoNotTouch 0
  $trunk_input disconnect
  $trunk_input connect $test_mode_net
  $trunk_buffer setDoNotTouch 1
  puts "trunk test_mode_trunk: first buffer back on the port net"
}
