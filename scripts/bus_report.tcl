set step $::env(BUS_STEP)
set data_file $::env(BUS_DATA)

proc plain {name} {
  string map {\\ {}} $name
}

proc save_data {data} {
  set channel [open $::data_file w]
  puts $channel $data
  close $channel
}

proc load_data {path} {
  if {![file isfile $path]} {
    error "$path is missing, so the report cannot be written"
  }
  set channel [open $path r]
  set data [read $channel]
  close $channel
  return $data
}

# Worst of one figure over many measurements, with where it was found.
proc keep_worst {var key value where {sense min}} {
  upvar $var table
  if {![dict exists $table $key]
      || ($sense eq "min" && $value < [lindex [dict get $table $key] 0])
      || ($sense eq "max" && $value > [lindex [dict get $table $key] 0])} {
    dict set table $key [list $value $where]
  }
}

proc pin_name {pin} {
  lassign $pin kind object
  if {$kind eq "bterm"} {
    return [plain [$object getName]]
  }
  return "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

proc pin_net {pin} {
  [lindex $pin 1] getNet
}

# ROUTED NET AS A GRAPH
# Nodes are layer and point, edges the wire segments split at every point
# that lies on them, and the vias between layers at no length.
proc net_graph {net} {
  global graphs
  set name [$net getName]
  if {[dict exists $graphs $name]} {
    return [dict get $graphs $name]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [plain $name] has no routing"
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
    }
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {} && $point ne $previous} {
        lappend segments [list $layer {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend vias [list {*}$previous $bottom $top]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                            $::odb::dbWireDecoder_VWIRE]} {
      error "cannot follow the routing of [plain $name] (opcode $opcode)"
    }
  }

  set points {}
  set lengths {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    dict lappend points $layer [list $x1 $y1] [list $x2 $y2]
    dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict lappend points $bottom [list $x $y]
    dict lappend points $top [list $x $y]
  }
  dict for {layer list} $points {
    dict set points $layer [lsort -unique $list]
  }

  set edges {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set along {}
    foreach point [dict get $points $layer] {
      lassign $point x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
          && ($x == $x1 || $y == $y1)} {
        lappend along [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
      }
    }
    set last {}
    foreach item [lsort -integer -index 0 $along] {
      lassign $item position x y
      if {$last ne {}} {
        lassign $last last_position last_x last_y
        set weight [expr {$position - $last_position}]
        dict lappend edges "$layer $last_x $last_y" [list "$layer $x $y" $weight]
        dict lappend edges "$layer $x $y" [list "$layer $last_x $last_y" $weight]
      }
      set last $item
    }
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict lappend edges "$bottom $x $y" [list "$top $x $y" 0]
    dict lappend edges "$top $x $y" [list "$bottom $x $y" 0]
  }
  set graph [dict create edges $edges lengths $lengths]
  dict set graphs $name $graph
  return $graph
}

