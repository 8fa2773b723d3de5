source $::env(FLOW_SCRIPTS)/spare_fix.tcl

# SETUP AT PLACEMENT
# The clocks are still ideal here. Setup is repaired once on the placement, so
# that the tree is built on a design that meets its period, and hold waits for
# the tree.
# The detailed placement step reads no don't-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_tns
report_wns
