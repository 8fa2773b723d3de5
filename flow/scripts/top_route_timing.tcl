source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]

# TIMING
# The routed top is timed on extracted parasitics against the built trees.
# Global routing repaired hold just under 0 on its estimates, and sign-off's
# extraction then read single ends up to 1 ps short at FF.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set margin $::env(ROUTE_HOLD_MARGIN)
set before [worst_slack -min]
puts [format "route hold: worst %.1f ps before the repair, margin %s ps" $before $margin]

# HOLD ECO
# New buffers are the only cells that move while they are legalised. Every
# net that they join is routed again from scratch.
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
if {$before < $margin} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  remove_fillers
  repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      lappend added $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(ROUTE_DRC_REPORT) -verbose 0
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  puts [format "route hold: %d buffers on %d nets, worst %.1f ps after" [llength $added] [dict size $touched] \
    [worst_slack -min]]
  write_db $::env(ROUTE_ODB)
} else {
  puts "route hold: nothing to repair"
}

# REPORT
set report $::env(ROUTE_REPORT)
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
