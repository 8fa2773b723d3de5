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
# database is written again. Sign-off's own extraction reads these branches
# about 2 ps slower than this one at SS and about 1.5 ps shorter at FF, so
# setup and hold are met here with margins.
source $::env(FLOW_SCRIPTS)/slice_port_branch.tcl
set_dont_use $::env(DONT_USE_CELLS)
set branch_ports [lmap port [get_ports $::env(REGISTER_BRANCH_PORTS)] { get_full_name $port }]
set changed [balance_port_branches $branch_ports $::env(BRANCH_SETUP_MARGIN) $::env(BRANCH_HOLD_MARGIN)]

# BRANCH ECO
# A branch that the hold repair padded past its need can miss setup with
# every cell SLVT. Where the hold slack at the fast corner covers a hold
# buffer's delay (about 9 ps) and the margin, that buffer is removed and its
# net routed again.
set buffer_delay 10.0
set removed {}
foreach port $branch_ports {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set register ""
  set holds {}
  for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match feed_* [$inst getName]]} {
        continue
      }
      if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        set register $inst
      } elseif {[$inst findITerm Y] ne "NULL"} {
        if {[string match hold* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend holds $inst
        }
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  if {$register eq "" || [llength $holds] == 0} {
    continue
  }
  set data_pin [get_pins [$register getName]/D]
  set setup [get_property $data_pin slack_max]
  set hold [get_property $data_pin slack_min]
  if {$setup < $::env(BRANCH_SETUP_MARGIN) && $hold - $buffer_delay >= $::env(BRANCH_HOLD_MARGIN)} {
    lappend removed [[lindex $holds end] getName]
    puts [format "branch eco: %s setup %.1f ps, hold %.1f ps, removing %s" $port $setup $hold [lindex $removed end]]
  }
}
if {[llength $removed] > 0} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  set touched {}
  foreach name $removed {
    set inst [[ord::get_db_block] findInst $name]
    lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  remove_buffers {*}$removed
  foreach name $removed {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      error "branch eco: $name was not removed"
    }
  }
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  detailed_route -output_drc $::env(ROUTE_DRC_REPORT) -verbose 0
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  incr changed [llength $removed]
}
puts "branch eco: [llength $removed] hold buffers removed"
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