proc pin_shape {pin} {
  lassign $pin kind object
  set layers {}
  if {$kind eq "bterm"} {
    foreach bpin [$object getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  } else {
    foreach mpin [[$object getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set box [$object getBBox]
  list [lsort -unique $layers] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nodes that reach a pin, each with its distance outside the pin's box. A pin
# that no wire of its own layer reaches takes the nearest node of any layer.
proc pin_nodes {graph pin} {
  lassign [pin_shape $pin] layers x1 y1 x2 y2
  set best {}
  foreach wanted [list $layers {}] {
    set nodes {}
    foreach node [dict keys [dict get $graph edges]] {
      lassign $node layer x y
      if {$wanted ne {} && $layer ni $wanted} {
        continue
      }
      set gap [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
      lappend nodes [list $node $gap]
    }
    if {[llength $nodes] > 0} {
      set nodes [lsort -integer -index 1 $nodes]
      set inside [lsearch -all -inline -index 1 -integer $nodes 0]
      if {[llength $inside] > 0} {
        return $inside
      }
      return [lrange $nodes 0 0]
    }
  }
  error "net of [pin_name $pin] has no routed node"
}

proc wire_distance {net from to} {
  set graph [net_graph $net]
  set edges [dict get $graph edges]
  set distance {}
  foreach item [pin_nodes $graph $from] {
    lassign $item node gap
    dict set distance $node $gap
  }
  set targets {}
  foreach item [pin_nodes $graph $to] {
    lassign $item node gap
    dict set targets $node $gap
  }
  set frontier $distance
  set done {}
  while {[dict size $frontier] > 0} {
    set node ""
    foreach {candidate value} $frontier {
      if {$node eq "" || $value < $best} {
        set node $candidate
        set best $value
      }
    }
    dict unset frontier $node
    if {[dict exists $targets $node]} {
      return [expr {$best + [dict get $targets $node]}]
    }
    dict set done $node 1
    if {![dict exists $edges $node]} {
      continue
    }
    foreach edge [dict get $edges $node] {
      lassign $edge next weight
      if {[dict exists $done $next]} {
        continue
      }
      set value [expr {$best + $weight}]
      if {![dict exists $distance $next] || $value < [dict get $distance $next]} {
        dict set distance $next $value
        dict set frontier $next $value
      }
    }
  }
  error "no routed path on [plain [$net getName]] from [pin_name $from] to [pin_name $to]"
}

# NETLIST WALK
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  error "net [plain [$net getName]] has no driver"
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list bterm $bterm]
    }
  }
  return $sinks
}

# From a sink back through repeaters to the pin that starts the segment.
proc trace_back {sink} {
  set length 0
  set nets {}
  while {1} {
    set net [pin_net $sink]
    if {$net eq "NULL"} {
      error "[pin_name $sink] is not connected"
    }
    set driver [net_driver $net]
    incr length [wire_distance $net $driver $sink]
    lappend nets [$net getName]
    lassign $driver kind object
    if {$kind eq "iterm" && [is_repeater [$object getInst]]} {
      set sink [list iterm [lindex [signal_iterms [$object getInst] INPUT] 0]]
      continue
    }
    set master ""
    if {$kind eq "iterm"} {
      set master [[[$object getInst] getMaster] getName]
    }
    return [list $length [pin_name $driver] $nets $master]
  }
}

# From a source forward through repeaters, every end with its length.
proc trace_forward {source {length 0} {nets {}}} {
  set net [pin_net $source]
  if {$net eq "NULL"} {
    return {}
  }
  lappend nets [$net getName]
  set ends {}
  foreach sink [net_sinks $net] {
    set total [expr {$length + [wire_distance $net $source $sink]}]
    lassign $sink kind object
    if {$kind eq "iterm" && [is_repeater [$object getInst]]} {
      set output [list iterm [lindex [signal_iterms [$object getInst] OUTPUT] 0]]
      lappend ends {*}[trace_forward $output $total $nets]
    } else {
      set master ""
      if {$kind eq "iterm"} {
        set master [[[$object getInst] getMaster] getName]
      }
      lappend ends [list $total [pin_name $sink] $nets $master]
    }
  }
  return $ends
}


proc is_flop {master} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master
}

proc lane_of {name} {
  if {![regexp {^res_(?:out|in)_(valid|data|ready)\[(\d+)\]$} $name -> kind index]} {
    return -1
  }
  expr {$kind eq "data" ? $index / 64 : $index}
}

# Pins of a slice instance, or of the slice's own ports, whose names match.
proc level_pins {pattern {lanes {}} {slice ""}} {
  set pins {}
  if {$slice eq ""} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[regexp $pattern $name] && ($lanes eq {} || [lane_of $name] in $lanes)} {
        lappend pins [list bterm $bterm]
      }
    }
  } else {
    foreach iterm [[[ord::get_db_block] findInst u_slice_$slice] getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[regexp $pattern $name] && ($lanes eq {} || [lane_of $name] in $lanes)} {
        lappend pins [list iterm $iterm]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no pin matches $pattern $lanes [expr {$slice eq "" ? "" : "on u_slice_$slice"}]"
  }
  return $pins
}

