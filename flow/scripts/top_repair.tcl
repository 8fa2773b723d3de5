# CONSTRAINTS BEHIND THE TREE
# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SLEW AND LOAD
repair_design

# SETUP, THEN HOLD
# Hold is repaired without giving up setup slack.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement
estimate_parasitics -placement

# FIGURES
report_tns
report_wns
report_worst_slack -min
report_tns -min
report_clock_skew
report_design_area
