# Signals stay on M7 and below, since M8 and M9 carry the grid. Over a slice
# only M7 is free. M1 holds the cells' pins, so routing starts on M2, as the
# platform sets.
export MAX_ROUTING_LAYER = M7

# The trunks' guides widen to the box between their pins before detailed
# routing.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_trunk_guides.tcl
