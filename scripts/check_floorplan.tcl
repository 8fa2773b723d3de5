source [file join [file dirname [info script]] check_lib.tcl]

check::begin "check_floorplan [file tail [check::input CHECK_DEF]]"

# A bit's x, from the middle of its pin.
proc pin_x {bterm} {
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc base_name {name} {
  regsub {\[[0-9]+\]$} $name "" base
  return $base
}

proc is_repeater {master} {
  regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

proc is_latch {master} {
  regexp {^(DLL|DHL)} [$master getName]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The side of an SRAM that holds all of its signal pins.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      dict incr sides west
    } elseif {[$pin xMax] == [$box xMax]} {
      dict incr sides east
    } elseif {[$pin yMin] == [$box yMin]} {
      dict incr sides south
    } elseif {[$pin yMax] == [$box yMax]} {
      dict incr sides north
    } else {
      dict incr sides inside
    }
  }
  if {[dict size $sides] != 1 || [dict exists $sides inside]} {
    error "[check::plain [$inst getName]] has signal pins on $sides, not on one edge"
  }
  lindex [dict keys $sides] 0
}

# The strip of the given depth in front of one side of a box.
proc strip_in_front {box side depth} {
  switch $side {
    west  { list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax] }
    east  { list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax] }
    south { list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin] }
    north { list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}] }
  }
}

proc box_overlaps {corners box} {
  lassign $corners x1 y1 x2 y2
  expr {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2}
}

proc box_inside {corners box} {
  lassign $corners x1 y1 x2 y2
  expr {$x1 >= [$box xMin] && $y1 >= [$box yMin] && $x2 <= [$box xMax] && $y2 <= [$box yMax]}
}

# A gate whose other inputs come from the test ports only, such as one that
# holds a scan output low outside shift.
proc is_test_gate {inst through} {
  set master [$inst getMaster]
  if {[check::is_flop $master] || [is_latch $master] || [$master isBlock]} {
    return 0
  }
  foreach iterm [signal_inputs $inst] {
    if {$iterm ne $through && [driving_port [$iterm getNet]] ni {scan_en test_mode}} {
      return 0
    }
  }
  return 1
}

# Follows a net through repeaters and test gates to the next element of a
# scan chain: the scan input of a flop, the data input of a lockup latch, a
# block's scan input or a scan output port.
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          lappend found [list block $inst $index]
        }
      } elseif {[check::is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_latch $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_repeater $master] || [is_test_gate $inst $iterm]} {
        lappend pending [signal_output $inst]
      }
    }
  }
  return $found
}

# The port that drives a net through repeaters, if any.
proc driving_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
      return ""
    }
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  return ""
}

# A net held low by tie cells alone, with no port and no other driver.
proc tied_low {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set ties 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {![regexp {^TIELO} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr ties
  }
  expr {$ties > 0}
}

# A net that reaches no input and no port beyond the given pin.
proc unloaded {net iterm} {
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach other [$net getITerms] {
    if {$other ne $iterm && ![$other isOutputSignal]} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The Manhattan distance from a point to the nearest of some boxes, and the
# index of that box (-1 for none).
proc nearest_box {x y boxes} {
  set best -1
  set found -1
  set index 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set found $index
    }
    incr index
  }
  list $best $found
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "cannot read layer name '$name'"
  }
  return $number
}

# The [routing] table of the level's limits file.
proc routing_limit {file key} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\[([^]]+)\]\s*$} $line -> section]} {
      continue
    }
    if {$section eq "routing" && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]+)\"" $line -> value]} {
      return $value
    }
  }
  error "$file has no $key under \[routing\]"
}

# Port edges from the port table under a heading of the interface note.
proc interface_sides {file heading} {
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -exact $lines $heading]
  if {$start < 0} {
    error "$file has no section '$heading'"
  }
  set sides {}
  set rules 0
  foreach line [lrange $lines [expr {$start + 2}] end] {
    if {[regexp {^=+(\s+=+)+\s*$} $line]} {
      incr rules
      if {$rules == 3} {
        break
      }
      continue
    }
    # A line that starts with a space carries on the text of the row above.
    if {$rules != 2 || [string trim $line] eq "" || [string match {[ \t]*} $line]} {
      continue
    }
    if {![regexp {^``([a-z_]+)``\s+(in|out)\s+([0-9]+)\s+(south|north|east|west)\s} $line -> port dir width side]} {
      error "$file, section '$heading': cannot read the row '$line'"
    }
    dict set sides $port $side
  }
  if {[dict size $sides] == 0} {
    error "$file, section '$heading': no port table"
  }
  return $sides
}

