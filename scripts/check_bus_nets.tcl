source [file join [file dirname [info script]] check_lib.tcl]

check::begin "check_bus_nets [file tail [check::input CHECK_DEF]]"

# Only the checks named in CHECKS are judged, when it is set.
proc judge {name ok detail} {
  if {[check::wanted $name]} {
    check::result $name $ok $detail
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sum of the segments between consecutive points of each path. Vias and
# patches add nothing. A branch or a virtual wire would need the junction
# bookkeeping that a DEF read never produces, so either stops the check.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set points 0
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0])
                                  + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
      incr points
    } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                            $::odb::dbWireDecoder_VWIRE]} {
      error "cannot follow the routing of [check::plain [$net getName]] (opcode $opcode)"
    }
  }
  if {$points < 2} {
    return -1
  }
  return $length
}

check::run {
  set block [check::read_layout [check::input_file CHECK_DEF]]
  set min_length [check::input CHECK_BUS_MIN_UM]
  set ratio_limit [check::input CHECK_BUS_RATIO]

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
  # Every net on a broadcast or result pin of a slice, whatever drives it.
  set bus {}
  foreach inst $slices {
    foreach iterm [$inst getITerms] {
      if {![regexp {^(bc|res)_} [[$iterm getMTerm] getName] -> kind]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set bus [$net getName] [list $net $kind]
      }
    }
  }

  # LENGTH AND DISTANCE
  # Two pins give |dx| + |dy| between their centres. More pins give the
  # half-perimeter of their box, which equals the shortest route for three
  # pins and is a lower bound beyond, so such a net is judged strictly.
  set counts {bc 0 res 0 open 0 judged 0}
  set unrouted {}
  set rows {}
  foreach name [dict keys $bus] {
    lassign [dict get $bus $name] net kind
    dict incr counts $kind
    set xs {}
    set ys {}
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
      lappend pins "[check::plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lassign [centre [$bterm getBBox]] x y
      lappend xs $x
      lappend ys $y
      lappend pins [check::plain [$bterm getName]]
    }
    if {[llength $pins] < 2} {
      dict incr counts open
      continue
    }
    set length [routed_length $net]
    if {$length < 0} {
      lappend unrouted "[check::plain $name] ([join $pins {, }])"
      continue
    }
    set distance [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set ratio [expr {$distance > 0 ? double($length) / $distance : ($length > 0 ? Inf : 1.0)}]
    set length_um [ord::dbu_to_microns $length]
    set judged [expr {$length_um > $min_length}]
    if {$judged} {
      dict incr counts judged
    }
    lappend rows [list $ratio $length_um [ord::dbu_to_microns $distance] $judged [check::plain $name] $pins]
  }
  set rows [lsort -real -decreasing -index 0 $rows]

  set routed [llength $rows]
  set longest 0.0
  foreach row $rows {
    set longest [expr {max($longest, [lindex $row 1])}]
  }
  puts [format "bus nets: %d on the bc_* and res_* pins of %d slices (%d broadcast, %d result)" \
    [dict size $bus] [llength $slices] [dict get $counts bc] [dict get $counts res]]
  puts [format "  %d routed, %d unrouted, %d with one pin only (slice outputs left open, not judged)" \
    $routed [llength $unrouted] [dict get $counts open]]
  puts [format "  %d longer than %s um, longest %.3f um" [dict get $counts judged] $min_length $longest]

  # WORST RATIOS
  set judged_lines {}
  set all_lines {}
  foreach row $rows {
    lassign $row ratio length distance judged name pins
    if {[llength $pins] > 3} {
      set pins [list {*}[lrange $pins 0 2] "[expr {[llength $pins] - 3}] more"]
    }
    set line [format "%-6.3f %8.3f um over %8.3f um  %s (%s)" $ratio $length $distance $name [join $pins {, }]]
    if {$judged} {
      lappend judged_lines $line
    }
    lappend all_lines $line
  }
  if {[llength $judged_lines] > 0} {
    puts "worst ratios over $min_length um:[check::listing $judged_lines 10]"
  } else {
    puts "worst ratios over $min_length um: none, no bus net is that long"
  }
  puts "worst ratios of every routed bus net, judged or not:[check::listing $all_lines 10]"

  # CHECKS
  judge found [expr {$routed + [llength $unrouted] > 0}] \
    "[expr {$routed + [llength $unrouted]}] bus nets with two pins or more"
  judge routed [expr {[llength $unrouted] == 0}] \
    "[llength $unrouted] bus nets without routing[check::listing $unrouted]"
  set over {}
  foreach row $rows {
    lassign $row ratio length distance judged name pins
    if {$judged && $ratio > $ratio_limit} {
      lappend over [format "%s: %.3f um over %.3f um (%.3f)" $name $length $distance $ratio]
    }
  }
  judge detour [expr {[llength $over] == 0}] \
    [format "%d of %d bus nets longer than %s um are over %s times their pin distance%s" \
      [llength $over] [dict get $counts judged] $min_length $ratio_limit [check::listing $over]]
}
