source [file join [file dirname [info script]] check_lib.tcl]

check::begin "check_bus_nets [file tail [check::input CHECK_DEF]]"

# Only the checks named in CHECKS are judged, when it is set.
proc judge {name ok detail} {
  if {[check::wanted $name]} {
    check::result $name $ok $detail
  }
}

proc plural {count word} {
  expr {$count == 1 ? $word : "${word}s"}
}

# PINS
# A pin is a pair of kind (iterm or bterm) and object.
proc pin_name {pin} {
  lassign $pin kind object
  if {$kind eq "bterm"} {
    return [check::plain [$object getName]]
  }
  return "[check::plain [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

proc pin_centre {pin} {
  set box [[lindex $pin 1] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Shapes on routing layers only, as layer and box.
proc pin_shapes {pin} {
  lassign $pin kind object
  set shapes {}
  if {$kind eq "bterm"} {
    foreach bpin [$object getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  } else {
    foreach shape [$object getGeometries] {
      lassign $shape layer box
      if {[$layer getType] eq "ROUTING"} {
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc is_signal {mterm} {
  expr {[$mterm getSigType] ni {POWER GROUND}}
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[is_signal [$iterm getMTerm]] && [$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list bterm $bterm]
    }
  }
  return $drivers
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[is_signal [$iterm getMTerm]] && [$iterm getIoType] eq "INPUT"} {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list bterm $bterm]
    }
  }
  return $loads
}

# REPEATERS
# A repeater has one data input and one output. A clock pin is not a data
# input, so the lockup latches pass the scan chains on, and registers are
# kept out by name because their clock pin would let them in too.
proc repeater_pins {master} {
  global repeaters
  set name [$master getName]
  if {![info exists repeaters($name)]} {
    set inputs {}
    set clocks {}
    set outputs {}
    set others {}
    foreach mterm [$master getMTerms] {
      if {![is_signal $mterm]} {
        continue
      }
      set direction [$mterm getIoType]
      if {$direction eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
        lappend clocks [$mterm getName]
      } elseif {$direction eq "INPUT"} {
        lappend inputs [$mterm getName]
      } elseif {$direction eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      } else {
        lappend others [$mterm getName]
      }
    }
    if {[$master getType] ne "CORE" || [check::is_flop $master] || [llength $outputs] != 1
        || [llength $others] > 0} {
      set repeaters($name) {}
    } elseif {[llength $inputs] == 1} {
      set repeaters($name) [list [lindex $inputs 0] [lindex $outputs 0]]
    } elseif {[llength $inputs] == 0 && [llength $clocks] == 1} {
      set repeaters($name) [list [lindex $clocks 0] [lindex $outputs 0]]
    } else {
      set repeaters($name) {}
    }
  }
  return $repeaters($name)
}

# SELECTION
# From a slice pin away from the slice: back to the driver of an input,
# forward to every load of an output, on through repeaters.
proc collect {net direction kind} {
  global bus_kind
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[info exists bus_kind($name)]} {
      continue
    }
    set bus_kind($name) $kind
    set ends [expr {$direction eq "back" ? [net_driver $net] : [net_loads $net]}]
    foreach end $ends {
      lassign $end type iterm
      if {$type ne "iterm"} {
        continue
      }
      set inst [$iterm getInst]
      lassign [repeater_pins [$inst getMaster]] input output
      if {$input eq ""} {
        continue
      }
      if {$direction eq "back"} {
        set next [[$inst findITerm $input] getNet]
      } elseif {[[$iterm getMTerm] getName] eq $input} {
        set next [[$inst findITerm $output] getNet]
      } else {
        continue
      }
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
}

# ROUTED WIRE AS A GRAPH
# Nodes are layer and point. Every wire segment is split at each point of its
# own layer that lies on it, because a path may start in the middle of an
# earlier segment. Layers join only at vias. Each pin joins the nodes inside
# its shapes at no length, so a wire may pass through a pin's own metal.
proc decode_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "no wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set layer ""
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $::odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {} && $point ne $previous} {
        lassign $previous x1 y1
        lassign $point x2 y2
        if {$x1 != $x2 && $y1 != $y2} {
          error "diagonal segment on $layer at ($x1 $y1) ($x2 $y2)"
        }
        lappend segments [list $layer $x1 $y1 $x2 $y2]
      }
      set previous $point
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$previous eq {} || $layer ni [list $bottom $top]} {
        error "via [$via getName] at no point of $layer"
      }
      lappend vias [list {*}$previous $bottom $top]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } elseif {$opcode != $::odb::dbWireDecoder_RECT && $opcode != $::odb::dbWireDecoder_RULE} {
      # The DEF reader writes no junction, short or virtual wire, so one stops the check.
      error "wire opcode $opcode"
    }
  }
  if {[llength $segments] == 0 && [llength $vias] == 0} {
    error "no wire"
  }
  list $segments $vias
}

