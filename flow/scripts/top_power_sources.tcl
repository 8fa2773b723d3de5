read_db $::env(SOURCE_ODB)
source $::env(FLOW_SCRIPTS)/top_bumps.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# STRAPS UNDER EACH PAD
# Each bump feeds its rail at the points of the rail's M9 straps that lie
# under its pad, three along each strap.
set reach [expr {$::bump_pad * 3.0 / 8}]
set points [dict create VDD {} VSS {}]
set faults 0
foreach site $::bump_sites {
  lassign $site net x y
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($center - $x) > $::bump_pad / 2.0} continue
      if {[$box yMin] > ($y - $reach) * $dbu || [$box yMax] < ($y + $reach) * $dbu} continue
      lappend straps $center
    }
  }
  if {[llength $straps] == 0} {
    puts "FAULT no $net strap under the pad at ($x, $y)"
    incr faults
  }
  foreach strap [lsort -real -unique $straps] {
    foreach offset [list -$reach 0 $reach] {
      dict lappend points $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
    }
  }
}

set out [open $::env(SOURCE_TOML) w]
puts $out "# Written by flow/scripts/top_power_sources.tcl from [file tail $::env(SOURCE_ODB)]."
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  puts $out "  [join [dict get $points $net] ",\n  "],"
  puts $out "\]"
}
close $out

puts "power sources: [llength $::bump_sites] bumps, [llength [dict get $points VDD]] VDD and\
  [llength [dict get $points VSS]] VSS points, $faults faults"
if {$faults > 0} {
  exit 1
}
