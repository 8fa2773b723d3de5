source $::env(LAYOUT_HOOKS)
source $::env(FLOW_SCRIPTS)/slice_budgets.tcl
source $::env(FLOW_SCRIPTS)/spare_fix.tcl

# REPAIR
# Setup is repaired here on placement estimates, with a margin for the wires
# to come. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
repair_past_fixed_ends
repair_design
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# The feedthrough cells are locked where they stand, so that later
# legalization, which makes room for tree and hold cells, cannot stretch the
# runs that they set.
set locked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match feed_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "feedthroughs: $locked cells locked"

# REPORT
set report $::env(REPORTS_DIR)/3_place_repair.rpt
report_wns > $report
report_tns >> $report
report_design_area >> $report
report_port_budgets $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
