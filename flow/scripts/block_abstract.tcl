foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The constraints read the built tree, so that port delays count from the
# registers' mean clock arrival as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(VIEW_RCX_RULES)

# REGISTER LATENCY
# The top balances its tree against the mean clock arrival of the block's
# registers, which a view's tree tables (earliest and latest register) do not
# give. Most registers sit near the latest, behind the clock gates.
if {[info exists ::env(VIEW_LATENCY)]} {
  set channel [open $::env(VIEW_LATENCY) w]
  puts $channel [format "clk %.2f" [mean_clock_arrival clk]]
  close $channel
}

# The view counts from the block's clock pin, so the source latency is left out.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
