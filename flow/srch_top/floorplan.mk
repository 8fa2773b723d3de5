# Two columns of four slices, 10.8 um apart, over a band of 30.24 um for the
# top's own logic along the pin edge. Core of 6,494 sites by 2,600 rows
# (350.676 x 702.00 um).
export DIE_AREA = 0 0 352.404 704.16
export CORE_AREA = 0.864 1.08 351.54 703.08
export TOP_BAND = 30.24
export TOP_CHANNEL = 10.8
export TOP_MARGIN = 2.16
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_KEEP_PLAIN = (^|[./])u_sync_|(^|[./])u_.*reset_sync[./]
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