proc add_edge {from to weight} {
  upvar edges edges
  dict lappend edges $from [list $to $weight]
  dict lappend edges $to [list $from $weight]
}

# Returns the adjacency, the length of metal (overlaps counted once) and the
# nodes of each layer.
proc net_graph {net} {
  lassign [decode_wire $net] segments vias

  # points of each line of each layer
  set rows {}
  set columns {}
  set nodes {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    foreach {x y} [list $x1 $y1 $x2 $y2] {
      dict set nodes "$layer $x $y" 1
    }
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict set nodes "$bottom $x $y" 1
    dict set nodes "$top $x $y" 1
  }
  foreach node [dict keys $nodes] {
    lassign $node layer x y
    dict lappend rows "$layer $y" $x
    dict lappend columns "$layer $x" $y
  }

  # segments split at every point on them
  set edges {}
  set pieces {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    if {$y1 == $y2} {
      set low [expr {min($x1, $x2)}]
      set high [expr {max($x1, $x2)}]
      set stops {}
      foreach x [dict get $rows "$layer $y1"] {
        if {$x >= $low && $x <= $high} {
          lappend stops $x
        }
      }
      set last ""
      foreach x [lsort -integer -unique $stops] {
        if {$last ne ""} {
          dict set pieces [list "$layer $last $y1" "$layer $x $y1"] [expr {$x - $last}]
        }
        set last $x
      }
    } else {
      set low [expr {min($y1, $y2)}]
      set high [expr {max($y1, $y2)}]
      set stops {}
      foreach y [dict get $columns "$layer $x1"] {
        if {$y >= $low && $y <= $high} {
          lappend stops $y
        }
      }
      set last ""
      foreach y [lsort -integer -unique $stops] {
        if {$last ne ""} {
          dict set pieces [list "$layer $x1 $last" "$layer $x1 $y"] [expr {$y - $last}]
        }
        set last $y
      }
    }
  }
  set metal 0
  dict for {piece weight} $pieces {
    add_edge {*}$piece $weight
    incr metal $weight
  }
  foreach via $vias {
    lassign $via x y bottom top
    add_edge "$bottom $x $y" "$top $x $y" 0
  }

  set by_layer {}
  foreach node [dict keys $nodes] {
    dict lappend by_layer [lindex $node 0] $node
  }
  list $edges $metal $by_layer $pieces
}

# Wire nodes on or inside a pin's shapes, each on the shape's own layer.
proc pin_nodes {by_layer pin} {
  set found {}
  foreach shape [pin_shapes $pin] {
    lassign $shape layer x1 y1 x2 y2
    if {![dict exists $by_layer $layer]} {
      continue
    }
    foreach node [dict get $by_layer $layer] {
      lassign $node - x y
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend found $node
      }
    }
  }
  lsort -unique $found
}

# Shortest wire from the driver to every node, and the edge each node was
# reached by. The wire is nearly a tree, so a queue that revisits a node only
# when its distance falls settles quickly.
proc shortest {edges source} {
  set distance [dict create $source 0]
  set through [dict create $source {}]
  set queue [list $source]
  while {[llength $queue] > 0} {
    set next_queue {}
    foreach node $queue {
      set base [dict get $distance $node]
      foreach edge [dict get $edges $node] {
        lassign $edge other weight
        set value [expr {$base + $weight}]
        if {![dict exists $distance $other] || $value < [dict get $distance $other]} {
          dict set distance $other $value
          dict set through $other $node
          lappend next_queue $other
        }
      }
    }
    set queue $next_queue
  }
  list $distance $through
}

