source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
read_sdc $::env(CLASS_SDC)

# PARASITICS
# Placed databases are timed on the flow's own wire estimates, globally routed ones on their routes.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && [file exists $::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[string match *grt* [file tail $::env(CLASS_ODB)]]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# GROUPS
# A path's class is the pair of its start and end groups. A register pin belongs to its instance's
# first name part (u_lanes, u_accum), an SRAM pin to sram: and that part, a port to its bus name.
proc point_group {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    regsub {\[.*} $name {} name
    return "port:$name"
  }
  if {[regexp {^\\?([A-Za-z0-9_]+)[./]} $name -> head]} {
    if {[regexp {u_macro/[^/]+$} $name]} {
      return "sram:$head"
    }
    return $head
  }
  return "(top)"
}

set limit $::env(CLASS_PATHS)
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
array set worst {}
array set count {}
array set example {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[point_group $start] -> [point_group $end]"
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
    set example($key) "[get_full_name $start] -> [get_full_name $end]"
  }
  if {$slack < 0} {
    incr count($key)
  } elseif {![info exists count($key)]} {
    set count($key) 0
  }
}

set channel [open $::env(CLASS_REPORT) w]
puts $channel [format "%-44s %10s %9s  %s" "start -> end" "worst ps" "failing" "worst path"]
foreach key [lsort -command {apply {{a b} {
  expr {$::worst($a) < $::worst($b) ? -1 : ($::worst($a) > $::worst($b) ? 1 : 0)}
}}} [array names worst]] {
  puts $channel [format "%-44s %10.1f %9d  %s" $key $worst($key) $count($key) $example($key)]
}
close $channel

# WORST PATHS
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts "path classes: [llength $paths] endpoints read, [array size worst] classes, report $::env(CLASS_REPORT)"