proc record {segment bus length start end nets} {
  global lengths bus_nets counts
  keep_worst lengths $segment [format %.2f [ord::dbu_to_microns $length]] "$start to $end" max
  dict incr counts $segment
  dict lappend bus_nets $bus {*}$nets
}

# Segments that start at a tie carry no signal and are left out.
proc record_back {segment bus pins} {
  foreach pin $pins {
    lassign [trace_back $pin] length start nets master
    if {![string match TIE* $master]} {
      record $segment $bus $length $start [pin_name $pin] $nets
    }
  }
}

proc record_forward {segment bus pins {ends_on flop}} {
  foreach pin $pins {
    foreach end [trace_forward $pin] {
      lassign $end length name nets master
      if {$ends_on eq "flop" ? [is_flop $master] : $master eq ""} {
        record $segment $bus $length [pin_name $pin] $name $nets
      }
    }
  }
}

# LAYOUT
if {$step eq "layout"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(BUS_DEF)
  set level $::env(BUS_LEVEL)
  set graphs {}
  set lengths {}
  set counts {}
  set bus_nets {}

  if {$level eq "top"} {
    for {set slice 0} {$slice < 8} {incr slice} {
      set row [expr {$slice % 4}]

      # BROADCAST
      set inputs [level_pins {^bc_in_} {} $slice]
      record_back [expr {$row == 0 ? "bc_band" : "bc_hop"}] broadcast $inputs

      # RESULT LINKS
      if {$row < 3} {
        record_back res_hop result [level_pins {^res_in_(valid|data)} {} $slice]
      }
      if {$row == 0} {
        record_forward res_receive result [level_pins {^res_out_(valid|data)} {} $slice]
      }
      set readies [level_pins {^res_out_ready} {} $slice]
      record_back [expr {$row == 0 ? "ready_band" : "ready_hop"}] result $readies

      # RESET, SCAN AND CLOCK
      record_back reset_band reset [level_pins {^rst_n$} {} $slice]
      record_back scan_band scan [level_pins {^(scan_in|scan_en|test_mode)} {} $slice]
      record_forward scan_out scan [level_pins {^scan_out} {} $slice]
      record_back clock_band clock [level_pins {^clk$} {} $slice]
    }
  } else {
    record_back bc_through broadcast [level_pins {^bc_out_}]
    record_forward bc_capture broadcast [level_pins {^bc_in_}]
    record_back res_output result [level_pins {^res_out_(valid|data)} 0]
    record_back res_through result [level_pins {^res_out_(valid|data)} {1 2 3}]
    record_back ready_through result [level_pins {^res_in_ready}]
    record_forward ready_capture result [level_pins {^res_out_ready} 0]
    record_forward reset_capture reset [level_pins {^rst_n$}]
  }

  # LAYERS
  set layers {}
  dict for {bus nets} $bus_nets {
    foreach name [lsort -unique $nets] {
      set net [[ord::get_db_block] findNet $name]
      dict for {layer length} [dict get [net_graph $net] lengths] {
        dict incr layers [list $bus $layer] $length
      }
    }
  }
  set layers_um {}
  dict for {key length} $layers {
    dict set layers_um {*}$key [format %.2f [ord::dbu_to_microns $length]]
  }

  save_data [dict create level $level def $::env(BUS_DEF) lengths $lengths counts $counts layers $layers_um]
  puts "bus report: layout of $level, [dict size $lengths] segments, [dict size $layers_um] buses, $data_file"
  foreach segment [dict keys $lengths] {
    puts [format "  %-14s %5d traced, longest %s um (%s)" $segment [dict get $counts $segment] \
      {*}[dict get $lengths $segment]]
  }
}