# Measures every connection of a net from its driver. Returns the metal
# length, one row per load and the problems found.
proc measure_net {net} {
  set drivers [net_driver $net]
  set loads [net_loads $net]
  if {[llength $drivers] != 1} {
    return [list 0 {} {} [list "[llength $drivers] drivers"]]
  }
  set driver [lindex $drivers 0]
  if {[catch {net_graph $net} graph]} {
    return [list 0 {} {} [list $graph]]
  }
  lassign $graph edges metal by_layer pieces

  # pins as nodes of their own
  set pins [list $driver {*}$loads]
  set problems {}
  set unreached {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set inside [pin_nodes $by_layer [lindex $pins $index]]
    if {[llength $inside] == 0} {
      lappend unreached $index
    }
    foreach node $inside {
      add_edge "pin $index" $node 0
    }
  }
  if {0 in $unreached} {
    return [list $metal {} {} [list "no wire at driver [pin_name $driver]"]]
  }

  lassign [shortest $edges "pin 0"] distance through
  lassign [pin_centre $driver] x0 y0
  set rows {}
  set used {}
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set load [lindex $pins $index]
    if {$index in $unreached} {
      lappend problems "no wire at [pin_name $load]"
      continue
    }
    if {![dict exists $distance "pin $index"]} {
      lappend problems "wire at [pin_name $load] not joined to the driver"
      continue
    }
    lassign [pin_centre $load] x y
    set span [expr {abs($x - $x0) + abs($y - $y0)}]
    lappend rows [list [dict get $distance "pin $index"] $span [pin_name $driver] [pin_name $load]]
    set node "pin $index"
    while {[dict get $through $node] ne {}} {
      set previous [dict get $through $node]
      dict set used [lsort [list $previous $node]] 1
      set node $previous
    }
  }

  # wire that lies on no driver-to-load path
  set floating 0
  set spare 0
  dict for {piece weight} $pieces {
    if {[dict exists $used [lsort $piece]]} {
      continue
    }
    if {![dict exists $distance [lindex $piece 0]]} {
      incr floating $weight
    } else {
      incr spare $weight
    }
  }
  if {$floating > 0} {
    lappend problems "[check::um $floating] um of wire not joined to the driver"
  }
  list $metal $rows $spare $problems
}