# The pin order under a heading of the integration note: the sentence that
# gives the count, layer, edge, pitch and size of the pins, and a table with a
# row for each port or bus. Each bit gets its direction and its x in um.
proc pin_table {file heading} {
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -exact $lines $heading]
  if {$start < 0} {
    error "$file has no section '$heading'"
  }

  # Section body
  set body {}
  foreach line [lrange $lines [expr {$start + 2}] end] {
    if {[regexp {^-{3,}\s*$} $line]} {
      set body [lrange $body 0 end-1]
      break
    }
    lappend body $line
  }

  # Rule sentence
  set text [regsub -all {\s+} [join $body " "] " "]
  set rule {All ([0-9]+) pins are on (M[0-9]+) at the (south|north|east|west) edge, ([0-9.]+) um apart within a group, each ([0-9.]+) x ([0-9.]+) um}
  if {![regexp $rule $text -> count layer edge pitch width height]} {
    error "$file, section '$heading': no sentence giving the count, layer, edge, pitch and size of the pins"
  }
  set table [dict create layer $layer edge $edge pitch $pitch width $width height $height groups 0]

  # Rows
  set ports {}
  set rules 0
  foreach line $body {
    if {[regexp {^=+(\s+=+)+\s*$} $line]} {
      incr rules
      if {$rules == 3} {
        break
      }
      continue
    }
    if {$rules != 2 || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^``([a-z][a-z0-9_]*)(?:\[([0-9]+):([0-9]+)\])?``\s+(in|out)\s+([0-9]+\.[0-9]+)(?:\s+([0-9]+\.[0-9]+))?\s*$} \
        $line -> port msb lsb direction first last]} {
      error "$file, section '$heading': cannot read the row '$line'"
    }
    dict incr table groups
    if {$msb eq ""} {
      if {$last ne ""} {
        error "$file, section '$heading': $port is one bit but has a last x"
      }
      dict set ports $port [list $direction $first]
      continue
    }
    set span [expr {$first + ($msb - $lsb) * $pitch}]
    if {$last eq "" || abs($last - $span) > 0.0005} {
      error "$file, section '$heading': $port\[$msb:$lsb\] ends at [format %.3f $span] um, not at '$last'"
    }
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      dict set ports $port\[$bit\] [list $direction [expr {$first + ($bit - $lsb) * $pitch}]]
    }
  }
  if {$rules < 3} {
    error "$file, section '$heading': no complete pin table"
  }
  if {[dict size $ports] != $count} {
    error "$file, section '$heading': the table holds [dict size $ports] pins, the text $count"
  }
  dict set table ports $ports
  return $table
}

