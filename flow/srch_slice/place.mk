# The flow removes every buffer ahead of timing-driven placement, and then
# buffers no net from port to port, so the feedthroughs would lose their
# buffers. Placement is made timing driven by its own option instead.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -timing_driven
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/slice_port_cells.tcl
export SCAN_CHAINS = clk:0:4
