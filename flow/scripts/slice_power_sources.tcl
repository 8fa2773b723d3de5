read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pitch $::env(TOP_STRAP_PITCH)
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]

# FULL-LENGTH M6 STRAPS
# Only straps that span the core take a source, since the short pieces over
# the SRAMs are not crossed by every strap of the top.
proc full_straps {net_name left right micron} {
  set rows {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set x_min [expr {[$box xMin] / double($micron)}]
      set x_max [expr {[$box xMax] / double($micron)}]
      if {$x_min <= $left + 0.01 && $x_max >= $right - 0.01} {
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      }
    }
  }
  return [lsort -real -unique $rows]
}

# SOURCE POINTS
# One point where each of the top's straps crosses each M6 strap of its net.
set output [open $::env(SOURCE_TOML) w]
foreach {net_name first} [list VDD $::env(TOP_STRAP_VDD_X) VSS $::env(TOP_STRAP_VSS_X)] {
  set points {}
  foreach y [full_straps $net_name $core_left $core_right $micron] {
    for {set x $first} {$x <= $core_right} {set x [expr {$x + $pitch}]} {
      if {$x >= $core_left} {
        lappend points [format {["M6", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts $output "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "power sources: $net_name [llength $points] points"
}
close $output
