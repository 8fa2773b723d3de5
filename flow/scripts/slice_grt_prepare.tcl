source $::env(LAYOUT_HOOKS)

# FEEDTHROUGH LAYERS
# The layer range of the feedthrough runs is set again on the loaded design,
# ahead of the router.
set feed_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match feed_*_net_* [$net getName]]} {
    lappend feed_nets [$net getName]
  }
}
route_on_layers $feed_nets $::env(FEEDTHROUGH_LAYER)
puts "feedthroughs: [llength $feed_nets] nets held to $::env(FEEDTHROUGH_LAYER)"

# REPAIR
repair_past_fixed_ends

# The clock gates stay SLVT, as the tree was balanced with them.
set_dont_use {ICGx*_ASAP7_75t_R ICGx*_ASAP7_75t_L}
