# GLOBAL ROUTE
# The stock stage repairs setup and hold on the global routes with the
# margins of the clock tree stage.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_grt_report.tcl
