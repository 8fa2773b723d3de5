# BUMP SITES
# Each rail has its bumps on a square lattice of one bump pitch, centred on the
# die, and the other rail's lattice is offset by half a pitch in x and y. A
# site is kept only where its whole pad lies over the die.
set ::bump_pitch $::env(TOP_BUMP_PITCH)
set ::bump_pad $::env(TOP_BUMP_PAD)

set die [[ord::get_db_block] getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set half [expr {$::bump_pitch / 2.0}]
set columns [expr {int(($die_x / 2 - $::bump_pad / 2.0) / $half)}]
set rows [expr {int(($die_y / 2 - $::bump_pad / 2.0) / $half)}]

# Site (k, m) of the half-pitch lattice is VDD where both are even and VSS
# where both are odd.
set ::bump_columns [dict create VDD {} VSS {}]
set ::bump_rows [dict create VDD {} VSS {}]
for {set k -$columns} {$k <= $columns} {incr k} {
  dict lappend ::bump_columns [expr {$k % 2 ? "VSS" : "VDD"}] [expr {$die_x / 2 + $k * $half}]
}
for {set m -$rows} {$m <= $rows} {incr m} {
  dict lappend ::bump_rows [expr {$m % 2 ? "VSS" : "VDD"}] [expr {$die_y / 2 + $m * $half}]
}

set ::bump_sites {}
foreach net {VDD VSS} {
  foreach x [dict get $::bump_columns $net] {
    foreach y [dict get $::bump_rows $net] {
      lappend ::bump_sites [list $net $x $y]
    }
  }
}
