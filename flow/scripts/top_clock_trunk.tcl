source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]

# SLICE LATENCY
# The slice's registers sit behind its clock pin by their mean clock arrival
# at the slow corner, which the slice's view session writes beside the views.
# The trunk delivers the slice pins ahead of the band's registers by that
# much, as the port budgets at both levels count from the mean arrival.
set channel [open $::env(BLOCK_VIEWS)/srch_slice_slow.latency r]
if {![regexp {^clk ([-0-9.]+)} [read $channel] -> ::slice_latency]} {
  error "no clock latency in $::env(BLOCK_VIEWS)/srch_slice_slow.latency"
}
close $channel
puts [format "clock: slice register latency %.1f ps" $::slice_latency]

# GRID
set ::row_y {}
set ::channel_y {}
for {set row 0} {$row < 4} {incr row} {
  set box [[$block findInst u_slice_$row] getBBox]
  lappend ::row_y [ord::dbu_to_microns [$box yMin]]
  lappend ::channel_y [expr {[ord::dbu_to_microns [$box yMin]] - $::env(TOP_CHANNEL) / 2}]
}
set west [[$block findInst u_slice_0] getBBox]
set east [[$block findInst u_slice_4] getBBox]
set middle_x [ord::dbu_to_microns [expr {([$west xMax] + [$east xMin]) / 2}]]
# Row 0's leaves stand just below the column root strips.
set strip [lindex [[$block findRegion column_root_0] getBoundaries] 0]
set leaf_y [expr {[ord::dbu_to_microns [$strip yMin]] - 1.08}]

proc place_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net takes the name of its driver with "_out" after it. A net named like
# an instance makes the parasitics of its nodes read as pins of that instance,
# and sign-off then finds the net unannotated.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $net setSigType CLOCK
  return $net
}

# TRUNK
# The slice clock pins lie on the south edges of the four rows, at the same x
# in every row of a column. The trunk climbs the central channel to its
# middle, between rows 1 and 2, and splits there into a branch down to the
# middle of rows 0 and 1 and one up to the middle of rows 2 and 3. Each branch
# feeds a row buffer for each of its rows and, through it, a leaf buffer under
# each slice, which drives that slice's clock pin and its four lockup latches.
# Every pin is thus the same six buffers and about the same length of wire
# from the clock port. Trunk nets run on M6 and M7, the only layers free over
# a slice.
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

proc trunk_buffer {name x y input} {
  set inst [place_cell BUFx16f_ASAP7_75t_SL $name $x $y]
  [$inst findITerm A] connect $input
  set net [clock_net $name]
  [$inst findITerm Y] connect $net
  route_on_layers [$net getName] M6-M7
  return $net
}

set root [place_cell BUFx16f_ASAP7_75t_SL clk_trunk_root $port_x [expr {$core_bottom + 0.54}]]
[$root findITerm A] connect $port_net
set feed [clock_net clk_trunk_root]
[$root findITerm Y] connect $feed
route_on_layers [$feed getName] M6-M7

set rise [trunk_buffer clk_trunk_rise $middle_x [lindex $::channel_y 1] $feed]
set split_y [expr {([lindex $::channel_y 1] + [lindex $::channel_y 2]) / 2}]
set split [trunk_buffer clk_trunk_split $middle_x $split_y $rise]
set branches [list \
  [trunk_buffer clk_trunk_low $middle_x [expr {([lindex $::row_y 0] + [lindex $::row_y 1]) / 2}] $split] \
  [trunk_buffer clk_trunk_high $middle_x [expr {([lindex $::row_y 2] + [lindex $::row_y 3]) / 2}] $split]]

# A branch that drove its four leaves directly reached the farthest at 340 ps
# of slew, against the 320 ps limit, through 190 um of M6 and M7. Each branch
# therefore feeds a row buffer in the central channel at the height of each of
# its two rows' leaves, and that buffer drives the two leaves of its row.
set leaves {}
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$row == 0 ? $leaf_y : [lindex $::channel_y $row]}]
  set row_net [trunk_buffer clk_trunk_row_$row $middle_x $y [lindex $branches [expr {$row / 2}]]]
  foreach slice [list $row [expr {$row + 4}]] {
    set inst [$block findInst u_slice_$slice]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set leaf [place_cell BUFx24_ASAP7_75t_SL clk_leaf_$slice $x $y]
    [$leaf findITerm A] connect $row_net
    set net [clock_net clk_leaf_$slice]
    [$leaf findITerm Y] connect $net
    $pin connect $net
    for {set lane 0} {$lane < 4} {incr lane} {
      [[$block findInst u_slice_${slice}_lockup_$lane] findITerm CLK] connect $net
    }
    dict set leaves $slice $leaf
  }
}

# BAND FEED
# The band's tree, as the tree builder made it, moves from the clock port to
# the branch that feeds rows 0 and 1, by a feed buffer in the band. Its
# registers then share the path up to that branch with the slices, which
# leaves their skew out of the variation between the levels and comes close
# to the slices' latency without delay cells.
set band_feed [place_cell BUFx16f_ASAP7_75t_SL clk_band_feed $middle_x [expr {[lindex $::row_y 0] / 2}]]
[$band_feed findITerm A] connect [lindex $branches 0]
set band_net [clock_net clk_band_feed]
[$band_feed findITerm Y] connect $band_net
set moved 0
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
    $iterm disconnect
    $iterm connect $band_net
    incr moved
  }
}
puts "clock: trunk of 6 buffers, 8 leaves and the band feed before $moved tree roots"

# BALANCE
# The slice pins are evened out to the latest of them, and the band's
# registers are held to that latency plus the slice's own. Whatever comes
# early gets delay buffers before its leaf or before the band feed, one for
# each whole buffer delay by which it is early, so that none ends more than
# one buffer early.
proc mean_latency {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc band_latency {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match u_slice_* [get_full_name $cell]]} {
      continue
    }
    set sum [expr {$sum + [mean_latency $pin]}]
    incr count
  }
  expr {$sum / $count}
}

proc delay_before {cell count name} {
  set location [[[ord::get_db_block] findInst $cell] getLocation]
  set x [ord::dbu_to_microns [lindex $location 0]]
  set y [ord::dbu_to_microns [lindex $location 1]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $cell/A] -buffer_name ${name}_$index \
      -net_name ${name}_$index -location [list $x $y]
  }
}

# A BUFx2 on the light load of the next buffer takes about 23 ps at SS.
set_propagated_clock [all_clocks]
set delay 23.0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set latencies {}
  foreach slice [lsort -integer [dict keys $leaves]] {
    dict set latencies $slice [mean_latency [get_pins u_slice_$slice/clk]]
  }
  set band [band_latency]
  set target [tcl::mathfunc::max {*}[dict values $latencies] [expr {$band - $::slice_latency}]]
  puts [format "clock balance %d: band %.1f ps, slice target %.1f ps, slice pins %s" $round $band $target \
    [join [lmap {slice latency} $latencies { format "%d:%.1f" $slice $latency }]]]
  set inserted 0
  dict for {slice latency} $latencies {
    set count [expr {int(floor(($target - $latency) / $delay))}]
    if {$count > 0} {
      delay_before clk_leaf_$slice $count clk_leaf_${slice}_delay_$round
      incr inserted $count
    }
  }
  set count [expr {int(floor(($target + $::slice_latency - $band) / $delay))}]
  if {$count > 0} {
    delay_before clk_band_feed $count clk_band_delay_$round
    incr inserted $count
  }
  if {$inserted == 0} {
    break
  }
}

detailed_placement
source $::env(FLOW_SCRIPTS)/top_repair.tcl
