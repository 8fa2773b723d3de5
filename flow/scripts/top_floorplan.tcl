set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# SLICES
# Row r of column c is u_slice_(4c+r). All eight stand in R0, so that each
# broadcast bit and each result lane meets the same x in the slice above.
set master [[ord::get_db] findMaster srch_slice]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set left [expr {$core_left + $::env(TOP_MARGIN)}]
set bottom [expr {$core_bottom + $::env(TOP_BAND)}]
for {set column 0} {$column < 2} {incr column} {
  for {set row 0} {$row < 4} {incr row} {
    set name u_slice_[expr {4 * $column + $row}]
    set x [expr {$left + $column * ($width + $::env(TOP_CHANNEL))}]
    set y [expr {$bottom + $row * ($height + $::env(TOP_CHANNEL))}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    [$block findInst $name] setPlacementStatus FIRM
  }
}
