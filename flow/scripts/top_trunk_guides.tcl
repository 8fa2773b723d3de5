set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# TRUNK GUIDES
# The trunks and scan repeaters are held to M6 and M7. In the band the global
# router steps them around crowded gcells near the row-0 pins, and a reset leg
# to a row-0 slice ran 28 um down and back up. Each such net gets a guide over
# the box between its driver and each load on both layers, so that the
# detailed router can take any free track along the straight path.
set layers [list [$tech findLayer M6] [$tech findLayer M7]]
set margin [ord::microns_to_dbu 1.0]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_trunk_buffer {inst} {
  expr {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]}
}

set nets 0
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial] || ![$net isDoNotTouch]} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[is_trunk_buffer [$iterm getInst]]} {
        set driver [centre [$iterm getBBox]]
      }
    } elseif {[$iterm isInputSignal]} {
      lappend loads [centre [$iterm getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [centre [$bterm getBBox]]
    } else {
      lappend loads [centre [$bterm getBBox]]
    }
  }
  if {$driver eq {} || [llength $loads] == 0} {
    continue
  }

  lassign $driver x0 y0
  foreach load $loads {
    lassign $load x1 y1
    set box [odb::new_Rect [expr {min($x0, $x1) - $margin}] [expr {min($y0, $y1) - $margin}] \
      [expr {max($x0, $x1) + $margin}] [expr {max($y0, $y1) + $margin}]]
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer $box 0
      incr guides
    }
  }
  incr nets
}
puts "trunk guides: $guides guides on $nets nets"
