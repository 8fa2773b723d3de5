# The flow removes every buffer ahead of timing-driven placement, and then
# buffers no net from port to port. Placement is made timing driven by its own
# option instead, as in the slice.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -timing_driven
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_port_registers.tcl

# BROADCAST LAUNCH
export BROADCAST_ROW0_SLICES = u_slice_0 u_slice_4
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_test_nets.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_repair.tcl
export SCAN_CHAINS = clk:32:3 ctl_clk:35:1
