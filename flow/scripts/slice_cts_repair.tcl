source $::env(LAYOUT_HOOKS)
source $::env(FLOW_SCRIPTS)/slice_budgets.tcl
source $::env(FLOW_SCRIPTS)/slice_port_branch.tcl
global sram_clock_pins
set block [ord::get_db_block]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# UNGATED TREE
# The nets of the tree that the clock port reaches through buffers and
# inverters alone, with no clock gate between, so that an SRAM hung on one of
# them is clocked in every cycle.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_nets {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {[$net getFirstOutput] ne "NULL"} {
      lappend tree_nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend next [[signal_output $inst] getNet]
      }
    }
  }
  set nets $next
}

# The registers' mean clock arrival at the slow corner is the aim, less a
# lead. The SRAM paths have hundreds of picoseconds of setup slack and their
# inputs ask 50 ps of hold, so an earlier SRAM clock saves hold buffers.
set arrivals [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"] {
  get_property $pin arrival_max_rise
}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set aim [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
puts "clock tree: [llength $arrivals] registers, mean arrival [format %.1f $mean] ps, SRAM aim [format %.1f $aim] ps"

# SRAM CLOCKS
# Each SRAM's clock gate gets a buffer of its own, which stands beside a load
# pin (a tap) of the ungated tree and drives the wire on to the gate, so that
# the tree net takes one more pin and no long wire. The tap is the one whose
# arrival, with the buffer, the wire and the gate, comes nearest the aim at the
# SRAM's clock pin. Those delays are first estimated and then measured at the
# SRAM, and each SRAM is moved to another tap by its own error for three more
# rounds. It keeps the tap of its best round.
proc tree_taps {nets} {
  set taps {}
  foreach net $nets {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![regexp {^(sram|branch)_clock_} [[$load getInst] getName]]} {
        lappend loads $load
      }
    }

    # A tree net with a single load is a stretch of trunk, whose driver the
    # builder sized for that load alone at the far end of a long wire. It gives
    # no taps, since every buffer hung there delays all the registers behind it.
    if {[llength $loads] < 2} {
      continue
    }
    foreach load $loads {
      set inst [$load getInst]
      set load_pin [get_pins [$inst getName]/[[$load getMTerm] getName]]
      lappend taps [list $net {*}[center [$load getBBox]] [get_property $load_pin arrival_max_rise]]
    }
  }
  return $taps
}

proc best_tap {taps x y aim} {
  set best ""
  set best_error ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set error [expr {abs($arrival + $::buffer_delay + $::wire_delay * $distance - $aim)}]
    if {$best eq "" || $error < $best_error} {
      set best $tap
      set best_error $error
    }
  }
  return $best
}

