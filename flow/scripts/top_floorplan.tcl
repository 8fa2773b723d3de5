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

# CHANNELS
# The channels and margins around the slices are kept for the clock trunk and
# the test repeaters, which are placed there by script. Without a blockage,
# global placement spills the band's logic up the central channel and along
# the channel over row 0 once the middle of the band is full. The blockages
# are soft, so that the legaliser and the repairs can still use the rows.
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set channel_boxes [list \
  [list $core_left $bottom $left $core_top] \
  [list [expr {$left + 2 * $width + $::env(TOP_CHANNEL)}] $bottom $core_right $core_top] \
  [list [expr {$left + $width}] $bottom [expr {$left + $width + $::env(TOP_CHANNEL)}] $core_top] \
  [list $core_left [expr {$bottom + 4 * $height + 3 * $::env(TOP_CHANNEL)}] $core_right $core_top]]
for {set row 1} {$row < 4} {incr row} {
  set channel_top [expr {$bottom + $row * ($height + $::env(TOP_CHANNEL))}]
  lappend channel_boxes [list $core_left [expr {$channel_top - $::env(TOP_CHANNEL)}] $core_right $channel_top]
}
foreach box $channel_boxes {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box { ord::microns_to_dbu $value }]]
  $blockage setSoft
}

# COLUMN ROOTS
# The broadcast launch registers and the receivers of the four lanes that
# leave a column's row 0 are held to a strip under that slice's pins, and
# timing-driven placement then takes every register to its own bit. A strip is
# as long as the pins and as high as its registers need at 60% of its rows.
# Only named cells (registers and clock gates) join, so the logic between them
# stays free.
set ::row_height 0.27
set ::strip_density 0.6
set band_top [expr {$bottom - $::env(MACRO_ROWS_HALO_Y)}]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc members {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc span {boxes} {
  set low {}
  set high {}
  foreach box $boxes {
    lappend low [ord::dbu_to_microns [$box xMin]]
    lappend high [ord::dbu_to_microns [$box xMax]]
  }
  list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

proc pin_span {inst pattern} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[regexp $pattern [[$iterm getMTerm] getName]]} {
      lappend boxes [$iterm getBBox]
    }
  }
  span $boxes
}

proc strip {name insts left right top} {
  set site 0.054
  set left [expr {floor($left / $site) * $site}]
  set right [expr {ceil($right / $site) * $site}]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set rows [expr {int(ceil($area / ($::strip_density * ($right - $left) * $::row_height)))}]
  set height [expr {$rows * $::row_height}]
  set low [expr {$top - $height}]
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $low] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$low + $height}]]
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "strip %s: %d cells, %.1f um2, x %.2f to %.2f, y %.2f to %.2f" $name [llength $insts] $area \
    $left $right $low [expr {$low + $height}]]
}

for {set column 0} {$column < 2} {incr column} {
  set root [$block findInst u_slice_[expr {4 * $column}]]
  lassign [pin_span $root {^(bc_in_|res_out_)}] left right
  set links [join [lmap lane {0 1 2 3} { expr {4 * $column + $lane} }] |]
  set insts [members "^u_seq\[./\]bc_col${column}_|^u_links\[./\]g_link\\\[($links)\\\]\[./\]"]
  strip column_root_$column $insts [expr {$left - 1.0}] [expr {$right + 1.0}] $band_top
}
