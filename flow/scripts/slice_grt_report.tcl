source $::env(FLOW_SCRIPTS)/slice_budgets.tcl
source $::env(FLOW_SCRIPTS)/slice_port_branch.tcl

# PORT BRANCHES
# A swap keeps the footprint and the pins, so the routes stand.
balance_port_branches [lmap port [get_ports $::env(REGISTER_BRANCH_PORTS)] { get_full_name $port }]
global_connect

# REPORT
set report $::env(REPORTS_DIR)/5_grt_repair.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_port_budgets $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
