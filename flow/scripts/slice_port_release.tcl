# The cells held at the pins through global placement go back to the
# legalizer, which moves each to the nearest free site. Those on the south
# edge join the port band, which keeps every other cell out.
set block [ord::get_db_block]
set band [$block findRegion south_ports]
set band_top [[lindex [$band getBoundaries] 0] yMax]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus PLACED
  if {[lindex [$inst getLocation] 1] < $band_top && [$inst getRegion] eq "NULL"} {
    $band addInst $inst
  }
  incr released
}
puts "port cells: $released released to the legalizer"
