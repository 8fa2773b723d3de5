source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ROUTE_ODB)

# TIMING
# The routed slice is timed on extracted parasitics against the built tree,
# with the constraints of the functional mode as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# PORT BRANCHES
# Swaps keep the footprint and the pins, so the routed wires stand and the
# database is written again. Sign-off takes as the reference of the budgets
# the register nearest the mean clock arrival in its own timing, not the one
# that this session finds. On these branches it read hold 3.1 to 3.5 ps worse
# than this session at FF and setup 5 to 7 ps better at SS in run slice-s5,
# and hold 1.4 ps worse and setup 2.7 ps better once the registers had moved
# to other leaves (run slice-s6a). Hold is met here with a margin past that
# offset, and setup may fall a little short of zero.
source $::env(FLOW_SCRIPTS)/slice_port_branch.tcl
set_dont_use $::env(DONT_USE_CELLS)
set branch_ports [lmap port [get_ports $::env(REGISTER_BRANCH_PORTS)] { get_full_name $port }]
set changed [balance_port_branches $branch_ports $::env(BRANCH_SETUP_MARGIN) $::env(BRANCH_HOLD_MARGIN)]

# BRANCH ECO
# A branch that the hold repair padded past its need can miss setup with
# every cell SLVT. Where the hold slack at the fast corner covers a hold
# buffer's delay (about 9 ps) and the margin, that buffer is removed.
# A branch that still misses its hold margin after the threshold swaps gets
# the other kind of step: a slower threshold adds about four times as much
# delay at SS as at FF, an SLVT buffer about twice as much. Its cells and
# register go to SLVT, and an SLVT buffer is put before the register's data
# pin, if setup can pay for it (about 19 ps at SS). The threshold swaps then
# share the window out again on the routed nets.
set buffer_delay 10.0
set hold_buffer $::env(BRANCH_HOLD_BUFFER)
set hold_buffer_cost 19.0
set removed {}
set padded {}
set db [ord::get_db]
set block [ord::get_db_block]
foreach port $branch_ports {
  lassign [branch_cells $port] register cells
  if {$register eq ""} {
    continue
  }
  set holds {}
  foreach inst $cells {
    if {[string match hold* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend holds $inst
    }
  }
  set data_pin [get_pins [$register getName]/D]
  set setup [get_property $data_pin slack_max]
  set hold [get_property $data_pin slack_min]
  if {$setup < $::env(BRANCH_SETUP_MARGIN) && [llength $holds] > 0 \
      && $hold - $buffer_delay >= $::env(BRANCH_HOLD_MARGIN)} {
    lappend removed [[lindex $holds end] getName]
    puts [format "branch eco: %s setup %.1f ps, hold %.1f ps, removing %s" $port $setup $hold [lindex $removed end]]
    continue
  }
  if {$hold >= $::env(BRANCH_HOLD_MARGIN)} {
    continue
  }
  # Everything on the branch to SLVT, and the buffer only where that leaves
  # setup enough to pay for it; otherwise the swaps are taken back.
  set masters {}
  foreach inst [concat [list $register] $cells] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      lappend masters $inst $master
      $inst swapMaster $twin
    }
  }
  set fast_setup [get_property $data_pin slack_max]
  if {$fast_setup - $hold_buffer_cost < $::env(BRANCH_SETUP_MARGIN)} {
    foreach {inst master} $masters {
      $inst swapMaster $master
    }
    puts [format "branch eco: %s setup %.1f ps, hold %.1f ps, %.1f ps of setup with every cell SLVT: no buffer" \
      $port $setup $hold $fast_setup]
    continue
  }
  lappend padded [$register getName]
  puts [format "branch eco: %s setup %.1f ps, hold %.1f ps, %.1f ps of setup with every cell SLVT: a buffer before %s" \
    $port $setup $hold $fast_setup [$register getName]]
}
if {[llength $removed] + [llength $padded] > 0} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  remove_fillers
  set touched {}
  foreach name $removed {
    set inst [$block findInst $name]
    lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  foreach name $removed {
    if {[$block findInst $name] ne "NULL"} {
      error "branch eco: $name was not removed"
    }
  }
  # New buffers stand beside their registers; every other cell is locked
  # while they are legalised, so that only they move.
  foreach name $padded {
    set register [$block findInst $name]
    set d [$register findITerm D]
    lappend touched [[$d getNet] getName]
    lassign [$register getLocation] x y
    set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name/D] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name branch_hold -net_name branch_hold]
    lappend touched [[$d getNet] getName]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match branch_hold* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(ROUTE_DRC_REPORT) -verbose 0
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  incr changed [expr {[llength $removed] + [llength $padded]}]
  set changed [expr {$changed + [balance_port_branches $branch_ports $::env(BRANCH_SETUP_MARGIN) $::env(BRANCH_HOLD_MARGIN)]}]
}
puts "branch eco: [llength $removed] hold buffers removed, [llength $padded] added"
if {$changed > 0} {
  write_db $::env(ROUTE_ODB)
}

# REPORT
source $::env(FLOW_SCRIPTS)/slice_budgets.tcl
set report $::env(ROUTE_REPORT)
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_port_budgets $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10 \
  -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
