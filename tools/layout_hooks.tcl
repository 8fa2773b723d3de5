# The layout scripts reach the layout tool's own commands only through these
# procedures, so that another tool needs only a new copy of this file.

# Layer range of a net, which the routers and repairs keep to.
proc route_on_layers {names layers} {
  set_net_routing -layers $layers [get_nets $names]
}

# Buffers the nets of ports under case analysis as well, which the stock
# repair leaves with all their loads.
proc repair_held_ports {} {
  repair_design -case_ports
}

# Setup repair goes on past ends that it cannot mend, such as the feedthrough
# runs that are held as built, and closes the others.
proc repair_past_fixed_ends {} {
  set_opt_config -close_reachable 1
}
