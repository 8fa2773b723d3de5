# SRAM SUPPLY LANDINGS
# The grid's vias onto an SRAM's M4 supply pins take the pin's whole 96 nm height for their M4 landing,
# and the deck allows no M4 shape whose vertical width is an even multiple of 24 nm. The top's drc reads
# the slice GDS with the SRAMs empty and judges the landings alone, so each is drawn 72 nm tall, centred
# on its pin, with one row of cuts (two rows need 82 nm).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set landing_height [expr {round(0.072 * $dbu)}]
set sram_masters {fakeram_256x64 fakeram7_64x256}

# Supply pin shapes
set pin_boxes {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] < 0} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer ne $m4} continue
      lappend pin_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}
if {[llength $pin_boxes] == 0} {
  error "no M4 supply pin shapes found on the SRAMs"
}

proc pin_under {pin_boxes x1 y1 x2 y2} {
  foreach box $pin_boxes {
    lassign $box px1 py1 px2 py2
    if {$x1 >= $px1 && $x2 <= $px2 && $y1 >= $py1 && $y2 <= $py2} {
      return $box
    }
  }
  return {}
}

# One via for each landing width
proc landing_via {block tech width height} {
  set name "sram_landing_${width}x${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set half_width [expr {$width / 2}]
  set half_height [expr {$height / 2}]
  set half_cut [expr {round(0.012 * [$tech getDbUnitsPerMicron])}]
  odb::dbBox_create $via [$tech findLayer M4] -$half_width -$half_height $half_width $half_height
  odb::dbBox_create $via [$tech findLayer V4] -$half_width -$half_cut $half_width $half_cut
  odb::dbBox_create $via [$tech findLayer M5] -$half_width -$half_cut $half_width $half_cut
  return $via
}

# Landings replaced
set replaced 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
      set landing {}
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m4} {
          set landing $box
        }
      }
      lassign [$sbox getViaXY] x y
      set x1 [expr {$x + [$landing xMin]}]
      set y1 [expr {$y + [$landing yMin]}]
      set x2 [expr {$x + [$landing xMax]}]
      set y2 [expr {$y + [$landing yMax]}]
      set pin [pin_under $pin_boxes $x1 $y1 $x2 $y2]
      if {$pin eq ""} continue
      if {$y2 - $y1 <= $landing_height} continue
      lassign $pin px1 py1 px2 py2
      set centre_y [expr {($py1 + $py2) / 2}]
      set new_via [landing_via $block $tech [expr {$x2 - $x1}] $landing_height]
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $new_via [expr {($x1 + $x2) / 2}] $centre_y $shape
      incr replaced
    }
  }
}
if {$replaced == 0} {
  error "no supply via landed on an SRAM pin"
}
puts "sram landings: $replaced vias on [llength $pin_boxes] pin shapes drawn [expr {double($landing_height) / $dbu}] um tall"