# TIMING
# Flat timing of both levels in mode func, read as scripts/flat_timing.tcl
# reads them, measured segment by segment.
if {$step eq "timing"} {
  set corner $::env(FLAT_CORNER)
  foreach lib $::env(FLAT_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design srch_top

  read_spef $::env(FLAT_TOP_SPEF)
  for {set slice 0} {$slice < 8} {incr slice} {
    read_spef -path u_slice_$slice $::env(FLAT_SLICE_SPEF)
  }

  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams

  set kind [expr {$corner eq "slow" ? "max" : "min"}]
  set slacks {}
  set delays {}
  set counts {}

  proc lane_pins {slice side lanes} {
    set pins {}
    foreach lane $lanes {
      lappend pins {*}[get_pins u_slice_$slice/res_${side}_valid\[$lane\]]
      for {set bit 0} {$bit < 64} {incr bit} {
        lappend pins {*}[get_pins u_slice_$slice/res_${side}_data\[[expr {64 * $lane + $bit}]\]]
      }
    }
    return $pins
  }

  proc ready_pins {slice side indices} {
    set pins {}
    foreach index $indices {
      lappend pins {*}[get_pins u_slice_$slice/res_${side}_ready\[$index\]]
    }
    return $pins
  }

  proc inside {name slice} {
    string match "u_slice_$slice/*" $name
  }

  proc clock_arrival {pin} {
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    get_property [get_pins $inst/CLK] arrival_${::kind}_rise
  }

  # A hierarchical pin has no arrival of its own, so a segment that starts or
  # ends at a slice pin is cut at the cell pin beside it: a slice's segment
  # runs from its first cell pin to its last, and the wire across the pin
  # (the hop, or the band's wire to row 0) belongs to the segment outside.
  proc measure {segments spec args} {
    global slacks delays counts kind
    set ends [find_timing_paths {*}$args -path_delay $kind -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    lassign $spec how from to
    foreach end $ends {
      set points {}
      foreach point [get_property $end points] {
        lappend points [list [get_full_name [$point pin]] [expr {[$point arrival] * 1e12}]]
      }
      set first -1
      set last -1
      set index 0
      foreach point $points {
        if {[inside [lindex $point 0] $from]} {
          if {$first < 0} {
            set first $index
          }
          set last $index
        }
        incr index
      }
      set start_name [lindex $points 0 0]
      set end_name [lindex $points end 0]
      set setup [expr {$kind eq "max" ? [$end margin] * 1e12 : 0.0}]
      switch $how {
        launch {
          if {[string match u_slice_* $start_name] || $first < 0} {
            continue
          }
          set delay [expr {[lindex $points $first 1] - [clock_arrival $start_name]}]
        }
        output {
          if {![inside $start_name $from] || $last < 0 || $last == [llength $points] - 1} {
            continue
          }
          set delay [expr {[lindex $points $last 1] - [clock_arrival $start_name]}]
        }
        within {
          if {$first < 0 || $first == 0 || $last == [llength $points] - 1} {
            continue
          }
          set delay [expr {[lindex $points $last 1] - [lindex $points $first 1]}]
        }
        hop {
          set next -1
          set index 0
          foreach point $points {
            if {$index > $last && [inside [lindex $point 0] $to]} {
              set next $index
              break
            }
            incr index
          }
          if {$last < 0 || $next != $last + 1} {
            continue
          }
          set delay [expr {[lindex $points $next 1] - [lindex $points $last 1]}]
        }
        capture {
          if {![inside $end_name $from] || $first <= 0} {
            continue
          }
          set delay [expr {[lindex $points end 1] - [lindex $points $first 1] + $setup}]
        }
        receive {
          if {[string match u_slice_* $end_name] || $last < 0} {
            continue
          }
          set delay [expr {[lindex $points end 1] - [lindex $points $last 1] + $setup}]
        }
      }
      set slack [expr {[$end slack] * 1e12}]
      foreach segment $segments {
        keep_worst slacks $segment [format %.1f $slack] u_slice_$from min
        keep_worst delays $segment [format %.1f $delay] u_slice_$from [expr {$kind eq "max" ? "max" : "min"}]
        dict incr counts $segment
      }
    }
  }

  for {set slice 0} {$slice < 8} {incr slice} {
    set row [expr {$slice % 4}]
    set bc_in [get_pins u_slice_$slice/bc_in_*]
    set bc_out [get_pins u_slice_$slice/bc_out_*]

    # BROADCAST
    if {$row == 0} {
      measure bc_band [list launch $slice] -through $bc_in
    }
    if {$row < 3} {
      measure bc_through [list within $slice] -through $bc_in -through $bc_out
      measure bc_hop [list hop $slice [expr {$slice + 1}]] -through $bc_out
    }
    measure [expr {$row == 3 ? {bc_capture bc_capture_row3} : {bc_capture}}] [list capture $slice] -through $bc_in

    # RESULT LINKS
    measure res_output [list output $slice] -through [lane_pins $slice out 0]
    if {$row < 3} {
      measure res_through [list within $slice] -through [lane_pins $slice in {0 1 2}] \
        -through [lane_pins $slice out {1 2 3}]
    }
    if {$row > 0} {
      measure res_hop [list hop $slice [expr {$slice - 1}]] -through [lane_pins $slice out {0 1 2}]
    }
    if {$row == 0} {
      measure res_receive [list receive $slice] -through [lane_pins $slice out {0 1 2 3}]
    }

    # READY
    if {$row == 0} {
      measure ready_band [list launch $slice] -through [ready_pins $slice out {0 1 2 3}]
    }
    if {$row < 3} {
      measure ready_through [list within $slice] -through [ready_pins $slice out {1 2 3}] \
        -through [ready_pins $slice in {0 1 2}]
      measure ready_hop [list hop $slice [expr {$slice + 1}]] -through [ready_pins $slice in {0 1 2}]
    }
    measure ready_capture [list capture $slice] -through [ready_pins $slice out 0]

    # RESET
    measure reset_band [list launch $slice] -through [get_pins u_slice_$slice/rst_n]
    measure reset_capture [list capture $slice] -through [get_pins u_slice_$slice/rst_n]
  }

  with_output_to_variable summary { report_worst_slack -$kind -digits 1 }
  if {![regexp {worst slack \S+ ([-0-9.]+)} $summary -> worst]} {
    error "no worst slack in '[string trim $summary]'"
  }
  save_data [dict create corner $corner kind $kind worst $worst slacks $slacks delays $delays counts $counts]
  puts "bus report: flat timing func $corner, worst slack $worst, $data_file"
  foreach segment [dict keys $slacks] {
    puts [format "  %-16s %5d paths, slack %s (%s), segment delay %s (%s)" $segment [dict get $counts $segment] \
      {*}[dict get $slacks $segment] {*}[dict get $delays $segment]]
  }
}

# FRAGMENTS
if {$step eq "write"} {
  set run $::env(BUS_RUN)
  set commit $::env(BUS_COMMIT)
  set top [load_data $::env(BUS_TOP_LAYOUT)]
  set slice [load_data $::env(BUS_SLICE_LAYOUT)]
  set slow [load_data $::env(BUS_SLOW_TIMING)]
  set fast [load_data $::env(BUS_FAST_TIMING)]
  if {[dict get $slow kind] ne "max" || [dict get $fast kind] ne "min"} {
    error "the slow timing must be setup and the fast timing hold"
  }

  proc timing {data table segment} {
    if {![dict exists $data $table $segment]} {
      error "no $table of $segment at the [dict get $data corner] corner"
    }
    dict get $data $table $segment
  }

  proc table {header rows} {
    set widths {}
    foreach row [concat [list $header] $rows] {
      set index 0
      foreach cell $row {
        set width [string length $cell]
        if {$index >= [llength $widths]} {
          lappend widths $width
        } elseif {$width > [lindex $widths $index]} {
          lset widths $index $width
        }
        incr index
      }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
      if {$row eq {}} {
        lappend lines $rule
        continue
      }
      set cells {}
      foreach cell $row width $widths {
        lappend cells [format "%-*s" $width $cell]
      }
      lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return "[join $lines \n]\n"
  }

  proc literal {between} {
    return "``[string map {" to " "`` to ``"} $between]``"
  }

  proc signed {value} {
    format %+.1f $value
  }

  proc layer_shares {data bus} {
    if {![dict exists $data layers $bus]} {
      error "no wire of bus $bus in the [dict get $data level] data"
    }
    set layers [dict get $data layers $bus]
    set total 0.0
    dict for {layer length} $layers {
      set total [expr {$total + $length}]
    }
    set shares {}
    foreach layer [lsort -dictionary [dict keys $layers]] {
      set share [expr {100.0 * [dict get $layers $layer] / $total}]
      if {$share >= 0.5} {
        lappend shares [format "%s %.0f%%" $layer $share]
      }
    }
    list [format %.0f $total] [join $shares ", "]
  }

  # SEGMENTS
  # key, label, level of its wire, budget in ps (empty where the plan gives none)
  set segments {
    bc_band          "launch register to row 0 ``bc_in``"             top    240
    bc_through       "``bc_in`` to ``bc_out`` in a slice"              slice  95
    bc_hop           "channel hop, ``bc_out`` to ``bc_in``"            top    10
    bc_capture_row3  "row 3 ``bc_in`` to its input register"           slice  150
    res_output       "own output register to ``res_out`` lane 0"       slice  140
    res_through      "``res_in`` lane k to ``res_out`` lane k+1"       slice  95
    res_hop          "channel hop, ``res_out`` to ``res_in``"          top    10
    res_receive      "row 0 ``res_out`` to the receiver in the band"   top    230
    ready_band       "receiver's ``ready`` to row 0 ``res_out_ready``" top    240
    ready_through    "``res_out_ready[k+1]`` to ``res_in_ready[k]``"   slice  95
    ready_hop        "channel hop, ``res_in_ready`` to ``res_out_ready``" top 10
    ready_capture    "``res_out_ready[0]`` to its register"            slice  150
    reset_band       "reset register to each slice's ``rst_n``"        top    {}
    reset_capture    "``rst_n`` to its register"                       slice  150
  }
  set length_of {bc_capture_row3 bc_capture}

  proc timing_row {label budget segment} {
    global slow fast
    lassign [timing $slow delays $segment] delay where
    set setup [lindex [timing $slow slacks $segment] 0]
    set hold [lindex [timing $fast slacks $segment] 0]
    if {$budget eq {}} {
      set budget_text "none"
      set left ""
    } else {
      set budget_text $budget
      set left [signed [expr {$budget - $delay}]]
    }
    list $label $budget_text [format %.1f $delay] $left [signed $setup] [signed $hold] $where
  }

  set source "[file tail [dict get $top def]], [file tail [dict get $slice def]] and flat timing in mode func"
  set caption ".. Generated by make bus-report (scripts/bus_report.tcl) for run $run at commit $commit.\n\n"

  # BUS PLAN
  set text $caption
  append text "Run $run (commit $commit) measured the routed buses in the final layouts of both levels and in\n"
  append text "flat timing of mode func on extracted parasitics, setup at SS and hold at FF. Lengths run pin to pin\n"
  append text "along the routed wire, through every repeater of the segment.\n\n"
  set rows {}
  foreach {bus label plan} {
    broadcast "broadcast" "M5, M7 in the band"
    result    "result links" "M5, lane jogs on M6"
    reset     "slice reset" "M7"
    scan      "scan and test" "M7"
    clock     "clock" "M7, M6"
  } {
    lassign [layer_shares $top $bus] top_total top_shares
    if {[dict exists $slice layers $bus]} {
      lassign [layer_shares $slice $bus] slice_total slice_shares
    } else {
      lassign {"" "not a slice net"} slice_total slice_shares
    }
    lappend rows [list $label $plan $top_total $top_shares $slice_total $slice_shares]
  }
  append text [table {Bus Planned "Top (um)" "Top layers" "Slice (um)" "Slice layers"} $rows]
  append text "\nThe top's figures add up every net of the bus over all eight slices, and the slice's figures the\n"
  append text "bus nets inside one slice.\n\n"

  set rows {}
  foreach {segment label level budget} $segments {
    set key [expr {[dict exists $length_of $segment] ? [dict get $length_of $segment] : $segment}]
    set data [expr {$level eq "top" ? $top : $slice}]
    lassign [dict get $data lengths $key] length where
    lappend rows [list $label $level [format %.1f $length] [dict get $data counts $key] [literal $where]]
  }
  foreach {segment label} {
    scan_band  "test ports to each slice's scan and test inputs"
    scan_out   "slice ``scan_out`` to its lockup latch"
    clock_band "``clk`` to each slice's ``clk`` pin"
  } {
    lassign [dict get $top lengths $segment] length where
    lappend rows [list $label top [format %.1f $length] [dict get $top counts $segment] [literal $where]]
  }
  append text [table {Segment Level "Longest (um)" Traced "Longest between"} $rows]
  append text "\n"

  set rows {}
  foreach {segment label level budget} $segments {
    lappend rows [timing_row $label $budget $segment]
  }
  append text [table {Segment "Budget (ps)" "Delay (ps)" "Left (ps)" "Setup, SS (ps)" "Hold, FF (ps)" "Longest at"} $rows]
  append text "\nDelay is the longest of the segment at SS, with setup where it ends at a register, counted from the\n"
  append text "launching register's clock pin where it starts at one. Left is the budget less that delay. The\n"
  append text "slacks are those of the worst flat path through the segment. A slice pin carries no arrival of its\n"
  append text "own in flat timing, so a slice segment runs from its first cell pin to its last, and the wire across\n"
  append text "the pin counts to the hop or to the band. The scan inputs, ``scan_en`` and ``test_mode`` have no\n"
  append text "setup path in mode func, and the clock is not a data path, so they have lengths only. Flat timing\n"
  append text [format "reads %s ps at SS and %s ps at FF over the whole design.\n" \
    [signed [dict get $slow worst]] [signed [dict get $fast worst]]]
  set plan_text $text

  # SLICE BUDGETS
  set text $caption
  set rows {}
  foreach {segment label budget} {
    bc_capture    "``bc_in_*`` to the first register"              150
    ready_capture "``res_out_ready[0]`` to the first register"     150
    reset_capture "``rst_n`` to the first register"                150
    bc_through    "``bc_in_*`` to ``bc_out_*``"                    95
    res_output    "own output register to ``res_out`` lane 0"      140
    res_through   "``res_in`` lane k to ``res_out`` lane k+1"      95
    ready_through "``res_out_ready[k+1]`` to ``res_in_ready[k]``"  95
  } {
    lappend rows [timing_row $label $budget $segment]
  }
  append text [table {"Port group" "Budget (ps)" "Delay (ps)" "Left (ps)" "Setup, SS (ps)" "Hold, FF (ps)" "Longest at"} $rows]
  append text "\nThe figures are the worst over all eight slices in run $run (commit $commit), flat timing of both\n"
  append text "levels in mode func on extracted parasitics. Delay is the longest of the group at SS, with setup at a\n"
  append text "register and from the clock pin of a launching register, and left is the budget less that delay.\n"
  append text "The slacks are those of the worst flat path through the group. ``slice_id`` is tied and has no path.\n"
  set budget_text $text

  foreach {path text} [list $::env(BUS_PLAN_FRAGMENT) $plan_text $::env(BUS_BUDGET_FRAGMENT) $budget_text \
                         $data_file "$plan_text\n$budget_text"] {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
  }
  puts "bus report: run $run at $commit, $::env(BUS_PLAN_FRAGMENT), $::env(BUS_BUDGET_FRAGMENT), $data_file"
}
