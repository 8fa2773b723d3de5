# The flow removes every buffer ahead of timing-driven placement, and then
# buffers no net from port to port, so the feedthroughs would lose their
# buffers. Placement is made timing driven by its own option instead.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -timing_driven

# PORT CELLS
# The hook buffers the ports itself, builds the feedthroughs and holds the
# port cells and registers at their pins through global placement.
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_port_cells.tcl
export PORT_BUFFER = BUFx4f_ASAP7_75t_SL
export FEEDTHROUGH_BUFFERS = BUFx12f_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx6_ASAP7_75t_SL
export FEEDTHROUGH_LAYER = M5
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/slice_port_release.tcl

# SCAN
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk:0:4

# REPAIR
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_place_repair.tcl
export PLACE_SETUP_MARGIN = 10

# SPARE CELLS
# Full groups on a 22 um grid over the core put every cell within 20 um of a
# group (Manhattan). The hook runs at the end of the stitcher.
export SPARE_CLOCK = clk
export SPARE_HALO_X = $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y = $(MACRO_ROWS_HALO_Y)
export SPARE_FULL_AREA = core
export SPARE_PITCH_X = 22
export SPARE_PITCH_Y = 22
export SPARE_ORIGIN_X = 0.25
export SPARE_ORIGIN_Y = 0.25
export SPARE_MERGE = 6
export SPARE_DOUBLE_NEAR = ^u_ctrl[./](threshold|frequency_base|frequency_step)
