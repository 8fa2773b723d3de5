set block [ord::get_db_block]

# SPARES FIXED
# The spares are legal after the first detailed placement, and stay where
# they are from here on, so that the repairs and the tree place around them.
set fixed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
if {$fixed == 0} {
  error "spares: no spare cell to fix"
}
puts "spares: $fixed cells fixed"

# REGION ROOM
foreach region [$block getRegions] {
  set used 0.0
  set spare_area 0.0
  foreach inst [$region getRegionInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
  set room 0.0
  foreach box [$region getBoundaries] {
    set room [expr {$room + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
  puts [format "spares: region %s holds %.1f of %.1f um2 (%.0f%%), %.1f um2 of it spares" \
    [$region getName] $used $room [expr {100 * $used / $room}] $spare_area]
}
