# The flow sources hooks inside a procedure, so what the procedures below
# share is global.
global spare_area_left spare_area_right spare_area_bottom spare_area_top spare_keepouts spare_row_height spare_site spare_clock_net
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set spare_row_height 0.27
set spare_site 0.054

proc um {value} {
  ord::dbu_to_microns $value
}

# GROUPS
# A full group serves a small logic change with a new state bit. A channel
# group has no flop, since a channel holds only slice leaves of the clock.
set full_roles {
  tielo TIELOx1 tiehi TIEHIx1 inv INVx2 inv INVx2 buf BUFx4 buf BUFx4 nand2 NAND2x1 nand2 NAND2x1
  nor2 NOR2x1 nor2 NOR2x1 nand3 NAND3x1 nor3 NOR3x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1
  xnor2 XNOR2x1 flop SDFHx1 flop SDFHx1
}
set channel_roles {
  tielo TIELOx1 tiehi TIEHIx1 inv INVx2 inv INVx2 buf BUFx4 buf BUFx4 nand2 NAND2x1 nor2 NOR2x1
}
set spare_clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

# KEEP-OUTS
# A group stands clear of every block and its halo by half its own size.
set halo_x [expr {$::env(SPARE_HALO_X) + 3.0}]
set halo_y [expr {$::env(SPARE_HALO_Y) + 0.8}]
set spare_keepouts {}
set lowest_block [um [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend spare_keepouts [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
    [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
  set lowest_block [expr {min($lowest_block, [um [$box yMin]])}]
}

# Full groups cover the whole core in a slice, and only the band at the top.
set spare_area_left [expr {[um [$core xMin]] + 3.0}]
set spare_area_right [expr {[um [$core xMax]] - 3.0}]
set spare_area_bottom [expr {[um [$core yMin]] + 0.8}]
if {$::env(SPARE_FULL_AREA) eq "band"} {
  set spare_area_top [expr {$lowest_block - $::env(SPARE_HALO_Y) - 0.8}]
} else {
  set spare_area_top [expr {[um [$core yMax]] - 0.8}]
}

proc is_free {x y} {
  if {$x < $::spare_area_left || $x > $::spare_area_right || $y < $::spare_area_bottom || $y > $::spare_area_top} {
    return 0
  }
  foreach box $::spare_keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  return 1
}

# FULL GROUP GRID
# Each square of the grid takes a group at its free point nearest the
# square's centre. A centre over an SRAM thus moves to the rows along the
# SRAM's edge, where the logic beside it stands, and points that land within
# SPARE_MERGE of one already taken are dropped.
set pitch_x $::env(SPARE_PITCH_X)
set pitch_y $::env(SPARE_PITCH_Y)
set origin_x [expr {[um [$core xMin]] + $::env(SPARE_ORIGIN_X) * $pitch_x}]
set origin_y [expr {[um [$core yMin]] + $::env(SPARE_ORIGIN_Y) * $pitch_y}]
set points {}
for {set column 0} {$origin_x + ($column - 0.5) * $pitch_x < $::spare_area_right} {incr column} {
  for {set row 0} {$origin_y + ($row - 0.5) * $pitch_y < $::spare_area_top} {incr row} {
    set centre_x [expr {$origin_x + $column * $pitch_x}]
    set centre_y [expr {$origin_y + $row * $pitch_y}]
    set best {}
    for {set step_x [expr {-int($pitch_x / 2 / 0.54)}]} {$step_x <= int($pitch_x / 2 / 0.54)} {incr step_x} {
      for {set step_y [expr {-int($pitch_y / 2 / $::spare_row_height)}]} {$step_y <= int($pitch_y / 2 / $::spare_row_height)} {incr step_y} {
        set x [expr {$centre_x + $step_x * 0.54}]
        set y [expr {$centre_y + $step_y * $::spare_row_height}]
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {([llength $best] == 0 || $distance < [lindex $best 0]) && [is_free $x $y]} {
          set best [list $distance $x $y]
        }
      }
    }
    if {[llength $best] == 0} {
      continue
    }
    lassign $best distance x y
    set taken 0
    foreach point $points {
      if {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) < $::env(SPARE_MERGE)} {
        set taken 1
      }
    }
    if {!$taken} {
      lappend points [list [format x%02dy%02d $column $row] $x $y full]
    }
  }
}

# CHANNEL GROUPS
# At the top, a channel group stands at each slice's clock and scan pins in
# the row channel below it and at each trunk buffer's place in the central
# channel. More fill each channel so that no two neighbours are over
# SPARE_CHANNEL_PITCH apart.
proc fill_line {anchors low high pitch} {
  set anchors [lsort -real -unique $anchors]
  set line {}
  set previous [expr {$low - $pitch / 2.0}]
  foreach next [concat $anchors [expr {$high + $pitch / 2.0}]] {
    set gaps [expr {int(ceil(($next - $previous) / $pitch))}]
    for {set index 1} {$index < $gaps} {incr index} {
      lappend line [expr {$previous + $index * ($next - $previous) / $gaps}]
    }
    if {$next <= $high} {
      lappend line $next
    }
    set previous $next
  }
  return $line
}

if {[info exists ::env(SPARE_CHANNELS)] && $::env(SPARE_CHANNELS)} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices $inst
    }
  }
  set row_bottoms {}
  set middle_left [um [$core xMin]]
  set middle_right [um [$core xMax]]
  set core_middle [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
  foreach inst $slices {
    set box [$inst getBBox]
    lappend row_bottoms [um [$box yMin]]
    if {[um [$box xMin]] < $core_middle} {
      set middle_left [expr {max($middle_left, [um [$box xMax]])}]
    } else {
      set middle_right [expr {min($middle_right, [um [$box xMin]])}]
    }
  }
  set row_bottoms [lsort -real -unique $row_bottoms]
  set middle_x [expr {($middle_left + $middle_right) / 2}]

  set channel_y {}
  foreach bottom [lrange $row_bottoms 1 end] {
    lappend channel_y [expr {$bottom - $::env(TOP_CHANNEL) / 2}]
  }

  # Row channels, anchored at the pins and at the central channel.
  set channel 0
  foreach y $channel_y {
    incr channel
    set anchors [list $middle_x]
    foreach inst $slices {
      if {abs([um [[$inst getBBox] yMin]] - ($y + $::env(TOP_CHANNEL) / 2)) > 0.01} {
        continue
      }
      set xs {}
      foreach iterm [$inst getITerms] {
        if {[regexp {^(clk|scan_en|scan_in|scan_out)} [[$iterm getMTerm] getName]]} {
          set box [$iterm getBBox]
          lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
      lappend anchors [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    }
    set index 0
    foreach x [fill_line $anchors $::spare_area_left $::spare_area_right $::env(SPARE_CHANNEL_PITCH)] {
      if {abs($x - $middle_x) < 0.01} {
        continue
      }
      lappend points [list [format ch%d_%02d $channel $index] $x $y channel]
      incr index
    }
  }

  # Central channel, anchored at the trunk's places: the row buffers in the
  # channels, the split between rows 1 and 2, and the branches between rows
  # 0 and 1 and rows 2 and 3. Nothing of the trunk stands above row 3's
  # channel.
  set anchors $channel_y
  lappend anchors [expr {([lindex $channel_y 0] + [lindex $channel_y 1]) / 2}]
  lappend anchors [expr {([lindex $row_bottoms 0] + [lindex $row_bottoms 1]) / 2}]
  lappend anchors [expr {([lindex $row_bottoms 2] + [lindex $row_bottoms 3]) / 2}]
  set index 0
  foreach y [fill_line $anchors [expr {[lindex $row_bottoms 0] + 1.0}] [tcl::mathfunc::max {*}$anchors] $::env(SPARE_CHANNEL_PITCH)] {
    lappend points [list [format cc_%02d $index] [expr {$middle_x - 2.5}] $y channel]
    incr index
  }
}

# DOUBLED GROUPS
# The full group nearest each of the configuration registers is doubled, for
# a change of their reset values at one gate per bit.
set doubled {}
foreach inst [$block getInsts] {
  if {![regexp $::env(SPARE_DOUBLE_NEAR) [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set nearest {}
  foreach point $points {
    lassign $point name point_x point_y kind
    if {$kind ne "full"} {
      continue
    }
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {[llength $nearest] == 0 || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $name]
    }
  }
  dict incr doubled [lindex $nearest 1]
}

# CELLS
# Every input is on the group's TIELO and every output is open. The flops
# take the clock port's net, so that the tree builder makes them sinks, and
# are left free to move, since the builder stops at a dont_touch register.
proc place_group {name x y roles} {
  set block [ord::get_db_block]
  set width 0.0
  foreach {role master} $roles {
    set width [expr {$width + [um [[[ord::get_db] findMaster ${master}_ASAP7_75t_R] getWidth]]}]
  }
  set rows [expr {max(1, int(ceil($width / 5.0)))}]
  set row_length [expr {$width / $rows}]
  set core [$block getCoreArea]
  set base_row [expr {round(($y - [um [$core yMin]]) / $::spare_row_height - $rows / 2.0)}]
  set row 0
  set cursor 0.0
  set counts {}
  set low_net [odb::dbNet_create $block spare_${name}_tielo]
  set cells {}
  foreach {role master} $roles {
    set index [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
    dict set counts $role [expr {$index + 1}]
    set cell_master [[ord::get_db] findMaster ${master}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $cell_master spare_${name}_${role}_$index]
    set cell_width [um [$cell_master getWidth]]
    if {$cursor + $cell_width > $row_length + 0.6 && $row < $rows - 1} {
      incr row
      set cursor 0.0
    }
    set left [expr {round(($x - $row_length / 2 + $cursor) / $::spare_site) * $::spare_site}]
    set bottom [expr {[um [$core yMin]] + ($base_row + $row) * $::spare_row_height}]
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $cell_width}]
    lappend cells $inst
    if {$role eq "tielo"} {
      if {$index == 0} {
        [$inst findITerm L] connect $low_net
      }
      continue
    }
    if {$role eq "flop"} {
      [$inst findITerm CLK] connect $::spare_clock_net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        $iterm connect $low_net
      }
    }
  }
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  return $cells
}

set groups 0
set spare_cells {}
foreach point $points {
  lassign $point name x y kind
  set roles [expr {$kind eq "full" ? $full_roles : $channel_roles}]
  if {[dict exists $doubled $name]} {
    set roles [concat $roles $roles]
  }
  set cells [place_group $name $x $y $roles]
  incr groups

  # A group on a placement region joins it, or the legalizer would push it
  # out of the region's rows.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
        foreach inst $cells {
          $region addInst $inst
        }
        puts [format "spares: group %s joins region %s" $name [$region getName]]
      }
    }
  }
  lappend spare_cells {*}$cells
}

# REPORT
set by_master {}
set area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  dict incr by_master [$master getName]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set full 0
foreach point $points {
  if {[lindex $point 3] eq "full"} {
    incr full
  }
}
puts [format "spares: %d groups (%d full, %d of them doubled, %d channel), %d cells, %.1f um2" \
  $groups $full [dict size $doubled] [expr {$groups - $full}] [llength $spare_cells] $area]
dict for {master count} $by_master {
  puts "spares:   $master $count"
}

# SUPPLIES
# The supply pins of new cells join their nets only by a new global connect.
global_connect