check::run {
  set block [check::read_layout [check::input_file CHECK_DEF]]
  set min_length [check::input CHECK_BUS_MIN_UM]
  set ratio_limit [check::input CHECK_BUS_RATIO]
  set reading [check::input CHECK_BUS_READING]
  if {$reading ni {net path}} {
    error "CHECK_BUS_READING is $reading, not net or path"
  }
  set min_dbu [ord::microns_to_dbu $min_length]

  # SLICE INSTANCES
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "srch_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] == 0} {
    error "no instance of srch_slice in [check::input CHECK_DEF]"
  }

  # BUS NETS
  set kinds {broadcast result reset scan clock}
  foreach inst $slices {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      switch -regexp -- $pin {
        {^bc_} {set kind broadcast}
        {^res_} {set kind result}
        {^rst_n$} {set kind reset}
        {^(scan_en|test_mode|scan_in|scan_out)} {set kind scan}
        {^clk$} {set kind clock}
        default {continue}
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      collect $net [expr {[$iterm getIoType] eq "OUTPUT" ? "forward" : "back"}] $kind
    }
  }

  # The scan input and output trunks from the top's ports, which reach the
  # slices' chains through the test mode gates.
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      collect $net [expr {[$bterm getIoType] eq "OUTPUT" ? "back" : "forward"}] scan
    }
  }

  # MEASURE
  # Reading net judges every connection of a net with more metal than the
  # minimum, reading path every connection whose own path is longer.
  foreach kind $kinds {
    dict set counts $kind {nets 0 open 0 connections 0 net 0 path 0}
  }
  set rows {net {} path {}}
  set problems {}
  set longest_spare {0 ""}
  foreach name [lsort [array names bus_kind]] {
    set kind $bus_kind($name)
    set net [$block findNet $name]
    dict update counts $kind entry {
      dict incr entry nets
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      dict update counts $kind entry {
        dict incr entry open
      }
      continue
    }
    dict update counts $kind entry {
      dict incr entry connections [llength [net_loads $net]]
    }
    lassign [measure_net $net] metal connections spare found
    foreach problem $found {
      lappend problems "[check::plain $name]: $problem"
    }
    if {$spare ne "" && $spare > [lindex $longest_spare 0]} {
      set longest_spare [list $spare [check::plain $name]]
    }
    foreach connection $connections {
      lassign $connection length span driver load
      set ratio [expr {$span > 0 ? double($length) / $span : ($length > 0 ? Inf : 1.0)}]
      set row [list $ratio $length $span [check::plain $name] $driver $load]
      dict update counts $kind entry {
        if {$metal > $min_dbu} {
          dict incr entry net
        }
        if {$length > $min_dbu} {
          dict incr entry path
        }
      }
      if {$metal > $min_dbu} {
        dict lappend rows net $row
      }
      if {$length > $min_dbu} {
        dict lappend rows path $row
      }
    }
  }

  # REPORT
  set nets [array size bus_kind]
  puts "bus nets: $nets from [llength $slices] slices, connections judged over $min_length um by net or by path"
  puts [format "  %-10s %6s %5s %11s %7s %7s" bus nets open connections net path]
  foreach kind $kinds {
    set entry [dict get $counts $kind]
    puts [format "  %-10s %6d %5d %11d %7d %7d" $kind {*}[dict values $entry]]
  }
  if {[lindex $longest_spare 1] ne ""} {
    puts "  most wire off the pin paths: [check::um [lindex $longest_spare 0]] um on [lindex $longest_spare 1]"
  }
  set worst {}
  foreach which {net path} {
    set sorted [lsort -real -decreasing -index 0 [dict get $rows $which]]
    dict set rows $which $sorted
    set lines {}
    foreach row [lrange $sorted 0 9] {
      lassign $row ratio length span net driver load
      lappend lines [format "%.3f %9s um over %9s um  %s" $ratio [check::um $length] [check::um $span] $net]
      lappend lines "      $driver to $load"
    }
    set label [expr {$which eq "net" ? "nets" : "paths"}]
    if {[llength $sorted] == 0} {
      puts "worst ratios, $label over $min_length um: none judged"
      dict set worst $which "none judged"
    } else {
      puts "worst ratios, $label over $min_length um ([llength $sorted] judged):[check::listing $lines 20]"
      lassign [lindex $sorted 0] ratio - - net
      dict set worst $which [format "worst %.3f (%s)" $ratio $net]
    }
  }

  # CHECKS
  set missing {}
  foreach kind $kinds {
    if {[dict get $counts $kind connections] == 0} {
      lappend missing $kind
    }
  }
  judge found [expr {[llength $missing] == 0}] [expr {[llength $missing] == 0
    ? "$nets bus nets, every bus with connections"
    : "no connection of [join $missing {, }] on the slices' pins"}]
  judge routed [expr {[llength $problems] == 0}] [expr {[llength $problems] == 0
    ? "every load of every bus net followed from its driver on the wire"
    : "[llength $problems] [plural [llength $problems] fault] in following the wire[check::listing $problems]"}]
  set over {}
  foreach row [dict get $rows $reading] {
    lassign $row ratio length span net driver load
    if {$ratio > $ratio_limit} {
      lappend over [format "%s to %s: %s um over %s um (%.3f)" $driver $load [check::um $length] \
        [check::um $span] $ratio]
    }
  }
  set judged [llength [dict get $rows $reading]]
  set detail [format "reading %s, %d of %d judged over %s, %s" \
    $reading [llength $over] $judged $ratio_limit [dict get $worst $reading]]
  if {[llength $problems] > 0} {
    append detail ", and [llength $problems] [plural [llength $problems] fault] in following the wire"
  }
  judge detour [expr {[llength $over] == 0 && [llength $problems] == 0}] \
    "$detail[check::listing [concat $over $problems]]"
}
