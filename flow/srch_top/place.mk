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

# LINK RECEIVERS
export LINK_ROW0_SLICES = u_slice_0 u_slice_4

# SPARE CELLS
# Full groups in two rows of the band, 24 um apart, put every band cell within
# 20 um of one. Channel groups stand at the slices' clock and scan pins and at
# the trunk's places, with fill groups so that no two are over 68 um apart
# along a channel. The hook runs at the end of the stitcher.
export SPARE_CLOCK = clk
export SPARE_HALO_X = $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y = $(MACRO_ROWS_HALO_Y)
export SPARE_FULL_AREA = band
export SPARE_PITCH_X = 24
export SPARE_PITCH_Y = 15
export SPARE_ORIGIN_X = 0.5
export SPARE_ORIGIN_Y = 0.5
export SPARE_MERGE = 6
export SPARE_DOUBLE_NEAR = ^u_regs[./]
export SPARE_CHANNELS = 1
export SPARE_CHANNEL_PITCH = 68