# Instance names of the synchronizer wrappers in the RTL.
proc synchronizer_instances {file_list} {
  set names {}
  set channel [open $file_list r]
  set files [split [read $channel] "\n"]
  close $channel
  foreach file $files {
    set file [string trim [regsub {//.*$|#.*$} $file ""]]
    if {$file eq "" || [string match {[-+]*} $file]} {
      continue
    }
    if {![file isfile $file]} {
      error "$file_list names $file, which does not exist"
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline -line {^\s*(?:sync_cell|reset_sync)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
      lappend names $name
    }
  }
  return $names
}

check::run {
  set def [check::input_file CHECK_DEF]
  set block [check::read_layout $def]
  set design [$block getName]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limits [check::input_file CHECK_LIMITS]

  set macros {}
  set srams {}
  set slices {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      lappend cells $inst
      continue
    }
    lappend macros $inst
    if {[string match fakeram* [$master getName]]} {
      lappend srams $inst
    } elseif {[$master getName] eq "srch_slice"} {
      lappend slices $inst
    }
  }

  # UTILIZATION AT THE FLOORPLAN
  # Standard cells of the netlist and macros over the core, before placement
  # adds buffers. Taps are not counted.
  if {[info exists ::env(CHECK_UTILIZATION)] && [check::wanted utilization]} {
    set target [check::input CHECK_UTILIZATION]
    set floorplan [check::input_file CHECK_FLOORPLAN_DEF]
    set db [odb::dbDatabase_create]
    odb::read_lef $db [check::input TECH_LEF]
    foreach lef [concat [check::input SC_LEF] [check::input ADDITIONAL_LEFS]] {
      odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $floorplan]
    if {$chip eq "NULL"} {
      error "cannot read $floorplan"
    }
    set floorplan_block [$chip getBlock]
    set area 0.0
    foreach inst [$floorplan_block getInsts] {
      set master [$inst getMaster]
      if {![check::is_physical $master]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set floorplan_core [$floorplan_block getCoreArea]
    set core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy]}]
    set percent [expr {100.0 * $area / $core_area}]
    check::result utilization [expr {abs($percent - $target) <= 1.0}] \
      [format "%.1f%% of a core of %.0f um2 at the floorplan, target %s%% within one point" \
        $percent [expr {$core_area / $dbu / $dbu}] $target]
  }

  # HALOS
  # No standard cell, tap or filler may lie in a macro's halo.
  if {[check::wanted halo]} {
    set halo_x [ord::microns_to_dbu [check::input MACRO_ROWS_HALO_X]]
    set halo_y [ord::microns_to_dbu [check::input MACRO_ROWS_HALO_Y]]
    set intruders {}
    foreach macro $macros {
      set box [$macro getBBox]
      set zone [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
      foreach inst $cells {
        if {[box_overlaps $zone [$inst getBBox]]} {
          lappend intruders "[check::plain [$inst getName]] in the halo of [check::plain [$macro getName]]"
        }
      }
    }
    check::result halo [expr {[llength $macros] > 0 && [llength $intruders] == 0}] \
      "[llength $macros] macros with a halo of [check::input MACRO_ROWS_HALO_X] x [check::input MACRO_ROWS_HALO_Y] um, cells inside: [llength $intruders][check::listing $intruders]"
  }

  # PIN-ACCESS GAPS AND SRAM ORIENTATION
  # The strip in front of each SRAM's pin edge must lie in the core, so that
  # the pins face the logic and not the die edge, and hold no other macro.
  if {[llength $srams] > 0} {
    set gap_um [check::input CHECK_PIN_GAP]
    set gap [ord::microns_to_dbu $gap_um]
    set facing {}
    set blocked {}
    foreach sram $srams {
      set name [check::plain [$sram getName]]
      set side [pin_edge $sram]
      set strip [strip_in_front [$sram getBBox] $side $gap]
      if {![box_inside $strip $core]} {
        lappend facing "$name in [$sram getOrient] has its pins on the $side side, within $gap_um um of the core edge"
      }
      foreach other $macros {
        if {$other ne $sram && [box_overlaps $strip [$other getBBox]]} {
          lappend blocked "[check::plain [$other getName]] lies within $gap_um um of the pins of $name"
        }
      }
    }
    if {[check::wanted orientation]} {
      check::result orientation [expr {[llength $facing] == 0}] \
        "[llength $srams] SRAMs, with pins toward the die edge: [llength $facing][check::listing $facing]"
    }
    if {[check::wanted pin_gap]} {
      check::result pin_gap [expr {[llength $blocked] == 0}] \
        "[llength $srams] SRAMs with a pin-access gap of $gap_um um, macros in a gap: [llength $blocked][check::listing $blocked]"
    }
  }

  # SLICE ARRAY
  # Row r of column c is u_slice_(4c+r), all in R0, row 0 next to the pin edge.
  if {[llength $slices] > 0 && [check::wanted slices]} {
    set channel_um [check::input CHECK_CHANNEL]
    set faults {}
    set columns [lsort -integer -unique [lmap inst $slices { [$inst getBBox] xMin }]]
    set rows [lsort -integer -unique [lmap inst $slices { [$inst getBBox] yMin }]]
    if {[llength $slices] != 8 || [llength $columns] != 2 || [llength $rows] != 4} {
      lappend faults "[llength $slices] slices in [llength $columns] columns and [llength $rows] rows, not 8 in 2 and 4"
    }
    foreach inst $slices {
      set name [$inst getName]
      if {[$inst getOrient] ne "R0"} {
        lappend faults "$name is in [$inst getOrient]"
      }
      set box [$inst getBBox]
      set expected u_slice_[expr {4 * [lsearch $columns [$box xMin]] + [lsearch $rows [$box yMin]]}]
      if {$name ne $expected} {
        lappend faults "$name stands where $expected belongs"
      }
    }
    set first [lindex $slices 0]
    set width [[$first getBBox] getDX]
    set height [[$first getBBox] getDY]
    set channels {}
    for {set index 1} {$index < [llength $columns]} {incr index} {
      lappend channels [expr {[lindex $columns $index] - [lindex $columns $index-1] - $width}]
    }
    for {set index 1} {$index < [llength $rows]} {incr index} {
      lappend channels [expr {[lindex $rows $index] - [lindex $rows $index-1] - $height}]
    }
    set widest [tcl::mathfunc::max 0 {*}$channels]
    if {$widest > [ord::microns_to_dbu $channel_um]} {
      lappend faults "a channel of [check::um $widest] um"
    }
    check::result slices [expr {[llength $faults] == 0}] \
      "[llength $slices] slices, channels of [join [lmap channel $channels {check::um $channel}] {, }] um, at most $channel_um um[check::listing $faults]"
  }

  # PIN SIDES
  if {[check::wanted pins]} {
    set faults {}
    set signals {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set signals [$bterm getName] $bterm
      }
    }
    if {[info exists ::env(CHECK_INTERFACE)]} {
      set sides [interface_sides [check::input_file CHECK_INTERFACE] [check::input CHECK_INTERFACE_SECTION]]
    } else {
      set sides {}
    }
    dict for {name bterm} $signals {
      set base [base_name $name]
      if {[dict size $sides] == 0} {
        set wanted south
      } elseif {[dict exists $sides $base]} {
        set wanted [dict get $sides $base]
      } else {
        lappend faults "$name is not in the port table"
        continue
      }
      set side [pin_side $bterm $die]
      if {$side ne $wanted} {
        lappend faults "$name is on the $side edge, not $wanted"
      }
    }

    # Each feedthrough output stands at the x of the input that it copies.
    set pairs 0
    dict for {name bterm} $signals {
      set partner ""
      if {[regexp {^bc_out_(.*)$} $name -> rest]} {
        set partner bc_in_$rest
      } elseif {[regexp {^res_in_(valid|ready)\[([0-9]+)\]$} $name -> kind lane]} {
        set partner res_out_$kind\[[expr {$lane + 1}]\]
      } elseif {[regexp {^res_in_data\[([0-9]+)\]$} $name -> bit]} {
        set partner res_out_data\[[expr {$bit + 64}]\]
      }
      if {$partner eq ""} {
        continue
      }
      incr pairs
      if {![dict exists $signals $partner]} {
        lappend faults "$name has no partner $partner"
      } elseif {[pin_x $bterm] != [pin_x [dict get $signals $partner]]} {
        lappend faults "$name at x [check::um [pin_x $bterm]] is not above $partner at x [check::um [pin_x [dict get $signals $partner]]]"
      }
    }
    check::result pins [expr {[dict size $signals] > 0 && [llength $faults] == 0}] \
      "[dict size $signals] signal ports and $pairs feedthrough pairs, faults: [llength $faults][check::listing $faults]"
  }

  # PIN ORDER
  # Each bit must stand at exactly the x that the table gives it, which holds
  # the order, the pitch and the first x of every group at once.
  if {[info exists ::env(CHECK_PIN_TABLE)] && ([check::wanted pin_order] || [check::wanted pin_file])} {
    set pin_source [check::input_file CHECK_PIN_TABLE]
    set table [pin_table $pin_source [check::input CHECK_PIN_TABLE_SECTION]]
    set ports [dict get $table ports]
    set table_layer [dict get $table layer]
    set table_edge [dict get $table edge]
    set pin_summary "[dict size $ports] pins in [dict get $table groups] groups of $pin_source, on $table_layer at the\
      $table_edge edge, [dict get $table pitch] um apart"
  }
  if {[info exists table] && [check::wanted pin_order]} {
    set pin_width [ord::microns_to_dbu [dict get $table width]]
    set pin_height [ord::microns_to_dbu [dict get $table height]]
    set faults {}
    set placed {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [check::plain [$bterm getName]]
      dict set placed $name 1
      if {![dict exists $ports $name]} {
        lappend faults "$name is not in the table"
        continue
      }
      lassign [dict get $ports $name] direction x
      set io [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
      if {$io ne $direction} {
        lappend faults "$name is $io, not $direction"
      }
      set shapes {}
      foreach bpin [$bterm getBPins] {
        lappend shapes {*}[$bpin getBoxes]
      }
      if {[llength $shapes] != 1} {
        lappend faults "$name has [llength $shapes] shapes, not one"
        continue
      }
      set box [lindex $shapes 0]
      set layer [[$box getTechLayer] getName]
      if {$layer ne $table_layer} {
        lappend faults "$name is on $layer, not $table_layer"
      }
      set side [pin_side $bterm $die]
      if {$side ne $table_edge} {
        lappend faults "$name is on the $side edge, not $table_edge"
      }
      if {[$box getDX] != $pin_width || [$box getDY] != $pin_height} {
        lappend faults "$name is [check::um [$box getDX]] x [check::um [$box getDY]] um"
      }
      if {[pin_x $bterm] != [ord::microns_to_dbu $x]} {
        lappend faults "$name stands at x [check::um [pin_x $bterm]] um, the table gives [format %.3f $x] um"
      }
    }
    foreach name [dict keys $ports] {
      if {![dict exists $placed $name]} {
        lappend faults "$name of the table has no pin"
      }
    }
    check::result pin_order [expr {[dict size $placed] > 0 && [llength $faults] == 0}] \
      "[dict size $placed] signal pins against $pin_summary, faults: [llength $faults][check::listing $faults]"
  }

  # PIN FILE
  # The pin file that is written from the final database, row by row against
  # the same table.
  if {[info exists table] && [info exists ::env(CHECK_PIN_FILE)] && [check::wanted pin_file]} {
    set pin_file [check::input_file CHECK_PIN_FILE]
    set channel [open $pin_file r]
    set lines [split [read $channel] "\n"]
    close $channel
    set pin_columns name,direction,layer,edge,x_um,y_um,width_um,height_um
    if {[lsearch -exact $lines $pin_columns] < 0} {
      error "$pin_file has no line '$pin_columns'"
    }
    set faults {}
    set pin_rows {}
    foreach line $lines {
      if {[string trim $line] eq "" || [string match #* $line] || $line eq $pin_columns} {
        continue
      }
      set fields [split $line ,]
      lassign $fields name direction layer side x y pin_dx pin_dy
      if {[llength $fields] != 8 || ![string is double -strict $x] || ![string is double -strict $y]
          || ![string is double -strict $pin_dx] || ![string is double -strict $pin_dy]} {
        error "$pin_file: cannot read the line '$line'"
      }
      if {[dict exists $pin_rows $name]} {
        lappend faults "$name has two rows"
      }
      dict set pin_rows $name 1
      if {![dict exists $ports $name]} {
        lappend faults "$name is not in the table"
        continue
      }
      lassign [dict get $ports $name] table_direction table_x
      set wanted [list $table_direction $table_layer $table_edge [format %.3f $table_x] \
        [format %.3f [dict get $table width]] [format %.3f [dict get $table height]]]
      set given [list $direction $layer $side [format %.3f $x] [format %.3f $pin_dx] [format %.3f $pin_dy]]
      if {$given ne $wanted} {
        lappend faults "$name reads [join $given {, }], the table gives [join $wanted {, }]"
      }
    }
    foreach name [dict keys $ports] {
      if {![dict exists $pin_rows $name]} {
        lappend faults "$name of the table has no row"
      }
    }
    check::result pin_file [expr {[dict size $pin_rows] > 0 && [llength $faults] == 0}] \
      "[dict size $pin_rows] rows of $pin_file against $pin_summary, faults: [llength $faults][check::listing $faults]"
  }

  # SCAN CHAINS
  # Each chain is traced from its scan input port through the netlist. Every
  # flop must be a scan flop on exactly one chain, but the synchronizers' own,
  # and no synchronizer's first stage may be on a chain. A scan flop whose D,
  # SI and SE are all tied low (an unused spare) holds no state and may stay
  # off the chains. This is judged by its connections, so that a spare put to
  # use must join a chain, with its SE on scan_en like any other flop.
  if {[check::wanted chains]} {
    set expected_chains [check::input CHECK_CHAINS]
    set synchronizers [synchronizer_instances [check::input_file CHECK_RTL_LIST]]
    set faults {}
    set on_chain {}
    set chain_sizes {}
    set preceding {}
    set following {}
    for {set chain 0} {$chain < $expected_chains} {incr chain} {
      set port [$block findBTerm scan_in\[$chain\]]
      if {$port eq "NULL"} {
        lappend faults "no port scan_in\[$chain\]"
        continue
      }
      set net [$port getNet]
      set flops 0
      set slices_passed {}
      set ended ""
      set last [list "" scan_in\[$chain\]]
      for {set step 0} {$step < 1000000} {incr step} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
          lappend faults "chain $chain splits or stops after $flops flops ([llength $next] successors)"
          break
        }
        lassign [lindex $next 0] kind object index
        if {$kind eq "port"} {
          set ended $object
          dict set following [lindex $last 0] $object
          break
        }
        set key [list $object $index]
        if {[dict exists $on_chain $key]} {
          lappend faults "chain $chain meets [check::plain [$object getName]] a second time"
          break
        }
        dict set on_chain $key $chain

        # Chain neighbours
        set label [check::plain [$object getName]][expr {$kind eq "block" ? ":$index" : ""}]
        dict set preceding $key [lindex $last 1]
        dict set following [lindex $last 0] $label
        set last [list $key $label]
        switch $kind {
          flop {
            incr flops
            set net [signal_output $object]
          }
          latch {
            if {[llength $slices_passed] == 0} {
              lappend faults "chain $chain has a latch [check::plain [$object getName]] outside a slice's output"
            }
            set net [signal_output $object]
          }
          block {
            lappend slices_passed "[$object getName]:$index"
            set output [$object findITerm scan_out\[$index\]]
            set net [$output getNet]
            set after [chain_successors $net]
            if {[llength $after] != 1 || [lindex $after 0 0] ne "latch"} {
              lappend faults "chain $chain leaves [$object getName] without a lockup latch"
            }
          }
        }
      }
      if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain from scan_in\[$chain\] ends at $ended"
      }
      foreach passed $slices_passed {
        lassign [split $passed :] slice lane
        if {![regexp {^u_slice_([0-9]+)$} $slice -> number] || $chain != 4 * $number + $lane} {
          lappend faults "chain $chain passes through chain $lane of $slice"
        }
      }
      lappend chain_sizes $flops
    }
    if {[$block findBTerm scan_in\[$expected_chains\]] ne "NULL"} {
      lappend faults "more scan inputs than the $expected_chains chains"
    }

    set plain_synchronizer 0
    set exempt 0
    set total 0
    set stitched {}
    foreach inst $cells {
      set master [$inst getMaster]
      if {![check::is_flop $master]} {
        continue
      }
      incr total
      set name [check::plain [$inst getName]]
      set wrapper ""
      foreach sync $synchronizers {
        if {[regexp "(^|\\.)$sync\\." $name]} {
          set wrapper $sync
        }
      }
      if {$wrapper ne ""} {
        # A first stage takes its data from outside its own wrapper.
        set data [$inst findITerm D]
        if {$data eq "NULL"} {
          set data [$inst findITerm SI]
        }
        set source [[$data getNet] getFirstOutput]
        set first 1
        if {$source ne "NULL" && [regexp "(^|\\.)$wrapper\\." [check::plain [[$source getInst] getName]]]} {
          set first 0
        }
        if {$first && [dict exists $on_chain [list $inst {}]]} {
          lappend faults "synchronizer first stage $name is on chain [dict get $on_chain [list $inst {}]]"
        }
        if {![check::is_scan_flop $master]} {
          incr plain_synchronizer
        }
        continue
      }
      if {![check::is_scan_flop $master]} {
        lappend faults "$name is a plain flop ([$master getName])"
      } elseif {![dict exists $on_chain [list $inst {}]]} {
        set live {}
        foreach pin {D SI SE} {
          set iterm [$inst findITerm $pin]
          if {$iterm eq "NULL" || ![tied_low [$iterm getNet]]} {
            lappend live $pin
          }
        }
        if {[llength $live] == 0} {
          incr exempt
        } elseif {[string match spare_* $name]} {
          lappend faults "used spare flop $name is on no chain ([join $live {, }] not tied low)"
        } else {
          lappend faults "$name is on no chain"
        }
      } else {
        set key [list $inst {}]
        set chain [dict get $on_chain $key]
        set enable [[$inst findITerm SE] getNet]
        if {[tied_low $enable]} {
          lappend faults "$name is on chain $chain with its SE tied low"
        } elseif {[driving_port $enable] ne "scan_en"} {
          lappend faults "$name has its scan enable from elsewhere than scan_en"
        }
        if {[string match spare_* $name]} {
          set next [expr {[dict exists $following $key] ? [dict get $following $key] : "nothing"}]
          lappend stitched "$name on chain $chain, after [dict get $preceding $key] and before $next"
        }
      }
    }
    set text "[llength $chain_sizes] of $expected_chains chains with [join $chain_sizes {, }] flops, $total flops of which\
      $plain_synchronizer plain in synchronizers and $exempt tied off the chains, spare flops on chains: [llength $stitched]"
    foreach line $stitched {
      append text "\n  $line"
    }
    check::result chains [expr {$total > 0 && [llength $faults] == 0}] "$text[check::listing $faults]"
  }

  # SCAN FLOPS AND CLOCK GATES
  # Both must be in the netlist, and the flow's don't-use list must bar
  # neither kind.
  if {[check::wanted scan_cells]} {
    set faults {}
    set counts {SDF 0 ICG 0}
    foreach inst $cells {
      set master_name [[$inst getMaster] getName]
      foreach kind {SDF ICG} {
        if {[string match $kind* $master_name]} {
          dict incr counts $kind
        }
      }
    }
    dict for {kind count} $counts {
      if {$count == 0} {
        lappend faults "no $kind cell in the netlist"
      }
    }
    set barred {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set master_name [$master getName]
        if {![regexp {^(SDF|ICG)} $master_name]} {
          continue
        }
        foreach pattern [check::input DONT_USE_CELLS] {
          if {[string match $pattern $master_name]} {
            lappend barred "$master_name by $pattern"
          }
        }
      }
    }
    if {[llength $barred] > 0} {
      lappend faults "the don't-use list bars [llength $barred] scan or clock gate cells"
      lappend faults {*}$barred
    }
    check::result scan_cells [expr {[llength $faults] == 0}] \
      "[dict get $counts SDF] scan flops, [dict get $counts ICG] clock gates[check::listing $faults]"
  }

  # SPARE CELLS
  # Spares are named spare_GROUP_ROLE_INDEX. A group xNNyNN is a full group,
  # or a doubled one with two of each, and a group chN_NN or cc_NN is a
  # channel group. Full groups are counted with the doubled ones.
  # A spare is used once an input other than a flop's clock is on a net other
  # than its group's tie net, or an output drives a load. Used cells still
  # belong to their group for the contents, the group counts, the distances
  # and the gates near the registers, since a metal-only change moves no cell.
  # The tie rules judge the unused cells. CHECK_SPARE_USED gives the number of
  # used cells (none when unset), so that a spare joined by accident fails.
  if {[check::wanted spares]} {
    set reach [ord::microns_to_dbu [check::input CHECK_SPARE_REACH]]
    set channel_reach [ord::microns_to_dbu [check::input CHECK_SPARE_CHANNEL_REACH]]
    set halo_x [ord::microns_to_dbu [check::input MACRO_ROWS_HALO_X]]
    set halo_y [ord::microns_to_dbu [check::input MACRO_ROWS_HALO_Y]]
    set faults {}

    set full_roles {
      tielo TIELOx1 tiehi TIEHIx1 inv INVx2 inv INVx2 buf BUFx4 buf BUFx4 nand2 NAND2x1 nand2 NAND2x1
      nor2 NOR2x1 nor2 NOR2x1 nand3 NAND3x1 nor3 NOR3x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1
      xnor2 XNOR2x1 flop SDFHx1 flop SDFHx1
    }
    set channel_roles {tielo TIELOx1 tiehi TIEHIx1 inv INVx2 inv INVx2 buf BUFx4 buf BUFx4 nand2 NAND2x1 nor2 NOR2x1}
    set contents {}
    foreach {kind roles} [list full $full_roles doubled [concat $full_roles $full_roles] channel $channel_roles] {
      dict set contents $kind [lsort [lmap {role cell} $roles {list $role ${cell}_ASAP7_75t_R}]]
    }

    # Keep-outs
    set keepouts {}
    foreach macro $macros {
      set box [$macro getBBox]
      lappend keepouts [list "the halo of [check::plain [$macro getName]]" \
        [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]]
    }
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list "a placement blockage" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }

    # Slice array
    # At the top, full groups stand in the band below the slices' halos.
    if {[llength $slices] > 0} {
      set lowest [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
      set highest [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]
      set left [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
      set right [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]]
      set band_top [expr {$lowest - $halo_y}]
    }

    # Members
    set members {}
    foreach inst $cells {
      set name [check::plain [$inst getName]]
      if {![string match spare_* $name]} {
        continue
      }
      if {![regexp {^spare_(x[0-9]{2}y[0-9]{2}|ch[0-9]+_[0-9]{2}|cc_[0-9]{2})_([a-z0-9]+)_([0-9]+)$} $name -> group role index]} {
        lappend faults "$name is not named spare_GROUP_ROLE_INDEX"
        continue
      }
      dict lappend members $group [list $inst $role $index]
    }

    set tally {full 0 doubled 0 channel 0}
    set kind_cells {full 0 doubled 0 channel 0}
    set boxes {full {} any {}}
    set box_groups {full {} any {}}
    set spares {}
    set gates {}
    set by_cell {}
    set area 0.0
    set counts {loose 0 blocked 0 open 0 clock 0}
    set used {}
    set used_by_cell {}
    set used_by_group {}
    set used_insts {}
    set tie_nets 0
    set fanout 0
    set fanout_group ""
    dict for {group list} $members {
      set pairs {}
      set indices {}
      set cell {}
      set x1 {}
      foreach member $list {
        lassign $member inst role index
        set name [check::plain [$inst getName]]
        set master [$inst getMaster]
        dict set spares $inst $group
        dict set cell $role.$index $inst
        lappend pairs [list $role [$master getName]]
        dict lappend indices $role $index
        dict incr by_cell [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] ""]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {$role ni {tielo tiehi flop}} {
          lappend gates $inst
        }

        set box [$inst getBBox]
        if {$x1 eq ""} {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        } else {
          set x1 [expr {min($x1, [$box xMin])}]
          set y1 [expr {min($y1, [$box yMin])}]
          set x2 [expr {max($x2, [$box xMax])}]
          set y2 [expr {max($y2, [$box yMax])}]
        }

        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
          dict incr counts loose
          lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        foreach keepout $keepouts {
          lassign $keepout what zone
          if {[box_overlaps $zone $box]} {
            dict incr counts blocked
            lappend faults "$name lies in $what"
          }
        }
      }

      # Contents
      set pairs [lsort $pairs]
      set kind ""
      if {[string match x* $group]} {
        set wanted "a full or doubled"
        foreach candidate {full doubled} {
          if {$pairs eq [dict get $contents $candidate]} {
            set kind $candidate
          }
        }
      } else {
        set wanted "a channel"
        if {$pairs eq [dict get $contents channel]} {
          set kind channel
        }
      }
      if {$kind eq ""} {
        lappend faults "group $group holds [llength $pairs] cells, not the set of $wanted group"
      } else {
        dict incr tally $kind
        dict incr kind_cells $kind [llength $pairs]
      }
      dict for {role numbers} $indices {
        set numbers [lsort -integer $numbers]
        if {[lindex $numbers 0] != 0 || [lindex $numbers end] != [llength $numbers] - 1} {
          lappend faults "group $group numbers its $role cells [join $numbers {, }]"
        }
      }
      if {[string match x* $group]} {
        dict lappend boxes full [list $x1 $y1 $x2 $y2]
        dict lappend box_groups full $group
        if {[llength $slices] > 0 && $y2 > $band_top} {
          lappend faults "group $group reaches [check::um $y2] um, above the band"
        }
      }
      dict lappend boxes any [list $x1 $y1 $x2 $y2]
      dict lappend box_groups any $group

      # Tie net
      # The first TIELO drives the group's own inputs and nothing else.
      set tie_net NULL
      set tie_pin NULL
      if {[dict exists $cell tielo.0]} {
        set tie_pin [[dict get $cell tielo.0] findITerm L]
        set tie_net [$tie_pin getNet]
      }
      if {$tie_net eq "NULL"} {
        lappend faults "group $group has no tie net on spare_${group}_tielo_0"
      } else {
        incr tie_nets
        set loads 0
        foreach iterm [$tie_net getITerms] {
          if {$iterm eq $tie_pin} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $spares $inst] && [dict get $spares $inst] eq $group && [$iterm isInputSignal]} {
            incr loads
          } else {
            lappend faults "the tie net of group $group reaches [check::plain [$inst getName]]/[[$iterm getMTerm] getName]"
          }
        }
        if {[llength [$tie_net getBTerms]] > 0} {
          lappend faults "the tie net of group $group reaches a port"
        }
        if {$loads > $fanout} {
          set fanout $loads
          set fanout_group $group
        }
      }

      # Pins
      foreach member $list {
        set inst [lindex $member 0]
        set role [lindex $member 1]
        set name [check::plain [$inst getName]]
        set master [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
        set joined {}
        set live 0
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          lappend joined "$pin [expr {$net eq "NULL" ? "open" : [check::plain [$net getName]]}]"
          if {[$iterm isOutputSignal]} {
            if {$iterm ne $tie_pin && ![unloaded $net $iterm]} {
              set live 1
            }
          } elseif {$role eq "flop" && $pin eq "CLK"} {
            if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [$net getFirstOutput] eq "NULL")} {
              dict incr counts clock
              lappend faults "$name/CLK is on no driven net"
            }
          } elseif {$net eq "NULL"} {
            dict incr counts open
            lappend faults "$name/$pin is on no net"
          } elseif {$net ne $tie_net} {
            set live 1
          }
        }
        if {$live} {
          lappend used "$name ($master): [join $joined {, }]"
          dict incr used_by_cell $master
          dict incr used_by_group $group
          dict set used_insts $inst 1
        }
      }
    }
    set expected_used 0
    if {[info exists ::env(CHECK_SPARE_USED)] && $::env(CHECK_SPARE_USED) ne ""} {
      set expected_used $::env(CHECK_SPARE_USED)
    }
    if {![string is integer -strict $expected_used] || $expected_used < 0} {
      error "CHECK_SPARE_USED is '$expected_used', not a count of cells"
    }
    if {[llength $used] != $expected_used} {
      lappend faults "[llength $used] [expr {[llength $used] == 1 ? "spare cell is" : "spare cells are"}] used,\
        CHECK_SPARE_USED gives $expected_used"
    }

    # Expected counts
    set full_groups [expr {[dict get $tally full] + [dict get $tally doubled]}]
    set expected [list full $full_groups [check::input CHECK_SPARE_GROUPS] \
      doubled [dict get $tally doubled] [check::input CHECK_SPARE_DOUBLED] \
      channel [dict get $tally channel] [check::input CHECK_SPARE_CHANNEL_GROUPS]]
    # The hook doubles the groups nearest the configuration registers after
    # global placement, so their number follows the placement and is a floor.
    foreach {kind found wanted} $expected {
      if {$kind eq "doubled" ? $found < $wanted : $found != $wanted} {
        lappend faults "$found complete $kind groups, not [expr {$kind eq "doubled" ? "at least " : ""}]$wanted"
      }
    }

    # Reach
    # At the top, the band below the slices takes full groups, a cell in a
    # channel between slices may be farther from a group of any kind, and the
    # margins along the core edges are only reported.
    set worst {}
    foreach zone {full channel margin} {
      dict set worst $zone [list 0 -1 "" ""]
    }
    foreach inst $cells {
      set master [$inst getMaster]
      if {[check::is_physical $master] || [$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [dict exists $spares $inst]} {
        continue
      }
      lassign [centre $inst] x y
      set zone full
      if {[llength $slices] > 0 && $y >= $lowest} {
        set zone [expr {$x < $left || $x > $right || $y > $highest ? "margin" : "channel"}]
      }
      set kind [expr {$zone eq "full" ? "full" : "any"}]
      lassign [nearest_box $x $y [dict get $boxes $kind]] distance index
      lassign [dict get $worst $zone] count far cell_name group
      incr count
      if {$index >= 0 && $distance > $far} {
        set far $distance
        set cell_name [check::plain [$inst getName]]
        set group [lindex [dict get $box_groups $kind] $index]
      }
      dict set worst $zone [list $count $far $cell_name $group]
    }
    set reports {}
    set band [expr {[llength $slices] > 0 ? "in the band " : ""}]
    foreach {zone limit label} [list full $reach "${band}from a full group" channel $channel_reach "in the channels from any group" \
        margin -1 "in the margins from any group"] {
      lassign [dict get $worst $zone] count far cell_name group
      if {$count == 0} {
        if {[llength $slices] > 0} {
          lappend reports "no cell [join [lrange $label 0 2]]"
        }
        continue
      }
      if {$far < 0} {
        lappend faults "no group for the $count cells $label"
        lappend reports "$count cells $label, no group"
        continue
      }
      set text "farthest of $count cells $label: [check::um $far] um ($cell_name, group $group)"
      if {$limit < 0} {
        append text ", not judged"
      } else {
        append text ", at most [check::um $limit] um"
        if {$far > $limit} {
          lappend faults "$cell_name is [check::um $far] um $label"
        }
      }
      lappend reports $text
    }

    # Gates near the configuration registers
    set near [check::input CHECK_SPARE_NEAR]
    set near_gates [check::input CHECK_SPARE_NEAR_GATES]
    set registers {}
    foreach inst $cells {
      if {[check::is_flop [$inst getMaster]] && ![dict exists $spares $inst] && [regexp $near [check::plain [$inst getName]]]} {
        set box [$inst getBBox]
        if {[llength $registers] == 0} {
          set registers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
        } else {
          lassign $registers x1 y1 x2 y2 number
          set registers [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}] [incr number]]
        }
      }
    }
    set close 0
    set close_used 0
    if {[llength $registers] == 0} {
      lappend faults "no register matches $near"
      set registers {0 0 0 0 0}
    } else {
      foreach inst $gates {
        lassign [centre $inst] x y
        if {[lindex [nearest_box $x $y [list [lrange $registers 0 3]]] 0] <= $reach} {
          incr close
          if {[dict exists $used_insts $inst]} {
            incr close_used
          }
        }
      }
    }
    if {$close < $near_gates} {
      lappend faults "$close spare gates near the registers of $near, fewer than $near_gates"
    }

    # Report
    set cell_counts [lmap {name count} [lsort -stride 2 -index 0 $by_cell] {format "%s %d" $name $count}]
    set unused_counts {}
    foreach {name count} [lsort -stride 2 -index 0 $by_cell] {
      set taken [expr {[dict exists $used_by_cell $name] ? [dict get $used_by_cell $name] : 0}]
      lappend unused_counts "$name [expr {$count - $taken}]"
    }
    set used_counts [lmap {name count} [lsort -stride 2 -index 0 $used_by_cell] {format "%s %d" $name $count}]
    set used_groups [lmap {name count} [lsort -stride 2 -index 0 $used_by_group] \
      {format "%s (%d of its %d)" $name $count [llength [dict get $members $name]]}]
    set text "[dict size $members] groups ([dict get $tally full] full, [dict get $tally doubled] doubled,\
      [dict get $tally channel] channel), [dict size $spares] cells ([dict get $kind_cells full] in full,\
      [dict get $kind_cells doubled] in doubled, [dict get $kind_cells channel] in channel groups),\
      [format %.1f $area] um2, faults: [llength $faults]"
    append text "\n  expected: [check::input CHECK_SPARE_GROUPS] full groups of which at least [check::input CHECK_SPARE_DOUBLED] doubled,\
      [check::input CHECK_SPARE_CHANNEL_GROUPS] channel groups"
    append text "\n  cells: [join $cell_counts {, }]"
    append text "\n  used: [llength $used] of [dict size $spares] cells, $expected_used expected"
    if {[llength $used] > 0} {
      append text ", in [expr {[llength $used_groups] == 1 ? "group" : "groups"}] [join $used_groups {, }]"
      append text "\n  used cells: [join $used_counts {, }]"
    }
    append text "\n  unused: [expr {[dict size $spares] - [llength $used]}] cells, [join $unused_counts {, }]"
    append text "\n  used cells count in the contents, group counts, distances and gates near the registers,\
      and the tie rules judge the unused cells alone"
    foreach report $reports {
      append text "\n  $report"
    }
    append text "\n  ties: $tie_nets nets, largest fan-out $fanout (group $fanout_group)"
    append text "\n  not fixed [dict get $counts loose], over a keep-out [dict get $counts blocked], inputs open\
      [dict get $counts open], flop clocks open [dict get $counts clock]"
    lassign $registers x1 y1 x2 y2 number
    append text "\n  $close spare gates within [check::um $reach] um of the $number registers of $near\
      (a box of [check::um [expr {$x2 - $x1}]] x [check::um [expr {$y2 - $y1}]] um), at least $near_gates,\
      $close_used of them used"
    foreach line $used {
      append text "\n  used $line"
    }
    check::result spares [expr {[dict size $spares] > 0 && [llength $faults] == 0}] "$text[check::listing $faults]"
  }

  # ROUTING LAYERS
  # The flow's top routing layer is the level's limit, no signal pin lies
  # above it, and the supply pins are on their own layer.
  set top_layer [routing_limit $limits top_layer]
  set supply_layer [routing_limit $limits top_supply_layer]
  if {[check::wanted routing_layer]} {
    set flow_layer [check::input MAX_ROUTING_LAYER]
    check::result routing_layer [expr {$flow_layer eq $top_layer}] \
      "the flow routes signals up to $flow_layer, the limit is $top_layer"
  }
  if {[check::wanted pin_layers]} {
    set faults {}
    set supply_pins 0
    foreach bterm [$block getBTerms] {
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$supply} {
            incr supply_pins
            if {$layer ne $supply_layer} {
              lappend faults "supply pin [$bterm getName] on $layer, not $supply_layer"
            }
          } elseif {[layer_number $layer] > [layer_number $top_layer]} {
            lappend faults "pin [$bterm getName] on $layer, above $top_layer"
          }
        }
      }
    }
    if {$supply_pins == 0} {
      lappend faults "no supply pins"
    }
    check::result pin_layers [expr {[llength $faults] == 0}] \
      "$supply_pins supply pin shapes on $supply_layer, signal pins up to $top_layer[check::listing $faults]"
  }
}
