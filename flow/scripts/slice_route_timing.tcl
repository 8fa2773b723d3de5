source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ROUTE_ODB)

# TIMING
# The routed slice is timed on extracted parasitics against the built tree.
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
if {[balance_port_branches $branch_ports $::env(BRANCH_SETUP_MARGIN) $::env(BRANCH_HOLD_MARGIN)] > 0} {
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