global buffer_delay wire_delay
set buffer_delay [expr {25.0 + $::env(SRAM_GATE_DELAY)}]
set wire_delay 0.2
set db [ord::get_db]
set buffers {}
set count 0
foreach entry $sram_clock_pins {
  lassign $entry name pin gate
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_[incr count]]
  set sram_net [odb::dbNet_create $block sram_clock_net_$count]
  $sram_net setSigType CLOCK
  [[$block findInst $gate] findITerm CLK] connect $sram_net
  [signal_output $buffer] connect $sram_net
  dict set buffers $name $buffer
  dict set aims $name $aim
}
proc hang {buffer net x y} {
  set input [$buffer findITerm A]
  if {[$input getNet] eq $net} {
    return
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set rounds 4
set best {}
for {set round 0} {$round < $rounds} {incr round} {
  set taps [tree_taps $tree_nets]
  dict for {name buffer} $buffers {
    set gate [lindex [lsearch -exact -inline -index 0 $sram_clock_pins $name] 2]
    lassign [center [[[$block findInst $gate] findITerm CLK] getBBox]] x y
    hang $buffer {*}[lrange [best_tap $taps $x $y [dict get $aims $name]] 0 2]
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {name buffer} $buffers {
    set pin [lindex [lsearch -exact -inline -index 0 $sram_clock_pins $name] 1]
    set at [get_property [get_pins $name/$pin] arrival_max_rise]
    set error [expr {$at - $aim}]
    if {![dict exists $best $name] || abs($error) < abs([lindex [dict get $best $name] 0])} {
      set input [$buffer findITerm A]
      dict set best $name [list $error [$input getNet] {*}[$buffer getLocation]]
    }
    dict set aims $name [expr {[dict get $aims $name] - $error}]
  }
}

# Each SRAM goes back to the tap of its best round. Buffers that share a tap
# would stand side by side on one pair of rails, where their current broke the
# supply drop limit. Each further buffer within 2 um of another therefore
# moves up four rows, onto rails of its own.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set near [ord::microns_to_dbu 2.0]
set taken {}
dict for {name buffer} $buffers {
  lassign [lrange [dict get $best $name] 1 3] net x y
  set crowded 1
  while {$crowded} {
    set crowded 0
    foreach spot $taken {
      lassign $spot other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) < $near} {
        set crowded 1
        incr y [expr {4 * $row_height}]
        break
      }
    }
  }
  lappend taken [list $x $y]
  hang $buffer $net $x $y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement
foreach entry $sram_clock_pins {
  lassign $entry name pin gate
  set at [get_property [get_pins $name/$pin] arrival_max_rise]
  set gate_at [get_property [get_pins $gate/CLK] arrival_max_rise]
  puts "clock tree: $name clocked at [format %.1f $at] ps, [format %+.1f [expr {$at - $mean}]] ps from the registers, through $gate ([format %.1f [expr {$at - $gate_at}]] ps)"
}
dict for {name buffer} $buffers {
  $buffer setDoNotTouch 1
}
global_connect

# CONSTRAINTS
# Port delays count from the mean clock arrival of the registers, which the
# constraints read from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER BRANCH CLOCK
# The reference of the port budgets is the register nearest the mean clock
# arrival, and most registers sit at the ends of the tree's deepest branches,
# behind a clock gate and short leaf wires, whose delay grows from FF to SS
# more than that of the long wires of the upper tree. Where the tree builder
# left them, the first registers of the register branch were clocked about
# 21 ps before the reference at SS and about 10 ps after it at FF (run
# slice-s5), which narrowed the window between the budget and hold from both
# sides. Each of these registers moves to the ungated leaf net nearby whose
# registers are clocked nearest the mean at both corners: the slow corner's late
# arrival and the fast corner's early one, as the budgets read them.
proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set branch_registers {}
foreach port [get_ports $::env(REGISTER_BRANCH_PORTS)] {
  set register [lindex [branch_cells [get_full_name $port]] 0]
  if {$register ne "" && $register ni $branch_registers} {
    lappend branch_registers $register
  }
}
set clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"]
set ::mean_slow [average [lmap pin $clock_pins { get_property $pin arrival_max_rise }]]
set ::mean_fast [average [lmap pin $clock_pins { get_property $pin arrival_min_rise }]]
set leaves {}
foreach pin $clock_pins {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set net [[$inst findITerm CLK] getNet]
  if {$inst in $branch_registers || $net ni $tree_nets} {
    continue
  }
  lappend leaves [list $net {*}[center [$inst getBBox]] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
}
proc branch_error {slow fast} {
  expr {max(abs($slow - $::mean_slow), abs($fast - $::mean_fast))}
}
set reach [ord::microns_to_dbu $::env(BRANCH_CLOCK_REACH)]
set added {}
set before {}
set moved 0
foreach inst $branch_registers {
  set pin [get_pins [$inst getName]/CLK]
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  lappend before [branch_error $slow $fast]
  lassign [center [$inst getBBox]] x y
  set best [[$inst findITerm CLK] getNet]
  set best_error [expr {[branch_error $slow $fast] - $::env(BRANCH_CLOCK_GAIN)}]
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_slow leaf_fast
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance > $reach || ([dict exists $added $net] && [dict get $added $net] >= $::env(BRANCH_CLOCK_SHARE))} {
      continue
    }
    set error [expr {[branch_error $leaf_slow $leaf_fast] + $::env(BRANCH_CLOCK_WIRE) * [ord::dbu_to_microns $distance]}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  set clock_iterm [$inst findITerm CLK]
  if {$best ne [$clock_iterm getNet]} {
    $clock_iterm disconnect
    $clock_iterm connect $best
    dict incr added $best
    incr moved
  }
}
estimate_parasitics -placement
set after [lmap inst $branch_registers {
  set pin [get_pins [$inst getName]/CLK]
  branch_error [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}]
puts [format "clock tree: %d of %d register branch registers moved to other leaves; mean %.1f ps (SS) and %.1f ps (FF); worst distance from it %.1f ps before, %.1f ps after" \
  $moved [llength $branch_registers] $::mean_slow $::mean_fast [tcl::mathfunc::max {*}$before] [tcl::mathfunc::max {*}$after]]

# REPAIR
# Setup at the slow corner and hold at both, with margins for the routing to
# come and for the flat timing with the top.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {ICGx*_ASAP7_75t_R ICGx*_ASAP7_75t_L}
repair_past_fixed_ends
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
balance_port_branches [lmap port [get_ports $::env(REGISTER_BRANCH_PORTS)] { get_full_name $port }]
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORT
set report $::env(REPORTS_DIR)/4_cts_repair.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_port_budgets $report
set arrivals [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"] {
  get_property $pin arrival_max_rise
}]
set spread [format "register clock arrival at the slow corner: %.1f to %.1f ps, mean %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts "clock tree: $spread"
set channel [open $report a]
puts $channel $spread
close $channel
report_clock_skew >> $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
